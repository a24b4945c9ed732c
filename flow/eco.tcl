# che revision B, applied to revision A's routed database

source [file join [file dirname [info script]] settings.tcl]

set eco_build $::env(ECO_BUILD_DIR)
set edits_file $::env(ECO_EDITS)
set reports $eco_build/reports
file mkdir $reports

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
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] .. tools route_hooks.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Slack in functional mode at both corners, and the worst setup slack of each
# store's arbiter loop: from its registers through the grant to the SRAM pins
# and back to its write buffer.
set stores {u_pex u_lane1 u_lane2}
proc slack_figures {} {
  global stores sram_cell
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set figures {}
  foreach corner {slow fast} {
    dict set figures "$corner setup" [worst_slack -max -corner $corner]
    dict set figures "$corner hold" [worst_slack -min -corner $corner]
  }
  foreach store $stores {
    set registers [get_cells -filter "ref_name != $sram_cell" $store.u_store.*]
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -from $registers -to [get_cells $store.u_store.*]]
    dict set figures "$store loop" [get_property [lindex $paths 0] slack]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return $figures
}

# revision A on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set before [slack_figures]

# Fill goes for the edits and comes back at the end. The router follows the
# edits from here on.
remove_fillers
global_route -start_incremental

# cells and places of revision A, fill aside
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# connections of every net, to find the nets whose wires must go
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# edits from eco_cones.py
set new_cells {}
set new_registers {}
set removed {}
proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the design"
  }
  odb::dbNet_create $block $name
}
proc eco_cell {name master x y} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master can't be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}
proc eco_register {name master x y} {
  global new_registers
  lappend new_registers [eco_cell $name $master $x $y]
}
proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "can't connect $inst_name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc eco_remove {name} {
  global block removed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the design"
  }
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed $name
}
# The impulse flag's pin net is held as it is in revision A. The edits join it
# by name, and their loads move behind its pin buffer further down.
set impulse_net [[$block findBTerm car_impulse] getNet]
$impulse_net setDoNotTouch 0
source $edits_file
puts "edits: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $removed] removed"

# Clock leaves. A new register joins the nearest leaf of the clk tree that
# reaches the port through buffers alone and drives fewer than 8 registers,
# IHP's fanout limit. The clock tree of revision A kept leaves of six sinks
# beside the write-request gates for these registers.
proc sink_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set leaf_limit 8
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers && !$buffers && [sink_count $net] < $leaf_limit} {
      lappend leaves $net
    }
  }
  set nets $next
}
puts "clk leaves with room: [llength $leaves]"

# Each new register stands midway between its logic and its leaf's registers.
proc sinks_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set clock_joins {}
foreach inst $new_registers {
  set place [center $inst]
  set best ""
  foreach leaf $leaves {
    if {[sink_count $leaf] >= $leaf_limit} continue
    set gap [distance $place [sinks_center $leaf]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $leaf $gap]
    }
  }
  if {$best eq ""} {
    error "no clk leaf has room for [$inst getName]"
  }
  set leaf [lindex $best 0]
  lassign [sinks_center $leaf] leaf_x leaf_y
  [$inst findITerm CLK] connect $leaf
  $inst setLocation [expr {([lindex $place 0] + $leaf_x) / 2}] [expr {([lindex $place 1] + $leaf_y) / 2}]
  lappend clock_joins "[$inst getName] [$leaf getName] [sink_count $leaf] [format %.1f [expr {[lindex $best 1] / double($dbu)}]]"
}

# Scan. Each new register takes the place in a clk chain that adds the least
# wire: the flop before it feeds it, and it feeds the flop after it. The
# shift net into that next flop is rerouted, so a short one is preferred to
# the functional output of a far-reaching register.
proc net_span {net extra} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  lappend xs [lindex $extra 0]
  lappend ys [lindex $extra 1]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set chains {}
