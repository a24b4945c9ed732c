# che fences: new cells join the fence in which they stand

# The placer keeps other cells out of a fence, and a repair gives a new buffer
# the fence of the cells it serves, wherever it stands. Before each
# legalization, every cell but a register or clock gate goes with the fence in
# which it stands, or with none, so that none is pulled across the die.
proc sort_fences {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted NULL
    foreach area $areas {
      lassign $area group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set wanted $group
      }
    }
    set current [$inst getGroup]
    if {$current eq $wanted} continue
    if {$current ne "NULL"} {
      $current removeInst $inst
      incr left
    }
    if {$wanted ne "NULL"} {
      $wanted addInst $inst
      incr joined
    }
  }
  puts "sort_fences: $joined cells joined a fence, $left left one"
}
