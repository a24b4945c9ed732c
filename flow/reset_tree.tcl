# A reset net below its test-mode mux as one balanced buffer tree, sourced by
# place.tcl when a grade's settings name the tree (reset_tree_source).
#
# The mux that selects between the synchronizer's last stage and the reset pin
# drives every register of the domain. Synthesis and timing repair buffer that
# net by fanout and slack, which left chains of up to 25 buffers between the
# mux and the farthest reset pins. Here the buffers behind the mux are removed
# and the sinks are split in halves by place, the longer side first, into
# groups of reset_tree_fanout; each group gets a buffer at its centre, and the
# buffers are grouped again level by level up to the mux. Every sink then sits
# behind the same number of buffers, with wires that shrink from the root to
# the leaves. No register stage is added: the tree is buffers only.
#
# Every branch longer than reset_tree_repeat_um gets repeaters
# (reset_tree_repeater) at that spacing, along the way that runs first in x and
# then in y, and so does each branch from the reset pin's buffer to its loads.
# The tree's cells and nets are then kept from repair, which had strung buffers
# every 100 um or so on its long wires over several rounds.
#
# Settings: reset_tree_source (the synchronizer's last stage, by instance name
# without synthesis's suffix), reset_tree_pin, reset_tree_fanout,
# reset_tree_cells (the buffer of each level, from the leaves up; the last one
# serves every level above), reset_tree_repeat_um and reset_tree_repeater. The
# synchronizer and its mux move to the sinks' centre.

proc reset_tree_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items ({iterm x y}) into groups of at most size, in halves by place.
proc reset_tree_split {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  # the first half takes a whole number of groups
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $size}]
  concat [reset_tree_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [reset_tree_split [lrange $sorted $first end] $size]
}

# the cells and nets that make up the tree, kept from repair at the end
set reset_tree_cells_made {}
set reset_tree_nets_made {}

# Repeaters on the way from a driver at from ({x y}) to the input iterm at to,
# which leaves net for the last repeater's output.
proc reset_tree_branch {net iterm from to prefix} {
  global reset_tree_repeat_um reset_tree_repeater reset_tree_cells_made reset_tree_nets_made
  set block [ord::get_db_block]
  set spacing [expr {$reset_tree_repeat_um * [$block getDbUnitsPerMicron]}]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / double($spacing))) - 1}]
  if {$count <= 0} {
    return 0
  }
  set master [[ord::get_db] findMaster $reset_tree_repeater]
  $iterm disconnect
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    # the point at index / (count + 1) of the way, x first
    set along [expr {$length * $index / double($count + 1)}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $dx)}]
    }
    set name ${prefix}_$index
    set repeater [odb::dbInst_create $block $master ${name}_buffer]
    set next [odb::dbNet_create $block $name]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $next
    $repeater setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lappend reset_tree_cells_made $repeater
    lappend reset_tree_nets_made $next
    set previous $next
  }
  $iterm connect $previous
  return $count
}

