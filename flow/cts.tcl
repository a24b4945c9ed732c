# che clock trees, timing repair with propagated clocks and legalization

source [file join [file dirname [info script]] settings.tcl]

# Hold is repaired at the fast corner too, so both corners are loaded.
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
read_db $build/placed.odb
read_flow_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]

source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock network below a port: each buffer, inverter or clock gate with its
# output net and depth, stopping at registers and macros.
proc clock_buffers {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  set depth 0
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL")} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [list $inst [$output getNet] $depth]
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]
}

# the clock gate or port at the root of a leaf net
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set net [$input getNet]
  }
  error "clock_root: no root above [$net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The tree builder keeps its buffers out of every fence, which put the leaf
# buffers of the east region up to 1.3 mm from their registers. The fences are
# lifted for the tree and laid again after it, and sort_fences then gives each
# new buffer the fence in which it stands.
set lifted {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  lappend lifted [list [$region getName] $boxes $members]
  odb::dbRegion_destroy $region
}


# SRAM clock pins leave the net, to join the built tree earlier than the registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Each clock pin drives one buffer beside it, fixed there, so that the chip
# drives one gate on a short wire. The tree is built below that buffer.
source [file join [file dirname [info script]] pin_cells.tcl]
free_sites_init
foreach port {clk reg_clk} {
  insert_buffer -net $port -buffer_cell $clock_pin_buffer_cell -buffer_name ${port}_pin_buffer -net_name ${port}_pin
  set bterm [$block findBTerm $port]
  set buffer [port_cell $bterm]
  if {[llength $buffer] != 1} {
    error "$port drives [llength $buffer] cells after its pin buffer was inserted"
  }
  place_fixed [list $buffer] {*}[pin_center $bterm]
  puts "$port pin buffer [$buffer getName] fixed beside its pin"
}

# A grade's settings may have the tree built on one corner's extraction rules
# (cts_extraction_rules), up to the SRAM branches; the repairs then go back to
# the platform's wire estimates.
if {[info exists cts_extraction_rules]} {
  source [file join [file dirname [info script]] .. tools cts_hooks.tcl]
  estimate_from_extraction_rules [dict get $extraction_rules $cts_extraction_rules]
}

# trees of clk and reg_clk
set leaf_size 8
set tree_skew 0.15
# Buffers of 8x and 16x alone gave a tenth less insertion delay than the
# default choice, which is then paid less often as on-chip variation.
clock_tree_synthesis -sink_clustering_size $leaf_size -max_skew $tree_skew -buf_list {sg13g2_buf_8 sg13g2_buf_16}

# A clock of a few registers can be left without a tree, which sign-off
# fails, so a port that still drives a register directly gets a buffer.
foreach port {clk reg_clk} {
  set net [[[port_cell [$block findBTerm $port]] findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] findMTerm CLK] ne "NULL"} {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root
      puts "$port drove registers directly and now has a root buffer"
      break
    }
  }
}

# a diode beside each clock pin
set diode_master [[ord::get_db] findMaster $diode_cell]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set diode [odb::dbInst_create $block $diode_master ${port}_port_diode]
  [$diode findITerm A] connect [$bterm getNet]
  place_fixed [list $diode] {*}[pin_center $bterm]
  $diode setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  [port_cell $bterm] setDoNotTouch 1
}

# Revision B adds flag flops beside each store's write-request gate and hangs
# them on the leaves of the registers that feed that gate. Those leaves keep
# at most six sinks, so that two more stay within the fanout limit of 8. The
# registers come from the fan-in of the write-valid nets and of the pilot
# store's field enable for P.
set write_request_leaf_size 6
set write_registers [dict create]
foreach name $write_request_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "write-request net $name is not in the design"
  }
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
          dict set write_registers $inst $name
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
}
# the hold that placement put on these nets and their drivers ends here
foreach name $write_request_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
set write_leaves [dict create]
dict for {inst name} $write_registers {
  dict set write_leaves [[$inst findITerm CLK] getNet] 1
}
puts "write-request registers [dict size $write_registers] on [dict size $write_leaves] leaves"