set record [open $build/scan_chains.txt]
foreach line [split [string trim [read $record]] \n] {
  lappend chains $line
}
close $record
set chain_reach [expr {round(200 * $dbu)}]
set chain_joins {}
foreach inst $new_registers {
  set place [center $inst]
  set best ""
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain name
    lassign [lindex $chains [expr {$index + 1}]] next_chain next_name
    if {$chain >= $clk_chain_count || $next_chain != $chain} continue
    set next [$block findInst $next_name]
    set gap [distance $place [center $next]]
    if {$gap > $chain_reach} continue
    set cost [expr {$gap + [net_span [[$next findITerm SCD] getNet] $place]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
  }
  if {$best eq ""} {
    error "no clk chain passes within [expr {$chain_reach / $dbu}] um of [$inst getName]"
  }
  set index [lindex $best 0]
  lassign [lindex $chains $index] chain name
  set previous [$block findInst $name]
  set next [$block findInst [lindex $chains [expr {$index + 1}] 1]]
  set shift_in [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $shift_in
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  set chains [linsert $chains [expr {$index + 1}] [list $chain [$inst getName]]]
  lappend chain_joins "[$inst getName] chain $chain after [$previous getName]"
}
set record [open $eco_build/scan_chains.txt w]
puts $record [join $chains \n]
close $record

# The impulse flag enters on the west edge, far from the pilot extractor.
# Revision A holds its pin buffer and diode beside the pin, with the buffer's
# output unloaded, so the new loads move onto that output and repair buffers
# the wire.
set port_buffer [$block findInst car_impulse_port_buffer]
if {$port_buffer eq "NULL"} {
  error "revision A has no pin buffer on car_impulse"
}
set buffered [[$port_buffer findITerm X] getNet]
foreach iterm [$impulse_net getITerms] {
  if {[$iterm getInst] eq $port_buffer || [[[$iterm getInst] getMaster] getName] eq $diode_cell} continue
  $iterm disconnect
  $iterm connect $buffered
}
$impulse_net setDoNotTouch 1

# The design's own cells are locked while the new ones are legalized.
set statuses [dict create]
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair may add and size cells of its own, and buffer the nets that gained
# pins. Every other cell and net of revision A is held as it is, also a net
# that only lost a load.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    dict set touched $name 1
    continue
  }
  set start_pins [dict get $start_nets $name]
  foreach pin [net_pins $net] {
    if {$pin ni $start_pins} {
      dict set touched $name 1
      break
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $touched [$net getName]] && [$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "nets that gained pins: [dict size $touched]"

# placement of the new cells, the design's own locked
proc legalize_new {} {
  global block statuses
  sort_fences
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $statuses [$inst getName]] || [$master findMTerm CLK] eq "NULL"} continue
    # a new register joins the fence in which it stands, as sort_fences does for logic
    lassign [center $inst] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] && [$inst getGroup] eq "NULL"} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }
  detailed_placement
}
legalize_new

# Repair on the global routes as in the routing stage: the limits with a
# fifth in hand, setup in functional mode, hold with the test inputs free.
# Slews are held under 1.0 ns, as on the detailed routes of revision A, and
# new wires are cut every 500 um, which buffers the impulse flag's 1.4 mm from
# its pin and the suppression's run along the pilot store. Setup aims at revision
# A's own worst slack, so that a path which a new load slows gets its slack
# back from buffers on the changed nets, where everything else is held.
set sram_hold_margin 0.1
set hold_margin 0.05
set setup_margin [dict get $before "slow setup"]
set limit_margin 20
set sram_clock_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_inputs
set_max_transition 1.0 [current_design]
set max_wire_length 500
estimate_parasitics -global_routing
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
unset_clock_uncertainty -hold $sram_clock_inputs
legalize_new
check_placement -verbose

