# che routing in three steps (ROUTE_STEP), each with its own database

source [file join [file dirname [info script]] settings.tcl]

set step $::env(ROUTE_STEP)
set inputs [dict create global cts detail route_global final route_detail]
if {![dict exists $inputs $step]} {
  error "ROUTE_STEP is '$step', not one of [dict keys $inputs]"
}

set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $build/views/${sram_cell}_fast_1p32V_m55C.lib]

foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/[dict get $inputs $step].odb
set ::clock_tree_built 1
read_flow_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]

# The RC script gives every via 2 ohms for the estimates, and extraction takes
# the database's value. Sign-off extracts with the technology LEF's 20 ohms a
# cut, so the cut layers get the LEF's values back.
set tech [ord::get_db_tech]
set cut_layer NULL
set cuts 0
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER (\S+)$} $line -> name]} {
    set cut_layer [$tech findLayer $name]
  } elseif {[regexp {^END } $line]} {
    set cut_layer NULL
  } elseif {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT" && [regexp {^RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    $cut_layer setResistance $ohms
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "$tech_lef gives no cut layer a resistance"
}

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] .. tools route_hooks.tcl]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# the same hold margins at the SRAMs and the port registers as after the tree
set sram_hold_margin 0.1
set port_hold_margin 0.1
set hold_margin 0.05
set sram_clock_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "name == A_CLK"]
set port_registers [get_fanout -from [get_ports {car_* reg_req reg_write reg_addr* reg_wdata* scan_in*}] -endpoints_only -only_cells]
set port_clock_inputs [get_pins -of_objects $port_registers -filter "name == CLK"]

proc set_hold_margins {} {
  global sram_clock_inputs port_clock_inputs sram_hold_margin port_hold_margin hold_margin
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_inputs
  set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin - $hold_margin}] $port_clock_inputs
}

# Each corner's parasitics from its own extraction rules. The constraints are
# read again on them, since the port budgets count from the mean clock arrival
# that the routed clock wires move.
proc read_corner_parasitics {prefix} {
  global extraction_rules func_sdc
  dict for {corner rules} $extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  read_flow_sdc
  dict for {corner rules} $extraction_rules {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc write_timing_summary {file stage} {
  set summary [open $file a]
  foreach corner {slow fast} {
    puts $summary "func $stage $corner setup wns [format %.3f [worst_slack -max -corner $corner]] tns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $summary "func $stage $corner hold wns [format %.3f [worst_slack -min -corner $corner]] tns [format %.3f [total_negative_slack -min -corner $corner]]"
  }
  close $summary
}

# functional mode with the SDC's own uncertainty, for the reports
proc functional_view {} {
  global sram_clock_inputs port_clock_inputs
  unset_clock_uncertainty -hold $sram_clock_inputs
  unset_clock_uncertainty -hold $port_clock_inputs
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

if {$step eq "global"} {
  set summary_file $reports/route_global_summary.txt
  file delete $summary_file

  set summary [open $summary_file a]
  if {[catch {checked_global_route -congestion_report_file $reports/route_congestion.rpt} over]} {
    puts $summary "global route overflows: $over"
    close $summary
    error $over
  }
  puts $summary "global route over adjusted capacity tracks [lindex $over 0] edges [lindex $over 1]"
  close $summary

  # Repair on the global routes, which the router then follows incrementally:
  # setup in functional mode and with test_mode at 1, hold with the test
  # inputs free, as after the tree. Slew and load keep a fifth of their
  # limits in hand for the detailed routes, and are repaired again after
  # hold, whose buffers lengthen nets.
  # Further rounds here made timing worse, because the nets that a round
  # changes find the column gaps full and go round, so what is left is
  # repaired on the detailed routes.
  set limit_margin 20
  set_hold_margins
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin
  estimate_parasitics -global_routing
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  sort_fences
  detailed_placement
  global_route -end_incremental

  # the repaired routes once more, on a copy of the design
  set routable [routes_clean $reports/route_crowded.rpt]
  set summary [open $summary_file a]
  puts $summary "repaired design routes clean: [expr {$routable ? "yes" : "no"}]"
  close $summary
  if {!$routable} {
    error "the repaired design does not route clean, see $reports/route_crowded.rpt"
  }
  check_placement -verbose

  write_db $build/route_global.odb

  functional_view
  estimate_parasitics -global_routing
  write_timing_summary $summary_file global
  report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/route_global_setup.txt
  report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew capacitance fanout} -digits 3 > $reports/route_global_hold.txt
  puts [read [set handle [open $summary_file]]][close $handle]
}

if {$step eq "detail"} {
  # antennas: diodes on the global routes, then the router's own cure
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  set antennas [check_antennas]
  puts "antenna violations left for detailed routing: $antennas"

  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  write_db $build/route_detail_first.odb

  # Setup, hold and the limits on the extracted routes, in functional mode.
  # Each round is routed and extracted again, and a round that ends worse is
  # taken back. The repair extracts with the slow corner's rules, on which
  # setup and the limits bind. Read so at the fast corner, the worst hold
  # paths moved by 15 ps at most (r12). No end then reads more than 20 ps of
  # setup slack above sign-off's, and ends deep in logic read up to 0.12 ns
  # below it, because this extraction gives short nets 5 to 15% more
  # capacitance. The 0.05 ns of setup margin is kept for the ECO.
  read_corner_parasitics $build/route_detail_first
  set limit_margin 15
  set setup_margin 0.05
  set_hold_margins
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_on_routes $setup_margin $hold_margin [list -ext_model_file [dict get $extraction_rules slow]] \
    [list -slew_margin $limit_margin -cap_margin $limit_margin] [list -output_drc $reports/route_drc.rpt]
  write_db $build/route_detail.odb
}

if {$step eq "final"} {
  set summary_file $reports/route_summary.txt
  file delete $summary_file

  # plain fill, since the decap cells break the kit's Metal1 spacing rule
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  # checks: placement, router rules, antennas, opens, unrouted nets and supply pins
  check_placement -verbose
  utl::teeStringBegin
  detailed_route -check_only -output_drc $reports/route_final_drc.rpt
  set log [utl::teeStringEnd]
  if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
    error "the router's check printed no count of violations"
  }
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  set faults [wiring_faults]
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set summary [open $summary_file w]
  puts $summary "router violations $violations"
  puts $summary "antenna violations $antennas"
  puts $summary "wiring faults $faults"
  puts $summary "unrouted nets [llength $unrouted]"
  puts $summary "unconnected supply pins $unpowered"
  close $summary
  foreach name [lrange $unrouted 0 19] {
    puts "unrouted: $name"
  }

  # The views are written before extraction, which drops the router's patches.
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

  # slack on the extracted wires, each corner as sign-off extracts it
  read_corner_parasitics $build/final
  functional_view
  write_timing_summary $summary_file extracted
  report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/route_setup.txt
  report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew capacitance fanout} -digits 3 > $reports/route_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
  tee -quiet -file $reports/route_area.txt {report_design_area}

  source [file join [file dirname [info script]] clock_report.tcl]
  report_clock_tree $reports/route_clock.txt "extracted parasitics"
  puts [read [set handle [open $summary_file]]][close $handle]

  if {$violations || $antennas || $faults || [llength $unrouted] || $unpowered} {
    error "the routed design fails its checks, see $summary_file"
  }
}
