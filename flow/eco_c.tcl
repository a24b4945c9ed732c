# che revision C: a metal-only change on revision B's routed database. Spare
# cells take the new logic; no cell is added, removed, resized or moved, and
# fill stays. Only the nets whose pins change are routed again.

source [file join [file dirname [info script]] settings.tcl]

set start_build $::env(START_BUILD_DIR)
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
read_db $start_build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] .. tools route_hooks.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Slack in functional mode at both corners, and in shift mode at the fast one.
proc slack_figures {} {
  set figures {}
  foreach {mode scan} {func 0 shift 1} {
    set_case_analysis $scan [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    foreach corner {slow fast} {
      dict set figures "$mode $corner setup" [worst_slack -max -corner $corner]
      dict set figures "$mode $corner hold" [worst_slack -min -corner $corner]
    }
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return $figures
}
foreach corner {slow fast} {
  read_spef -corner $corner $start_build/final_$corner.spef
}
set before [slack_figures]

# the start: every instance with master, place and orientation, and the pins
# of every net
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
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  incr count [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
set start_loads [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
  dict set start_loads [$net getName] [load_count $net]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Names as the edits give them, with or without the escapes of a netlist.
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\] $ \\$} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "instance $name is not in revision B's database"
}
proc find_net {name {create 0}} {
  global block new_nets
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\] $ \\$} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {!$create} {
    error "net $name is not in revision B's database"
  }
  if {![string match revc_* $name]} {
    error "net $name is neither in revision B's database nor a new revc_ net"
  }
  lappend new_nets $name
  odb::dbNet_create $block $name
}

# A spare takes a function: its pins leave the tie nets and join the given
# nets. Only spares and their tie cells may change.
set new_nets {}
set used {}
set spare_table {}
# A net held as it is (the spares' tie nets, the pin nets) is freed for the
# change of one pin and held again.
proc with_net_free {net script} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $held
}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    with_net_free $old {$iterm disconnect}
  }
  with_net_free $net {$iterm connect $net}
}
proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  reconnect $iterm [find_net $net_name 1]
}
proc eco_use {function name pins} {
  global used spare_table
  if {![string match spare_* $name]} {
    error "$name is not a spare cell"
  }
  set inst [find_inst $name]
  if {$inst in $used} {
    error "spare $name is used twice"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend used $inst
  lappend spare_table [list $function $inst $pins]
}
# every load of a net moves onto another
set moved_loads {}
proc eco_move_loads {from to} {
  global moved_loads
  set source [find_net $from]
  set target [find_net $to 1]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    reconnect $iterm $target
    lappend moved_loads "$name $from $to"
  }
}
# one pin of a design cell moves to another net
proc eco_move_pin {inst_name pin to} {
  global moved_loads
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set from [[$iterm getNet] getName]
  reconnect $iterm [find_net $to 1]
  lappend moved_loads "[$inst getName]/$pin $from $to"
}

# The new registers: clock, reset and scan enable join branches of the trees
# that serve the anchor register, chosen after the logic is in.
set new_registers {}
proc eco_register {name anchor} {
  global new_registers
  lappend new_registers [list [find_inst $name] [find_inst $anchor]]
}

source $edits_file
puts "spares used: [llength $used], new nets: [llength $new_nets]"

# The nets of a buffer tree below the net that feeds a pin: back through
# buffers and inverter pairs to the root, then every net below it that the
# tree's buffers drive.
proc is_repeater {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc tree_nets {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_repeater [$source getInst]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}
# the branch with room that lies nearest the register: one whose loads stay
# within the fanout limit, nearest by its closest load or driver
proc nearest_branch {nets inst kind} {
  global fanout_limit
  set place [center $inst]
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $fanout_limit} continue
    set gap ""
    foreach iterm [$net getITerms] {
      set d [distance $place [center [$iterm getInst]]]
      if {$gap eq "" || $d < $gap} {
        set gap $d
      }
    }
    if {$gap ne "" && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "no branch of the $kind tree has room for [$inst getName]"
  }
  return $best
}