# Surplus sinks of such a leaf move to the nearest leaf of the same root
# with room, which the balanced tree reaches at about the same time. The
# write-request registers themselves stay.
# A leaf drives registers alone. One that also drives a clock gate or a
# buffer sits higher in the tree and would clock a moved register early.
set leaves {}
foreach port {clk reg_clk} {
  foreach entry [clock_buffers $port] {
    set net [lindex $entry 1]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others} {
      lappend leaves [list $net [lindex $entry 0] [clock_root $net]]
    }
  }
}
dict for {net -} $write_leaves {
  set root [clock_root $net]
  set movable {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![dict exists $write_registers $inst]} {
      lappend movable $iterm
    }
  }
  while {[sink_count $net] > $write_request_leaf_size} {
    if {![llength $movable]} {
      error "leaf [$net getName] holds more than $write_request_leaf_size write-request registers"
    }
    set iterm [lindex $movable end]
    set movable [lrange $movable 0 end-1]
    set place [center [$iterm getInst]]
    set best ""
    foreach leaf $leaves {
      lassign $leaf other driver other_root
      if {$other eq $net || $other_root ne $root} continue
      set room [expr {[dict exists $write_leaves $other] ? $write_request_leaf_size : $leaf_size}]
      if {[sink_count $other] >= $room} continue
      set gap [distance $place [center $driver]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $other $gap]
      }
    }
    if {$best eq ""} {
      error "no leaf with room for a sink of [$net getName]"
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    puts "moved [[$iterm getInst] getName] from [$net getName] to [[lindex $best 0] getName], [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um"
  }
}

dict for {net -} $write_leaves {
  puts "write-request leaf [$net getName]: [sink_count $net] sinks"
}

# SRAM clock branches. Each SRAM gets a branch of two buffers, fed from the
# free part of the clk tree (above the clock gates) at a depth whose arrival,
# with the branch, comes sram_clock_lead before the registers' mean arrival
# at the slow corner. The first buffer stands beside its feed's driver, so
# that the feed, and the registers below it, see only one more pin. It drives
# the wire to the second, which stands at the SRAM's clock pin.
# An SRAM clocked early costs only the arbiter loop, which has about 3 ns to
# spare, while one clocked late takes from the read path. A branch may
# therefore arrive up to 0.3 ns early and 0.1 ns late.
set sram_clock_lead 0.5
set sram_early_limit 0.3
set sram_late_limit 0.1
# a grade's settings may narrow the window (sram_clock_window: early, late)
if {[info exists sram_clock_window]} {
  lassign $sram_clock_window sram_early_limit sram_late_limit
}
# A grade's settings may give some SRAMs a lead of their own, taken from the
# read-data and address paths of each bank (sram_clock_leads: instance name to
# lead in ns). The others keep sram_clock_lead.
proc sram_target {sram} {
  global register_mean sram_clock_lead sram_clock_leads
  set lead $sram_clock_lead
  if {[info exists sram_clock_leads] && [dict exists $sram_clock_leads [$sram getName]]} {
    set lead [dict get $sram_clock_leads [$sram getName]]
  }
  expr {$register_mean - $lead}
}
# Two SRAMs may share a feed, since some channels have no other net early enough.
set sram_feed_share 2
set branch_cell sg13g2_buf_16
set sram_clock_cell sg13g2_buf_4
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [dict get [clock_arrivals clk] slow registers mean]
set target [expr {$register_mean - $sram_clock_lead}]
puts "clk registers' mean arrival [format %.3f $register_mean] ns, SRAM target [format %.3f $target] ns"

set candidates {}
foreach entry [clock_buffers clk] {
  lassign $entry driver net depth
  if {[clock_root $net] ne "clk" || [sink_count $net] >= $leaf_size} continue
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set arrival [pin_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]] slow]
  lappend candidates [list $net $driver $arrival]
}

