# che clock arrivals at the registers and at the SRAMs

# Sourced by a stage, it only defines the procs below. Run alone, it reads a
# stage's database (CLOCK_STAGE, default final) with its extracted parasitics
# where they exist, and writes reports/CLOCK_STAGE_clock.txt.

# arrival of the rising clock edge at a pin, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2}
}

proc arrival_figures {times} {
  set sorted [lsort -real $times]
  dict create count [llength $times] min [lindex $sorted 0] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] max [lindex $sorted end]
}

# {corner {registers {count min mean max} srams {...}}} of one clock. Clock
# gates are left out of the registers, as sign-off leaves them out of the mean.
proc clock_arrivals {clock} {
  global sram_cell
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram_cell || [string match *gcp_* [get_property $cell ref_name]]} continue
    lappend registers $pin
  }
  if {![llength $registers]} {
    error "clock $clock reaches no register"
  }
  set srams {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_cell" *] -filter "name == A_CLK"] {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend srams $pin
    }
  }
  set found {}
  foreach corner {slow fast} {
    dict set found $corner registers [arrival_figures [lmap pin $registers {pin_arrival $pin $corner}]]
    if {[llength $srams]} {
      dict set found $corner srams [arrival_figures [lmap pin $srams {pin_arrival $pin $corner}]]
    }
  }
  return $found
}

# The SRAMs' clock is to lead the registers' mean arrival by 0.4 to 0.8 ns.
proc report_clock_tree {file parasitics} {
  set lead_min 0.4
  set lead_max 0.8
  set out [open $file w]
  puts $out "clock arrivals in ns, midway between early and late, on $parasitics"
  puts $out [format "%-8s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
  set misses 0
  foreach clock {clk reg_clk} {
    dict for {corner groups} [clock_arrivals $clock] {
      dict for {group figures} $groups {
        dict with figures {
          puts $out [format "%-8s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group $count $min $mean $max [expr {$max - $min}]]
        }
      }
      if {[dict exists $groups srams]} {
        set lead [expr {[dict get $groups registers mean] - [dict get $groups srams mean]}]
        set verdict ""
        if {$corner eq "slow"} {
          set verdict [expr {$lead >= $lead_min && $lead <= $lead_max ? "within" : "MISSES"}]
          append verdict " the window of $lead_min to $lead_max ns"
          if {[string match MISSES* $verdict]} {
            incr misses
          }
        }
        puts $out [format "%-8s %-5s SRAM lead %.3f ns %s" $clock $corner $lead $verdict]
      }
    }
  }
  puts $out ""
  puts $out "The timer's skew below counts the clock gates, which the tree reaches early, as sinks."
  close $out
  report_clock_skew >> $file
  puts [read [set handle [open $file]]][close $handle]
  return $misses
}

# run alone on a stage's database
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] settings.tcl]
  set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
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
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $rc_script
  if {[file exists $build/${stage}_slow.spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/${stage}_$corner.spef
    }
    set parasitics "extracted parasitics"
  } else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from the placement"
  }
  file mkdir $build/reports
  if {[report_clock_tree $build/reports/${stage}_clock.txt $parasitics]} {
    error "the SRAM clock lead misses its target"
  }
}