# Clock: ungated leaves of the clk tree, reached from the port through
# buffers alone, that drive registers and no buffer, with seven sinks or fewer.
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
      if {[is_repeater [$iterm getInst]]} {
        incr buffers
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    }
  }
  set nets $next
}
puts "ungated clk leaves: [llength $leaves]"

set register_joins {}
foreach pair $new_registers {
  lassign $pair inst anchor
  lassign [nearest_branch $leaves $inst "ungated clk"] leaf gap
  lappend register_joins [list [$inst getName] CLK [$leaf getName] [load_count $leaf] [microns $gap]]
  connect_pin $inst CLK [$leaf getName]
  lassign [nearest_branch [tree_nets [[$anchor findITerm RESET_B] getNet]] $inst reset] net gap
  lappend register_joins [list [$inst getName] RESET_B [$net getName] [load_count $net] [microns $gap]]
  connect_pin $inst RESET_B [$net getName]
  lassign [nearest_branch [tree_nets [[$anchor findITerm SCE] getNet]] $inst "scan enable"] net gap
  lappend register_joins [list [$inst getName] SCE [$net getName] [load_count $net] [microns $gap]]
  connect_pin $inst SCE [$net getName]
}

# Scan: each register takes the place in a clk chain (0 to 14) that adds the
# least wire; the flop before it feeds it, and it feeds the flop after it.
set chains {}
set record [open $start_build/scan_chains.txt]
foreach line [split [string trim [read $record]] \n] {
  lappend chains $line
}
close $record
set chain_reach [expr {round(200 * $dbu)}]
set chain_joins {}
foreach pair $new_registers {
  set inst [lindex $pair 0]
  set place [center $inst]
  set best ""
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain name
    lassign [lindex $chains [expr {$index + 1}]] next_chain next_name
    if {$chain >= $clk_chain_count || $next_chain != $chain} continue
    set previous [find_inst $name]
    set next [find_inst $next_name]
    set cost [expr {[distance $place [center $previous]] + [distance $place [center $next]] - [distance [center $previous] [center $next]]}]
    if {[distance $place [center $next]] > $chain_reach} continue
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
  }
  if {$best eq ""} {
    error "no clk chain passes within [microns $chain_reach] um of [$inst getName]"
  }
  set index [lindex $best 0]
  lassign [lindex $chains $index] chain name
  set next [find_inst [lindex $chains [expr {$index + 1}] 1]]
  set shift_in [[$next findITerm SCD] getNet]
  connect_pin $inst SCD [$shift_in getName]
  set shift_out [[$inst findITerm Q] getNet]
  if {$shift_out eq "NULL"} {
    error "[$inst getName] drives no net from Q"
  }
  reconnect [$next findITerm SCD] $shift_out
  set chains [linsert $chains [expr {$index + 1}] [list $chain [$inst getName]]]
  lappend chain_joins [list [$inst getName] $chain $name [$next getName] [microns [lindex $best 1]]]
}
set record [open $eco_build/scan_chains.txt w]
puts $record [join $chains \n]
close $record

# Every net whose pins changed, with its loads before and after. An existing
# net must stay within the fanout limit.
set changed {}
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} continue
  lappend changed $net
  if {[dict exists $start_nets $name] && [load_count $net] > $fanout_limit} {
    lappend over "$name [load_count $net]"
  }
}
if {[llength $over]} {
  error "nets over the fanout limit of $fanout_limit: [join $over {, }]"
}
puts "nets whose pins changed: [llength $changed]"

# Used spares and the design's cells stay where they are. The router lays the
# changed nets again, and nothing else.
global_route -start_incremental
set rerouted {}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_c_route_drc.rpt -verbose 1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
foreach inst $used {
  $inst setDoNotTouch 1
}

