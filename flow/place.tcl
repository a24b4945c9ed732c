# che placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/pdn.odb
read_flow_sdc

# The flow leaves the test inputs free, so that scan_en gets its buffer tree and
# the shift paths (scan data, and the reset pins to every register in test mode)
# are timed and repaired with the functional ones. Sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source $rc_script
source [file join [file dirname [info script]] routing_layers.tcl]

source [file join [file dirname [info script]] fences.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells behind the given nets, back to the registers, macros and ports that drive them
proc input_cone {nets} {
  set cone [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cone
}

# Fences keep whole modules in one area of the floorplan: the east region, or
# one channel from the west edge of the core to the east region. A module's
# registers go by name, the innermost module first, and a logic cell joins a
# fence when it feeds that fence's registers and no other register, macro or
# port. Some registers stand in another fence than the logic that feeds them.
set fence_nets [dict create]
set fence_cells [dict create]
set other_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm CLK] eq "NULL"} continue
  set name [$inst getName]
  set owner ""
  set depth 0
  foreach {fence modules} $fences {
    foreach module $modules {
      if {[string match "$module.*" $name] && [string length $module] > $depth} {
        set owner $fence
        set depth [string length $module]
      }
    }
  }
  set place $owner
  foreach {fence prefixes} $fenced_registers {
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        set place $fence
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {$owner eq ""} {
    lappend other_nets {*}$nets
    continue
  }
  dict lappend fence_nets $owner {*}$nets
  if {![$master isBlock]} {
    dict lappend fence_cells $place $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend other_nets [$bterm getNet]
  }
}
set shared [input_cone $other_nets]
foreach {fence modules} $fences {
  dict set cones $fence [input_cone [dict get $fence_nets $fence]]
}

# areas: the east region beside the last column, and the channels below the macro rows
set core [$block getCoreArea]
set column_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "[lindex $column_stores end].*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend column_macros [list [$box yMin] [$box yMax] [$box xMax]]
  }
}
set column_macros [lsort -integer -index 0 $column_macros]
set east_x0 [lindex $column_macros 0 2]

# An area runs up to the macros' edges. The rows under their halos are cut, so
# a cell that stands there is legalized into the area beside it.
proc fence_box {area} {
  global core column_macros east_x0
  if {$area eq "east"} {
    return [list $east_x0 [$core yMin] [$core xMax] [$core yMax]]
  }
  regexp {^channel([0-9]+)$} $area -> channel
  set y0 [expr {$channel == 0 ? [$core yMin] : [lindex $column_macros [expr {$channel - 1}] 1]}]
  set y1 [lindex $column_macros $channel 0]
  return [list [$core xMin] $y0 $east_x0 $y1]
}

foreach {fence modules} $fences {
  set members [dict get $fence_cells $fence]
  dict for {inst -} [dict get $cones $fence] {
    set alone [expr {![dict exists $shared $inst]}]
    foreach {other -} $fences {
      if {$other ne $fence && [dict exists [dict get $cones $other] $inst]} {
        set alone 0
      }
    }
    if {$alone} {
      lappend members $inst
    }
  }

  set region [odb::dbRegion_create $block $fence]
  lassign [fence_box $fence] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $fence]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  puts "fence $fence: [llength $members] cells, [format %.0f $area] um2 in [format %.0f $box_area] um2"
}

# Port buffers and diodes stand at their pins, fixed before placement, so that
# the chip sees one gate and a short wire at every input and one driver at
# every output. The clock pins get theirs once the tree is built, and the
# scan outputs, tied low until the chains are stitched, get theirs then.
source [file join [file dirname [info script]] pin_cells.tcl]
free_sites_init
buffer_ports -buffer_cell $port_buffer_cell
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set diode_master [[ord::get_db] findMaster $diode_cell]
set clock_ports {clk reg_clk}
set pin_order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports || [string match scan_out* [$bterm getName]]} continue
  lappend pin_order [list $bterm {*}[pin_center $bterm]]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $pin_order]] {
  lassign $entry bterm x y
  set name [$bterm getName]
  set net [$bterm getNet]
  set cells [port_cell $bterm]

  # an input that this revision leaves unread still gets its buffer
  if {![llength $cells] && [$bterm getIoType] eq "INPUT"} {
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [odb::dbNet_create $block ${base}_buffered]
    set cells [list $buffer]
  }
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getName] ne $port_buffer_cell} {
    error "port $name has [llength $cells] cells on its net, not one $port_buffer_cell"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] {}} $name]_port_diode]
    [$diode findITerm A] connect $net
    lappend cells $diode
  }
  place_fixed $cells $x $y
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
puts "port cells fixed at [llength $pin_order] pins"

global_placement -timing_driven -density $place_density