set branch_master [[ord::get_db] findMaster $branch_cell]
set sram_clock_master [[ord::get_db] findMaster $sram_clock_cell]
set branches {}
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  set name [$sram getName]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$sram getBBox] yMin] - 3 * round($row_height * $dbu)}]
  # Nets and cells take different names, because a parasitics file names a
  # net's inner nodes NET:N, which reads as a pin where a cell has that name.
  set buffer [odb::dbInst_create $block $branch_master ${name}_branch_buffer]
  set driver [odb::dbInst_create $block $sram_clock_master ${name}_clock_buffer]
  set trunk [odb::dbNet_create $block ${name}_branch]
  set branch [odb::dbNet_create $block ${name}_clock]
  $trunk setSigType CLOCK
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $trunk
  [$driver findITerm A] connect $trunk
  [$driver findITerm X] connect $branch
  $pin connect $branch
  $driver setLocation [expr {$x - [$sram_clock_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  lappend branches [list $sram $buffer [list $x $y] $driver]
}

# The branch delay is taken as a fixed part and a part in proportion to the
# length, in ns and ns per mm, and both are fitted to the measured branches.
set branch_delay {0.25 0.25}
proc branch_estimate {length} {
  global branch_delay dbu
  lassign $branch_delay fixed per_mm
  expr {$fixed + $per_mm * $length / $dbu / 1000.0}
}

# Each branch takes the shortest free feed whose estimated arrival lies well
# inside the window, or else the one that comes nearest it.
proc window_miss {offset margin} {
  global sram_early_limit sram_late_limit
  expr {max(0.0, -$offset - $sram_early_limit + $margin, $offset - $sram_late_limit + $margin)}
}

proc choose_feed {branch used} {
  global candidates excess sram_feed_share leaf_size
  lassign $branch sram buffer place
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    if {[dict exists $used $net] && [llength [dict get $used $net]] >= $sram_feed_share} continue
    if {[sink_count $net] >= $leaf_size && [[$buffer findITerm A] getNet] ne $net} continue
    set length [distance $place [center $driver]]
    set offset [expr {$arrival + [branch_estimate $length] + [dict get $excess $sram] - [sram_target $sram]}]
    set miss [window_miss $offset 0.05]
    set cost [expr {$miss > 0 ? 1e9 * $miss + $length : $length}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $candidate $cost]
    }
  }
  if {$best eq ""} {
    error "no free clock net left for [$sram getName]"
  }
  return [lindex $best 0]
}

proc connect_feed {branch candidate} {
  global used
  lassign $branch sram buffer
  lassign $candidate net driver
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    # the used feeds are kept by net, as dict lappend below keeps them
    set old [$input getNet]
    dict set used $old [lsearch -all -inline -not -exact [dict get $used $old] $sram]
    $input disconnect
  }
  dict lappend used $net $sram
  $input connect $net
  lassign [center $driver] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# A branch whose wire has to go round the macros takes longer than the line
# says, and keeps that excess for its next choice.
set used [dict create]
set excess [dict create]
foreach branch $branches {
  dict set excess [lindex $branch 0] 0.0
  connect_feed $branch [choose_feed $branch $used]
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set misses {}
  set lengths {}
  set delays {}
  foreach branch $branches {
    lassign $branch sram buffer place
    set arrival [pin_arrival [get_pins [$sram getName]/A_CLK] slow]
    set feed_arrival [pin_arrival [get_pins [$buffer getName]/A] slow]
    lappend lengths [expr {double([distance $place [center $buffer]]) / $dbu / 1000.0}]
    lappend delays [expr {$arrival - $feed_arrival}]
    if {[window_miss [expr {$arrival - [sram_target $sram]}] 0.0] > 0} {
      lappend misses $branch
      puts "round $round: [$sram getName] clock at [format %.3f $arrival] ns, feed [[[$buffer findITerm A] getNet] getName] at [format %.3f $feed_arrival] ns"
    }
  }

  # least-squares line through the measured branches
  set count [llength $lengths]
  set mean_length [expr {[tcl::mathop::+ {*}$lengths] / $count}]
  set mean_delay [expr {[tcl::mathop::+ {*}$delays] / $count}]
  set spread 0.0
  set product 0.0
  foreach length $lengths delay $delays {
    set spread [expr {$spread + ($length - $mean_length) ** 2}]
    set product [expr {$product + ($length - $mean_length) * ($delay - $mean_delay)}]
  }
  if {$spread > 0} {
    set per_mm [expr {$product / $spread}]
    set branch_delay [list [expr {$mean_delay - $per_mm * $mean_length}] $per_mm]
  }
  puts "branch delay [format %.3f [lindex $branch_delay 0]] ns + [format %.3f [lindex $branch_delay 1]] ns/mm"
  foreach branch $branches length $lengths delay $delays {
    dict set excess [lindex $branch 0] [expr {$delay - [branch_estimate [expr {$length * 1000.0 * $dbu}]]}]
  }

  if {![llength $misses]} break
  foreach branch $misses {
    connect_feed $branch [choose_feed $branch $used]
  }
}
if {[llength $misses]} {
  error "[llength $misses] SRAM clock branches miss [format %.3f $target] ns by over -$sram_early_limit/+$sram_late_limit ns"
}
foreach branch $branches {
  lassign $branch sram buffer place driver
  set_dont_touch [get_cells [list [$buffer getName] [$driver getName]]]
  set feed [[$buffer findITerm A] getNet]
  puts "[$sram getName] clock from [$feed getName], [format %.3f [pin_arrival [get_pins [$sram getName]/A_CLK] slow]] ns"
}