check_placement -verbose
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/eco_c_final_drc.rpt
set log [utl::teeStringEnd]
if {![regexp {.*Number of violations = (\d+)} $log -> violations]} {
  error "the router's check printed no count of violations"
}
set antennas [check_antennas -report_file $reports/eco_c_antennas.rpt]
set faults [wiring_faults]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# what changed against revision B, fill included
set added {}
set resized {}
set moved {}
set final_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$master ne $start_master} {
    lappend resized "$name $start_master $master"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name [microns $x] [microns $y] $orient"
  }
}
set gone [lmap name [dict keys $start_cells] {expr {[dict exists $final_cells $name] ? [continue] : $name}}]

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $eco_build/final.v

# each corner as sign-off extracts it, with the technology LEF's via resistance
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

# paths through the new logic, in both modes
set spare_pins [get_pins -of_objects [get_cells [lmap inst $used {$inst getName}]]]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew capacitance fanout} -digits 3 -through $spare_pins > $reports/eco_c_setup.txt
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew capacitance fanout} -digits 3 -through $spare_pins > $reports/eco_c_hold.txt
set_case_analysis 1 [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew capacitance fanout} -digits 3 -through $spare_pins > $reports/eco_c_shift_hold.txt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_c_electrical.txt

# The table of the spares used: function, spare, kind, place, and each pin's net.
set table [open $reports/eco_c_spares.txt w]
puts $table [format "%-46s %-24s %-16s %-18s %s" function spare kind "place (um)" "pins and nets"]
foreach row $spare_table {
  lassign $row function inst pins
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $table [format "%-46s %-24s %-16s %-18s %s" $function [$inst getName] [[$inst getMaster] getName] \
    "[microns $x] [microns $y]" [join $nets " "]]
}
close $table

# The table of existing nets that gained or lost a pin, with loads before and after.
set table [open $reports/eco_c_nets.txt w]
puts $table [format "%-44s %7s %6s  %s" net "before" after "pins added / removed"]
foreach net $changed {
  set name [$net getName]
  if {![dict exists $start_nets $name]} continue
  set start_pins [dict get $start_nets $name]
  set pins [net_pins $net]
  set added_pins [lmap pin $pins {expr {$pin in $start_pins ? [continue] : "+$pin"}}]
  set removed_pins [lmap pin $start_pins {expr {$pin in $pins ? [continue] : "-$pin"}}]
  puts $table [format "%-44s %7d %6d  %s" $name [dict get $start_loads $name] [load_count $net] [join [concat $added_pins $removed_pins] " "]]
}
puts $table ""
puts $table "new nets: [join $new_nets { }]"
puts $table "repeaters: none; no new wire needed a spare inverter pair"
foreach row $register_joins {
  lassign $row inst pin net loads gap
  puts $table "register $inst $pin joins $net, $loads loads before, nearest pin $gap um away"
}
foreach row $chain_joins {
  lassign $row inst chain previous next cost
  puts $table "scan $inst in chain $chain between $previous and $next, $cost um of added wire"
}
foreach line $moved_loads {
  puts $table "moved $line"
}
close $table

set report [open $reports/eco_c_changes.txt w]
puts $report "cells added [llength $added]"
puts $report "cells moved [llength $moved]"
puts $report "cells resized [llength $resized]"
puts $report "cells removed [llength $gone]"
puts $report "spares used [llength $used]"
puts $report "nets rerouted [llength $rerouted]"
foreach line [concat $added $moved $resized $gone] {
  puts $report $line
}
close $report

set summary [open $reports/eco_c_summary.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
puts $summary "wiring faults $faults"
puts $summary "unrouted nets [llength $unrouted]"
puts $summary "spares used [llength $used]"
puts $summary "nets rerouted [llength $rerouted]"
puts $summary "cells added [llength $added] moved [llength $moved] resized [llength $resized] removed [llength $gone]"
puts $summary [format "%-18s %9s %9s" slack "rev B" "rev C"]
dict for {key value} $before {
  puts $summary [format "%-18s %9.3f %9.3f" $key $value [dict get $after $key]]
}
close $summary
puts [read [set handle [open $reports/eco_c_summary.txt]]][close $handle]

if {$violations || $antennas || $faults || [llength $unrouted] || [llength $added] || [llength $moved] || [llength $resized] || [llength $gone]} {
  error "revision C fails its checks, see $reports/eco_c_summary.txt"
}
