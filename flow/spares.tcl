# che spare cells, in groups spread over the input strip, the channels and the east region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

# areas: the input strip, each channel east of it, and the east region
set column_x0 [expr {round(($core_margin_x + $input_strip_width) * $dbu)}]
set macro_rows {}
set east_x0 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set east_x0 [expr {max($east_x0, [$box xMax])}]
  if {[string match "[lindex $column_stores 0].*" [$inst getName]]} {
    lappend macro_rows [list [$box yMin] [$box yMax]]
  }
}
set macro_rows [lsort -integer -index 0 $macro_rows]
set halo [expr {round($macro_halo * $dbu)}]
set spare_areas [list strip [list [$core xMin] [$core yMin] $column_x0 [$core yMax]]]
set channel_y0 [$core yMin]
set channel 0
foreach row $macro_rows {
  lappend spare_areas channel$channel [list $column_x0 $channel_y0 [expr {$east_x0 - $halo}] [expr {[lindex $row 0] - $halo}]]
  set channel_y0 [expr {[lindex $row 1] + $halo}]
  incr channel
}
lappend spare_areas east [list [expr {$east_x0 + $halo}] [$core yMin] [$core xMax] [$core yMax]]

# groups by area, in rows of equal count
set total_area 0.0
dict for {name box} $spare_areas {
  lassign $box x0 y0 x1 y1
  set total_area [expr {$total_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set places {}
dict for {name box} $spare_areas {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set count [expr {max(1, round($spare_groups * $width * $height / $total_area))}]
  set rows [expr {min($count, max(1, round(sqrt($count * $height / $width))))}]
  set number 0
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {($count * ($row + 1)) / $rows - ($count * $row) / $rows}]
    set y [expr {round($y0 + ($row + 0.5) * $height / $rows)}]
    for {set column 0} {$column < $in_row} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * $width / $in_row)}]
      lappend places [list [format "spare_%s_%02d" $name $number] $x $y]
      incr number
    }
  }
}

# Each group's inputs are tied low, at most spare_tie_fanout pins to a tie
# cell. The gates are dont_touch so that no repair takes them, but the flops
# are left free, since a dont_touch flop stops the tree builder.
set tie_master [$db findMaster $tie_low_cell]
set fence_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fence_boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_count 0
set tie_count 0
set tie_nets {}
foreach place $places {
  lassign $place prefix x y
  set cells {}
  set tie NULL
  set tie_net NULL
  set tie_loads 0
  set tie_index 0
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    set inputs [lmap mterm [$master getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]}
    }]
    if {$tie eq "NULL" || $tie_loads + [llength $inputs] > $spare_tie_fanout} {
      incr tie_index
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
      set tie_net [odb::dbNet_create $block ${prefix}_tied$tie_index]
      [$tie findITerm L_LO] connect $tie_net
      $tie setDoNotTouch 1
      lappend tie_nets $tie_net
      lappend cells $tie
      set tie_loads 0
      incr tie_count
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm $inputs {
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
    incr tie_loads [llength $inputs]
    if {[$master findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
    incr spare_count
  }
  place_fixed $cells $x $y

  # the group joins the fence in which it stands, flops too
  set box [[lindex $cells 0] getBBox]
  foreach fence $fence_boxes {
    lassign $fence group x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
      foreach inst $cells {
        $group addInst $inst
      }
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spare cells: $spare_count in [llength $places] groups with $tie_count tie cells"
