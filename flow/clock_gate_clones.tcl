# Clones of clock gates beside their registers, sourced by place.tcl when a
# grade's settings name the gates (clock_gate_clones).
#
# A coefficient row's registers lie along the bottom channel, up to 1.5 mm
# apart, behind one clock gate. The gated clock then runs in a long trunk of
# its own, which reaches the row later than the tree reaches other registers.
# Here each such gate's registers are split in halves by place, the longer
# side first, until a group spans no more than clock_gate_clone_span um in x
# plus y or holds no more than clock_gate_clone_group registers; the first
# group keeps the gate, and each other group gets a clone of it at its centre.
# Every clone takes the gate's clock, enable and test enable, so the enable
# travels to the group and the tree reaches each group's gate as one sink.
# A clone joins its gate's fence.

proc clone_center {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# split clock pins into groups of small extent, in halves by place
proc clone_split {iterms span group} {
  lassign [clone_center $iterms] x y width height
  if {$width + $height <= $span || [llength $iterms] <= $group} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set key [expr {$axis == 0 ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    lappend keyed [list $key $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [clone_split [lrange $sorted 0 [expr {$half - 1}]] $span $group] \
    [clone_split [lrange $sorted $half end] $span $group]
}

proc clone_clock_gates {} {
  global clock_gate_clones clock_gate_clone_span clock_gate_clone_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($clock_gate_clone_span * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $clock_gate_clones {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  if {![llength $gates]} {
    error "clock gate clones: no gate matches $clock_gate_clones"
  }
  set lines {}
  set added 0
  foreach gate $gates {
    set master [$gate getMaster]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set groups [clone_split $sinks $span $clock_gate_clone_group]
    # the gate itself serves the first group, at that group's centre
    lassign [clone_center [lindex $groups 0]] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      # a clone stays in its gate's fence, which sort_fences leaves to gates
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $clone
      }
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [clone_center $group] x y
      $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      incr added
    }
    lappend lines "[$gate getName]: [llength $sinks] registers in [llength $groups] groups"
  }
  set summary "clock gate clones: $added added to [llength $gates] gates, groups within [format %.0f $clock_gate_clone_span] um or [expr {$clock_gate_clone_group}] registers"
  puts $summary
  foreach line $lines {
    puts "  $line"
  }
  return $summary
}
