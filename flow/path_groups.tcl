# che worst setup and recovery path of each named group of paths at one stage

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PATH_GROUPS_STAGE)
if {$stage ni {placed cts route_global final}} {
  error "PATH_GROUPS_STAGE is '$stage', not one of placed cts route_global final"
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
read_db $build/$stage.odb

# The placed design has no tree yet, so its clocks stay ideal, as in placement.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]

# parasitics: extracted for the final design, estimated before it
# The final design's constraints are read again on its parasitics, as after
# routing, because the port budgets count from the routed clock arrival.
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
  read_sdc $func_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
  set parasitics "extracted parasitics"
} elseif {$stage eq "route_global"} {
  # A stored global route is estimated from its guides, which read up to
  # 0.2 ns worse on long nets than the routes of the session that made them.
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
}

# Objects by name patterns. A pattern that matches nothing is kept for the
# report's notes, and a query with an empty list finds no path, because an
# empty -from or -to would otherwise stand for the whole design.
set unmatched {}
proc objects {kind patterns} {
  global unmatched
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {![llength $matched]} {
      lappend unmatched "$kind $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc complete {query} {
  foreach {option value} $query {
    if {![llength $value]} {
      return 0
    }
  }
  return 1
}

proc set_mode {mode} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
}

# groups: name, must it have a path, mode, queries, notes
set groups {}
proc add_group {name required mode queries} {
  global groups unmatched
  lappend groups [dict create name $name required $required mode $mode queries $queries unmatched $unmatched]
  set unmatched {}
}

# SRAM pins by their names in the macro
set srams [get_cells -quiet -filter "ref_name == $sram_cell" *]
proc sram_pins {patterns} {
  global srams unmatched sram_cell
  if {![llength $srams]} {
    lappend unmatched "cells $sram_cell"
    return {}
  }
  set found {}
  foreach pattern $patterns {
    set matched [lmap pin [get_pins -quiet -of_objects $srams] {
      expr {[string match $pattern [get_property $pin lib_pin_name]] ? $pin : [continue]}
    }]
    if {![llength $matched]} {
      lappend unmatched "$sram_cell pins $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# The arbiter has no register named for its grant or occupancy. Its state is
# the write buffer: head_valid and second_valid give the occupancy that the
# grant reads in the next cycle, so the loop is timed from them, and the
# grant's other end is the SRAM inputs.
set arbiter_state [objects cells {*grant* *occupancy* *.u_store.head_valid* *.u_store.second_valid*}]
add_group "1 arbiter loops" 0 func [list \
  [list -to [sram_pins {A_ADDR* A_MEN A_WEN A_REN A_BM* A_DIN*}]] \
  [list -from $arbiter_state]]

add_group "2 reset release, func" 1 func [list \
  [list -from [objects cells u_reset_clk.stage_last*] -path_group asynchronous]]

add_group "3 reset from the pin, shift" 1 shift [list \
  [list -from [objects ports rst_n]]]

add_group "4 coefficient selection" 0 func [list \
  [list -from [objects cells u_pex.u_trigger.select*] -to [objects cells u_coef.lane*_taps*]]]

add_group "5 coefficient table to operands" 0 func [list \
  [list -from [objects cells u_coef.lane*_taps*] -to [objects cells u_lane*.u_fi.*]]]

add_group "6 SRAM read data" 1 func [list \
  [list -from $srams -through [sram_pins A_DOUT*] -to [all_registers -data_pins]]]

add_group "7 carrier inputs" 1 func [list \
  [list -from [objects ports car_*]]]

add_group "7 estimate outputs" 1 func [list \
  [list -to [objects ports est_*]]]

add_group "7 register port" 1 func [list \
  [list -from [objects ports {reg_req reg_write reg_addr* reg_wdata*}]] \
  [list -to [objects ports {reg_ack reg_rdata*}]]]

add_group "8 all of clk" 1 func [list \
  [list -to [objects clocks clk]]]

# worst path and failing endpoints of each group at the slow corner
set failing_limit 1000000
set rows {}
foreach group $groups {
  set_mode [dict get $group mode]
  set worst ""
  set failing [dict create]
  foreach query [dict get $group queries] {
    if {![complete $query]} continue
    foreach end [find_timing_paths {*}$query -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $end startpoint] [get_property $end endpoint] $query]
      }
    }
    foreach end [find_timing_paths {*}$query -path_delay max -corner slow -group_path_count $failing_limit -endpoint_path_count 1 -slack_max 0] {
      if {[get_property $end slack] < 0} {
        dict set failing [get_full_name [get_property $end endpoint]] 1
      }
    }
  }
  lappend rows [dict merge $group [dict create worst $worst failing [dict size $failing]]]
}
set_mode func

# the table, then each group's worst path
set reports $build/reports
file mkdir $reports
set report_file $reports/${stage}_path_groups.txt

set table [list [list group "slack (ns)" startpoint endpoint failing]]
set missing {}
foreach row $rows {
  set worst [dict get $row worst]
  if {$worst eq ""} {
    lappend table [list [dict get $row name] "no path" - - -]
    if {[dict get $row required]} {
      lappend missing [dict get $row name]
    }
  } else {
    lassign $worst slack start end
    lappend table [list [dict get $row name] [format %.3f $slack] [get_full_name $start] [get_full_name $end] [dict get $row failing]]
  }
}
set widths {0 0 0 0 0}
foreach line $table {
  set index 0
  foreach cell $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}

set lines [list "che $stage, $func_sdc, slow corner, setup and recovery, $parasitics" \
  "scan_en at 0, test_mode at 0 (func) or 1 (shift)" ""]
foreach line $table {
  lassign $line name slack start end count
  lappend lines [format "%-*s  %*s  %-*s  %-*s  %*s" \
    [lindex $widths 0] $name [lindex $widths 1] $slack [lindex $widths 2] $start [lindex $widths 3] $end [lindex $widths 4] $count]
}
lappend lines ""
foreach row $rows {
  foreach pattern [dict get $row unmatched] {
    lappend lines "[dict get $row name]: $pattern matches nothing"
  }
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# The worst path is printed again from its own startpoint to its own
# endpoint, with the rest of its query.
foreach row $rows {
  set worst [dict get $row worst]
  if {$worst eq ""} continue
  lassign $worst slack start end query
  set rest {}
  foreach {option value} $query {
    if {$option ni {-from -to}} {
      lappend rest $option $value
    }
  }
  set_mode [dict get $row mode]
  set handle [open $report_file a]
  puts $handle "\n[dict get $row name] ([dict get $row mode])\n"
  close $handle
  report_checks -from $start -to $end {*}$rest -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report_file
}
set_mode func

if {[llength $missing]} {
  error "no path in [join $missing {, }], which must have paths, see $report_file"
}