# the platform's wire estimates again, for the repairs
if {[info exists cts_extraction_rules]} {
  source $rc_script
}

# fences back, with the new cells that stand in them
foreach fence $lifted {
  lassign $fence name boxes members
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}
sort_fences
detailed_placement
write_db $build/cts_tree.odb

# Port budgets count from the tree's mean arrival, so the constraints are read again.
read_flow_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The SRAMs' inputs ask about 1 ns of hold at the slow corner, so their hold
# checks are repaired to sram_hold_margin and all others to hold_margin. The
# difference is hold uncertainty on the SRAM clock pins during the repair.
set sram_hold_margin 0.1
set hold_margin 0.05
set sram_clock_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_inputs

# Registers behind the data inputs and the scan entries keep port_hold_margin.
# Their budgets count from the mean clock arrival, which a changed route or an
# ECO moves while the register's own arrival stays.
set port_hold_margin 0.1
set port_registers [get_fanout -from [get_ports {car_* reg_req reg_write reg_addr* reg_wdata* scan_in*}] -endpoints_only -only_cells]
set port_clock_inputs [get_pins -of_objects $port_registers -filter "name == CLK"]
set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin - $hold_margin}] $port_clock_inputs

# Setup is repaired in functional mode, since shift runs at 40 ns, with a
# margin for the routes to come, and again with test_mode at 1. There the
# resets reach every register straight from their pins under the same 8 ns
# bound, through a tree that the functional mode times from the synchronizers
# with the clock latency on top. Hold is repaired with the test inputs free,
# which covers the shift paths too.
set setup_margin 0.1
proc repair_setup_and_hold {} {
  global setup_margin hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin
}

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_setup_and_hold
sort_fences
detailed_placement

# legalizing moves the new cells, so the limits, setup and hold are repaired once more
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_setup_and_hold
sort_fences
detailed_placement
check_placement -verbose

# leaves within their limits after the repair
foreach port {clk reg_clk} {
  foreach entry [clock_buffers $port] {
    set net [lindex $entry 1]
    set limit [expr {[dict exists $write_leaves $net] ? $write_request_leaf_size : $leaf_size}]
    if {[sink_count $net] > $limit} {
      error "clock net [$net getName] drives [sink_count $net] sinks, over $limit"
    }
  }
}
dict for {inst name} $write_registers {
  set net [[$inst findITerm CLK] getNet]
  if {[sink_count $net] > $write_request_leaf_size} {
    error "write-request register [$inst getName] is on a leaf of [sink_count $net] sinks"
  }
}

write_db $build/cts.odb
write_def $build/cts.def

# Reports in functional mode with the SDC's own hold uncertainty, setup
# at the slow corner and hold at both
unset_clock_uncertainty -hold $sram_clock_inputs
unset_clock_uncertainty -hold $port_clock_inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_tree $reports/cts_clock.txt "parasitics estimated from the placement"
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
tee -quiet -file $reports/cts_area.txt {report_design_area}
set summary [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary "func $corner setup wns [format %.3f [worst_slack -max -corner $corner]] tns [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "func $corner hold wns [format %.3f [worst_slack -min -corner $corner]] tns [format %.3f [total_negative_slack -min -corner $corner]]"
}
close $summary