# The loads behind a net, through the buffers on it, which go.
proc reset_tree_strip {root} {
  set sinks {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$load getMaster] getName]] && ![$load isDoNotTouch]} {
          lappend buffers $load
          lappend next [[$load findITerm X] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set buffer_nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $buffer_nets {
    odb::dbNet_destroy $net
  }
  list $sinks [llength $buffers]
}

proc reset_tree_build {} {
  global reset_tree_source reset_tree_pin reset_tree_fanout reset_tree_cells reset_tree_cells_made reset_tree_nets_made
  set block [ord::get_db_block]
  set db [ord::get_db]

  # the synchronizer's last stage, and the mux that it feeds
  set source ""
  foreach inst [$block getInsts] {
    if {[string match "${reset_tree_source}\$*" [$inst getName]] || [$inst getName] eq $reset_tree_source} {
      lappend source $inst
    }
  }
  if {[llength $source] != 1} {
    error "reset tree: [llength $source] instances named $reset_tree_source"
  }
  # through any buffers that placement put behind it, which go: their loads
  # move back to the last stage's own net
  set q_net [[$source findITerm Q] getNet]
  set muxes {}
  set nets [list $q_net]
  set chain {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]} {
          lappend chain $load
          lappend next [[$load findITerm X] getNet]
        } elseif {[[$load getMaster] findMTerm CLK] eq "NULL"} {
          lappend muxes $load
        }
      }
    }
    set nets $next
  }
  if {[llength $muxes] != 1} {
    error "reset tree: [$source getName] feeds [llength $muxes] cells besides registers and buffers, not one mux"
  }
  foreach buffer $chain {
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $q_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set mux [lindex $muxes 0]
  set root [lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]

  # the sinks behind the mux, through the buffers that synthesis and
  # placement left there
  lassign [reset_tree_strip $root] sinks removed
  if {[llength $sinks] < $reset_tree_fanout} {
    error "reset tree: only [llength $sinks] sinks behind [$mux getName]"
  }

  # the synchronizer and its mux at the sinks' centre
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [reset_tree_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set first [string map {stage_last stage_first} [$source getName]]
  foreach inst [list $source [$block findInst $first] $mux] {
    if {$inst eq "NULL"} {
      error "reset tree: no synchronizer stage named $first"
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
  }

  # levels of buffers, from the sinks up
  set items {}
  foreach iterm $sinks {
    lappend items [list $iterm {*}[reset_tree_center [$iterm getInst]]]
  }
  set level 0
  set report {}
  set repeaters 0
  while {[llength $items] > $reset_tree_fanout} {
    set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "reset tree: no cell $cell"
    }
    set next {}
    set index 0
    foreach group [reset_tree_split $items $reset_tree_fanout] {
      set name reset_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $net
      set gx 0
      set gy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm connect $net
        incr gx $x
        incr gy $y
      }
      set gx [expr {$gx / [llength $group]}]
      set gy [expr {$gy / [llength $group]}]
      $buffer setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend reset_tree_cells_made $buffer
      lappend reset_tree_nets_made $net
      set branch 0
      foreach item $group {
        lassign $item iterm x y
        incr repeaters [reset_tree_branch $net $iterm [list $gx $gy] [list $x $y] ${name}_[incr branch]]
      }
      lappend next [list [$buffer findITerm A] $gx $gy]
      incr index
    }
    lappend report "level $level: $index $cell"
    set items $next
    incr level
  }
  set branch 0
  foreach item $items {
    lassign $item iterm x y
    $iterm connect $root
    incr repeaters [reset_tree_branch $root $iterm [list $cx $cy] [list $x $y] reset_tree_root_[incr branch]]
  }
  lappend reset_tree_nets_made $root
  lappend report "root [$mux getName] drives [llength $items]"

  # from the reset pin's buffer to its loads, the synchronizer and the mux
  # among them, through repeaters
  set port [$block findBTerm $reset_tree_pin]
  if {$port eq "NULL"} {
    error "reset tree: no port $reset_tree_pin"
  }
  set pin_buffers [lmap iterm [[$port getNet] getITerms] {expr {[[[$iterm getInst] getMaster] findMTerm X] ne "NULL" ? [$iterm getInst] : [continue]}}]
  if {[llength $pin_buffers] != 1} {
    error "reset tree: $reset_tree_pin drives [llength $pin_buffers] buffers, not one"
  }
  set pin_buffer [lindex $pin_buffers 0]
  set pin_net [[$pin_buffer findITerm X] getNet]
  lassign [reset_tree_strip $pin_net] pin_sinks pin_removed
  incr removed $pin_removed
  set branch 0
  foreach iterm $pin_sinks {
    $iterm connect $pin_net
    incr repeaters [reset_tree_branch $pin_net $iterm [reset_tree_center $pin_buffer] \
      [reset_tree_center [$iterm getInst]] reset_tree_pin_[incr branch]]
  }
  lappend reset_tree_nets_made $pin_net
  lappend report "$reset_tree_pin to [llength $pin_sinks] loads"

  # kept from repair from here on
  foreach inst $reset_tree_cells_made {
    $inst setDoNotTouch 1
  }
  foreach net $reset_tree_nets_made {
    $net setDoNotTouch 1
  }
  lappend report "$repeaters repeaters"
  set dbu [$block getDbUnitsPerMicron]
  set summary "reset tree below [$mux getName]: [llength $sinks] sinks, $removed buffers removed, [join $report {, }], centre ([format %.1f [expr {double($cx) / $dbu}]], [format %.1f [expr {double($cy) / $dbu}]]) um"
  puts $summary
  return $summary
}
