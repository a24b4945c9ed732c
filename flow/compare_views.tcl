# che port timing of a hand-off timing model against the routed block, one corner a session

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(COMPARE_CORNER)
set views $::env(VIEWS_DIR)
set source $::env(VIEW_SOURCE)
set table $::env(COMPARE_TABLE)
set work [file dirname $table]
file mkdir $work

set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $build/views/${sram_cell}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $build/views/${sram_cell}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $build/views/${sram_cell}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  error "COMPARE_CORNER is '$corner', not one of [dict keys $corner_libs]"
}

# Sign-off's on-chip variation, early and late on cells and nets. Both sides
# carry it in their SDC already and get it again after reading, so that the
# comparison never rests on a constraint file without it.
set variation 0.05

proc apply_derates {variation} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type [expr {1.0 - $variation}]
    set_timing_derate -late $type [expr {1.0 + $variation}]
  }
}

# worst setup and hold slack through each signal port, in ns, empty where untimed
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# flat reference: the routed block with the corner's parasitics
read_db $source/final.odb
read_spef $views/che_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
apply_derates $variation

set flat [port_slacks]

# A max delay from a reset pin also ends where case analysis blocks its path,
# at the data input of the test-mode mux (an internal path endpoint with no
# check), which times nothing in the mode and which no timing model holds. An
# input's setup slack on the flat design is taken over paths that end at a
# register's or macro's data or asynchronous pin or at an output, where that
# lies over 1 ps above the slack through the port.
set check_pins [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
set retaken {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  lassign [dict get $flat $name] setup hold
  if {$setup eq ""} continue
  set paths [find_timing_paths -from $port -to $check_pins -path_delay max -sort_by_slack -group_path_count 1]
  set checked [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {$checked ne "" && abs($checked) < 1e6 && $checked - $setup > 0.001} {
    dict set flat $name [list $checked $hold]
    lappend retaken "$name [format %.4f $setup] -> [format %.4f $checked]"
  }
}
puts "input setup taken at check pins for [llength $retaken] ports: [join $retaken {, }]"
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set directions {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input output}} {
    dict set directions [get_full_name $port] $direction
  }
}

# The port budgets count from the register nearest the mean clock arrival
# (-reference_pin), which the wrapper lacks. Each budget is written for the
# wrapper with that register's clock arrival folded in, late for an input's
# -max and an output's -min and early for the other two, as the flat timing
# takes them. The flat output checks also get clock reconvergence credit
# against that register, which no model can carry.
set flat_sdc $work/che_flat_$corner.sdc
write_sdc $flat_sdc
set channel [open $flat_sdc]
set commands [string map [list "\\\n" " "] [read $channel]]
close $channel

set wrapper_sdc $work/che_wrapper_$corner.sdc
set channel [open $wrapper_sdc w]
puts $channel "# port conditions of the routed block at the $corner corner, budgets against the clock pins"
set rebased 0
set dropped {}
set references {}
foreach command [split $commands \n] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> direction value head reference tail]} {
    set side [expr {[regexp { -max } " $head$tail "] ? "max" : "min"}]
    set taken [expr {$direction eq "input" ? $side : [dict get {max min min max} $side]}]
    set arrival [get_property [get_pins $reference] arrival_${taken}_rise]
    dict set references $reference $taken $arrival
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    puts $channel "set_${direction}_delay [format %.6f $delay] $head$tail"
    incr rebased
  } elseif {[regexp {get_pins|get_cells|^current_design} $command]} {
    lappend dropped $command
  } else {
    puts $channel $command
  }
}
close $channel
puts "wrapper constraints: $rebased port delays against the clock pins, [llength $dropped] commands on inner objects left out"
dict for {reference arrivals} $references {
  puts [format "reference %s: early %.4f ns, late %.4f ns" $reference [dict get $arrivals min] [dict get $arrivals max]]
}
foreach command $dropped {
  if {![string match "set_max_capacitance *A_DOUT*" $command] && ![string match "current_design *" $command]} {
    error "a constraint of the flat design has no place in the wrapper: $command"
  }
}
if {!$rebased} {
  error "no port delay with a reference pin in the flat constraints"
}

# wrapper: one instance of the corner's model, every port wired straight through
set ranges {}
foreach name [lsort -dictionary [dict keys $directions]] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend ranges $base $bit
  } else {
    dict set ranges $name {}
  }
}
set wrapper_netlist $work/che_wrapper_$corner.v
set channel [open $wrapper_netlist w]
puts $channel "module che_wrapper ([join [dict keys $ranges] {, }]);"
set connections {}
dict for {base bits} $ranges {
  set width ""
  set direction [dict get $directions [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  if {[llength $bits]} {
    set width "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $channel "  $direction $width$base;"
  lappend connections ".$base\($base\)"
}
puts $channel "  che u_che ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_lef $views/che.lef
read_liberty $views/che_$corner.lib
read_verilog $wrapper_netlist
link_design che_wrapper
read_sdc $wrapper_sdc
set_propagated_clock [all_clocks]
apply_derates $variation

set model [port_slacks]

# one line a port and check, clock pins listed without figures
set channel [open $table w]
puts $channel "# che $corner corner, [file tail $source]: worst port slack in ns of the flat routed block and of che_$corner.lib in a wrapper, difference = model - flat in ps (negative: model pessimistic)"
puts $channel [format "%-18s %-13s %10s %10s %10s" port check flat_ns model_ns difference_ps]
foreach port [lsort -dictionary [dict keys $flat]] {
  if {$port in $clock_ports} {
    puts $channel [format "%-18s %-13s %10s %10s %10s" $port clock - - -]
    continue
  }
  if {[dict get $directions $port] eq "input"} {
    set checks {input_setup input_hold}
  } else {
    set checks {output_late output_early}
  }
  foreach check $checks flat_slack [dict get $flat $port] model_slack [dict get $model $port] {
    set fields [list $port $check]
    foreach slack [list $flat_slack $model_slack] {
      if {$slack eq ""} {
        lappend fields -
      } else {
        lappend fields [format %.4f $slack]
      }
    }
    if {$flat_slack ne "" && $model_slack ne ""} {
      lappend fields [format %+.1f [expr {($model_slack - $flat_slack) * 1000.0}]]
    } else {
      lappend fields -
    }
    puts $channel [format "%-18s %-13s %10s %10s %10s" {*}$fields]
  }
}
close $channel
puts "wrote $table"
