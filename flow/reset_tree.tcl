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
# Settings: reset_tree_source (the synchronizer's last stage, by instance name
# without synthesis's suffix), reset_tree_fanout, and reset_tree_cells (the
# buffer of each level, from the leaves up; the last one serves every level
# above). The synchronizer and its mux move to the sinks' centre.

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

proc reset_tree_build {} {
  global reset_tree_source reset_tree_fanout reset_tree_cells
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

  # the sinks behind the mux, through the buffers that synthesis left there
  set sinks {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]} {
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
  set removed [llength $buffers]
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
      lappend next [list [$buffer findITerm A] $gx $gy]
      incr index
    }
    lappend report "level $level: $index $cell"
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root
  }
  lappend report "root [$mux getName] drives [llength $items]"
  set dbu [$block getDbUnitsPerMicron]
  set summary "reset tree below [$mux getName]: [llength $sinks] sinks, $removed buffers removed, [join $report {, }], centre ([format %.1f [expr {double($cx) / $dbu}]], [format %.1f [expr {double($cy) / $dbu}]]) um"
  puts $summary
  return $summary
}