# An SRAM's read data is captured by registers in the channel below it, where
# its A_DOUT pins are. The macro blocks Metal1 to Metal4, so a register that the
# placer puts in the channel above, next to the read bus logic that it feeds,
# is reached only round the column. These registers move below their SRAM
# before the chains are stitched and stay there through the second placement.
# The read bus, which has the whole cycle, takes the way round instead.
set read_registers {}
set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set top [[$sram getBBox] yMax]
  set row [expr {[[$sram getBBox] yMin] - round(($macro_halo + $row_height) * $dbu)}]
  foreach pin [$sram getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    # through the buffers that timing-driven placement may have put after the pin
    set chain {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      lappend chain $load
      if {[[$load getMaster] findMTerm CLK] ne "NULL"} break
      set net [[lindex [lmap iterm [$load getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    set register [lindex $chain end]
    if {![llength $chain] || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      error "[$sram getName]/[[$pin getMTerm] getName] does not reach one register alone"
    }
    lappend read_registers {*}$chain
    if {[[$register getBBox] yMin] < $top} continue
    set box [$pin getBBox]
    foreach inst $chain {
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $row
    }
    incr moved
  }
}
foreach register $read_registers {
  $register setPlacementStatus LOCKED
}
puts "read-data registers moved below their SRAM: $moved"

# scan chains by location
# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine order, north up the west half of the flops and south down the
# east half, so that a chain starts and ends near its pins on the south edge.
proc chain_order {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set numbers [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set numbers [lreverse $numbers]
    }
    set turn 0
    foreach number $numbers {
      set row [lsort -real -index 1 [dict get $bands $number]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr turn
    }
  }
  return $order
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName]: clock pin traced to '$clock', neither clk nor reg_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Chains 0 to 14 split the clk flops into strips of equal count from west to
# east. Chain 15 holds the reg_clk flops.
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / $clk_chain_count))}]
set chains {}
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [chain_order $strip $scan_band_height]
}
lappend chains [chain_order [dict get $domains reg_clk] $scan_band_height]

set record [open $build/scan_chains.txt w]
set chain 0
foreach order $chains {
  if {![llength $order]} {
    error "scan chain $chain has no flops"
  }

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach scan_out directly, so the last flop that is none moves to the end.
  set names [lmap flop $order {[lindex $flop 0] getName}]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [regexp $sync_first_stage [lindex $names $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set net [[[port_cell [$block findBTerm "scan_in\[$chain\]"]] findITerm X] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm Q] getNet]
    puts $record "$chain [$inst getName]"
  }

  # scan_out leaves its tie cell for a buffer at the pin after the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne $tie_low_cell} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tied
  place_fixed [list $buffer] {*}[pin_center $port]
  $buffer setDoNotTouch 1
  $tied setDoNotTouch 1
  puts "scan chain $chain: [llength $order] flops"
  incr chain
}
close $record

source [file join [file dirname [info script]] spares.tcl]

# placement again around the stitched chains and the spares
sort_fences
global_placement -timing_driven -incremental -density $place_density
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# A grade's settings may build the clk domain's reset below its test-mode mux
# as one balanced buffer tree, before the repairs.
if {[info exists reset_tree_source]} {
  source [file join [file dirname [info script]] reset_tree.tcl]
  set reset_tree_summary [reset_tree_build]
}
# and clone clock gates beside their registers
if {[info exists clock_gate_clones]} {
  source [file join [file dirname [info script]] clock_gate_clones.tcl]
  set clock_gate_summary [clone_clock_gates]
}
write_db $build/place_global.odb

# The repair may rebuild a gate under a new name, so the write-request nets
# and their drivers, unless a register drives them, are kept as synthesized
# for the clock tree stage.
foreach name $write_request_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "write-request net $name is not in the design"
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# slew, capacitance and fanout (IHP's limit of 8) on the placed wires
estimate_parasitics -placement
repair_design
write_db $build/place_design.odb

# setup at the slow corner, with ideal clocks until the tree is built
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
write_db $build/place_timing.odb

sort_fences
detailed_placement
write_db $build/place_legal.odb

# Legalizing moves the cells that the repair added or enlarged, some of them
# far from crowded spots, so setup is repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
sort_fences
detailed_placement
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def

# Reports at the slow corner with ideal clocks, first as the flow times the
# design, then in functional mode with the test inputs at 0 as sign-off holds them.
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_flow_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
tee -quiet -file $reports/place_area.txt {report_design_area}
tee -quiet -file $reports/place_cells.txt {report_cell_usage -verbose}
set summary [open $reports/place_summary.txt w]
puts $summary "flow setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
puts $summary "flow hold wns [format %.3f [worst_slack -min]] tns [format %.3f [total_negative_slack -min]]"
if {[info exists reset_tree_summary]} {
  puts $summary $reset_tree_summary
}
if {[info exists clock_gate_summary]} {
  puts $summary $clock_gate_summary
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_hold.txt
puts $summary "func setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
puts $summary "func hold wns [format %.3f [worst_slack -min]] tns [format %.3f [total_negative_slack -min]]"
report_wns
report_tns
report_wns -min
report_design_area

# congestion estimate from a global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/place_global_route_setup.txt
set congestion [open $reports/place_congestion.rpt]
set crowded [dict create Horizontal 0 Vertical 0]
foreach line [split [read $congestion] \n] {
  if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
    dict incr crowded $direction
  }
}
close $congestion
puts $summary "congested gcells horizontal [dict get $crowded Horizontal] vertical [dict get $crowded Vertical]"
puts $summary "func global route setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
close $summary