# Long new nets run beside the arbiter loop's wires in the channels, and
# their coupling took up to 27 ps from the loop. They are routed at double
# spacing.
create_ndr -name eco_spaced -spacing *2 -width *1
set spaced 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $start_nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [expr {[string match *ITerm* $pin] ? [center [$pin getInst]] : [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]]}] x y
    lappend xs $x
    lappend ys $y
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 300 * $dbu} {
    assign_ndr -ndr eco_spaced -net [$net getName]
    incr spaced
  }
}
puts "new nets routed at double spacing: $spaced"

# Wires of every net whose pins changed go, and the router lays them again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "wires removed from $rerouted nets"
global_route -end_incremental

# The router lays the new and changed nets. Revision A's wires are free of
# antenna faults, so only what the new wires bring is repaired, and each
# round is routed again, since rerouted long nets can break the rule anew.
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement -verbose
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  incr rounds
}

# fill, supplies and the checks of the routing stage
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

check_placement -verbose
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set log [utl::teeStringEnd]
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
  error "the router's check printed no count of violations"
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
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

# what changed against revision A, fill aside
set added {}
set resized {}
set moved {}
set final_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  set name [$inst getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y
  if {$master ne $start_master} {
    lappend resized "$name $start_master $master"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
}
set gone [lmap name [dict keys $start_cells] {expr {[dict exists $final_cells $name] ? [continue] : $name}}]

# The views are written before extraction, which drops the router's patches.
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells $fill_cells $eco_build/final.v

# Each corner as sign-off extracts it, with the technology LEF's via
# resistance, as the routing steps of revision A do.
set tech [ord::get_db_tech]
set cut_layer NULL
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER (\S+)$} $line -> name]} {
    set cut_layer [$tech findLayer $name]
  } elseif {[regexp {^END } $line]} {
    set cut_layer NULL
  } elseif {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT" && [regexp {^RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    $cut_layer setResistance $ohms
  }
}
close $handle
dict for {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $eco_build/final_$corner.spef
}
read_sdc $func_sdc
dict for {corner rules} $extraction_rules {
  read_spef -corner $corner $eco_build/final_$corner.spef
}
set after [slack_figures]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew capacitance fanout} -digits 3 > $reports/eco_hold.txt
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 -through [get_pins -of_objects [get_cells [lmap line $added {lindex $line 0}]]] > $reports/eco_new_setup.txt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 -through [get_pins -of_objects [get_cells [lmap line $added {lindex $line 0}]]] > $reports/eco_new_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

# the record of the change
set report [open $reports/eco_changes.txt w]
puts $report "cells added [llength $added]"
puts $report "cells moved [llength $moved]"
puts $report "cells resized [llength $resized]"
puts $report "cells removed [llength $gone]"
puts $report "cells changed in all [expr {[llength $added] + [llength $moved] + [llength $resized] + [llength $gone]}]"
puts $report ""
foreach line $added {
  puts $report "added $line"
}
foreach line $moved {
  puts $report "moved $line"
}
foreach line $resized {
  puts $report "resized $line"
}
foreach name $gone {
  puts $report "removed $name"
}
foreach line $clock_joins {
  puts $report "clock $line"
}
foreach line $chain_joins {
  puts $report "scan $line"
}
close $report

set summary [open $reports/eco_summary.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
puts $summary "wiring faults $faults"
puts $summary "unrouted nets [llength $unrouted]"
puts $summary "unconnected supply pins $unpowered"
puts $summary "nets rerouted $rerouted"
puts $summary "cells added [llength $added] moved [llength $moved] resized [llength $resized] removed [llength $gone]"
puts $summary [format "%-14s %9s %9s" slack "rev A" "rev B"]
dict for {key value} $before {
  puts $summary [format "%-14s %9.3f %9.3f" $key $value [dict get $after $key]]
}
close $summary
puts [read [set handle [open $reports/eco_summary.txt]]][close $handle]

if {$violations || $antennas || $faults || [llength $unrouted] || $unpowered} {
  error "the revised design fails its checks, see $reports/eco_summary.txt"
}
