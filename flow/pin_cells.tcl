# che cells with fixed places: port buffers and diodes at the pins, and spares

# Free sites are kept row by row, so that fixed cells placed before the
# placer never overlap each other, a blockage or a cut row.
proc free_sites_init {} {
  global free_rows free_row_ys
  set block [ord::get_db_block]
  set free_rows {}
  set free_row_ys [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set index [llength $free_rows]
    lappend free_rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] $site {}]
    dict lappend free_row_ys [$box yMin] $index
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    free_sites_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      free_sites_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc free_sites_take {x0 y0 x1 y1} {
  global free_rows
  for {set index 0} {$index < [llength $free_rows]} {incr index} {
    lassign [lindex $free_rows $index] row_x0 row_x1 row_y orient site taken
    if {$row_y < $y0 || $row_y >= $y1 || $x1 <= $row_x0 || $x0 >= $row_x1} continue
    lappend taken [list $x0 $x1]
    lset free_rows $index 5 [lsort -integer -index 0 $taken]
  }
}

# nearest free span of the given width to a point: {row_index x cost}, or {}
proc free_span {width x y} {
  global free_rows free_row_ys
  set best {}
  foreach row_y [lsort -integer [dict keys $free_row_ys]] {
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 2]} continue
    foreach index [dict get $free_row_ys $row_y] {
      lassign [lindex $free_rows $index] row_x0 row_x1 - - site taken
      set start $row_x0
      foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
        lassign $span gap_end next_start
        set gap_end [expr {min($gap_end, $row_x1)}]
        if {$gap_end - $start >= $width} {
          set want [expr {min(max($x - $width / 2, $start), $gap_end - $width)}]
          set snapped [expr {$row_x0 + (($want - $row_x0 + $site - 1) / $site) * $site}]
          if {$snapped + $width > $gap_end} {
            set snapped [expr {$row_x0 + (($want - $row_x0) / $site) * $site}]
          }
          if {$snapped >= $start} {
            set cost [expr {abs($snapped + $width / 2 - $x) + $dy}]
            if {![llength $best] || $cost < [lindex $best 2]} {
              set best [list $index $snapped $cost]
            }
          }
        }
        set start [expr {max($start, $next_start)}]
      }
    }
  }
  return $best
}

# Cells side by side in one row near a point, fixed there
proc place_fixed {insts x y} {
  global free_rows
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set span [free_span $width $x $y]
  if {![llength $span]} {
    error "no free span of [expr {$width / 1000.0}] um for [[lindex $insts 0] getName]"
  }
  lassign $span index left
  lassign [lindex $free_rows $index] - - row_y orient
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  free_sites_take [lindex $span 1] $row_y $left [expr {$row_y + 1}]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the one cell on a port's net that is not an antenna diode
proc port_cell {bterm} {
  global diode_cell
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $diode_cell} {
      lappend cells $inst
    }
  }
  return $cells
}
