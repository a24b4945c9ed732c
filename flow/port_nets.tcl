# che pin net of every signal and clock port on the routed design

source [file join [file dirname [info script]] settings.tcl]

set source $::env(PORT_NETS_SOURCE)
set table $::env(PORT_NETS_TABLE)
file mkdir [file dirname $table]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $source/final.odb
read_spef $source/final_slow.spef

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set corner [sta::cmd_corner]

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  set net_name [$net getName]

  # A port that nothing reads, such as car_impulse in revision A, has no wire.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / $units}]
  } elseif {![llength [$net getITerms]]} {
    set length 0.0
  } else {
    error "the net $net_name of port $port has no routed wire"
  }

  set timing_nets [get_nets -quiet $net_name]
  if {[llength $timing_nets] != 1} {
    error "the timer finds [llength $timing_nets] nets named $net_name"
  }
  set capacitance [expr {[[lindex $timing_nets 0] capacitance $corner max] * 1e15}]

  # Manhattan distance from each cell's centre to the nearest pin shape
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $pin_boxes]} {
    error "port $port has no pin shape"
  }
  set cells {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    set distance inf
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {min($distance, ($dx + $dy) / $units)}]
    }
    lappend cells [list $master $distance]
    if {$master ne $diode_cell} {
      incr others
    }
  }
  set listed {}
  foreach cell [lsort -real -index 1 $cells] {
    lappend listed [format %s:%.1f {*}$cell]
  }
  if {![llength $listed]} {
    set listed -
  }

  set direction [string tolower [$bterm getIoType]]
  lappend lines [list $port $direction $net_name [format %.1f $length] [format %.2f $capacitance] $others [join $listed ,]]
}
if {![llength $lines]} {
  error "no signal port in $source/final.odb"
}

set channel [open $table w]
puts $channel "# che pin nets of $source/final.odb with $source/final_slow.spef: length_um is the routed wire,\
  capacitance_ff the wire of the slow corner's parasitics plus the cell pins on the net as the timer loads the net's\
  driver (no load outside the block), cells the count other than $diode_cell, and cell_distances each cell's master\
  with the Manhattan distance in um from its centre to the pin shape"
puts $channel [format "%-18s %-9s %-18s %10s %14s %5s %s" port direction net length_um capacitance_ff cells cell_distances]
foreach line [lsort -dictionary -index 0 $lines] {
  puts $channel [format "%-18s %-9s %-18s %10s %14s %5s %s" {*}$line]
}
close $channel
puts "wrote $table, [llength $lines] ports"
