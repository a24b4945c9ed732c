# che scan swap

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_db $build/floorplan.odb

# The swap runs on the database before the power grid is built. Each new
# flop takes the old one's name and nets. Its scan enable goes to scan_en, and
# its scan input to its own output, which holds the flop during shift until
# the chains are stitched after the first global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {$cell ni $flop_cells} {
    # a clocked cell other than a clock gate would escape the chains
    if {[$master findMTerm CLK] ne "NULL" && ![string match *gcp_* $cell]} {
      error "[$inst getName] is a $cell, which the scan swap does not know"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  foreach pin {D CLK RESET_B} {
    if {![dict exists $nets $pin]} {
      error "$name has no net on $pin"
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan swap: $swapped flops are now $scan_cell"

write_db $build/scan.odb
