# che floorplan

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design che
read_sdc $func_sdc

# measured area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze, so the core keeps its rows and sites
# whatever the synthesized area of a later netlist.
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Metal1 to Metal5 tracks on the cells' own grid, which the kit's defaults miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros stand in three columns, one store each. The columns share their rows,
# so the channels below the macros line up into five west-to-east channels. The
# lowest channel also holds the coefficient table and is taller than the others.
set sram [[ord::get_db] findMaster $sram_cell]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set channel [expr {($core_height - $bottom_channel - $macros_per_column * $macro_height) / ($macros_per_column - 1)}]
set placed 0
foreach store $column_stores column $column_names {
  set names [lsort -dictionary [lmap inst $macros {
    set name [$inst getName]
    if {![string match "$store.*" $name]} continue
    set name
  }]]
  if {[llength $names] != $macros_per_column} {
    error "column $column: [llength $names] macros of $store, expected $macros_per_column"
  }
  set index [lsearch $column_names $column]
  set x [expr {$core_x0 + $input_strip_width + $index * ($macro_width + $column_gap)}]
  set x [expr {ceil($x / $site_width) * $site_width}]
  set bank 0
  foreach name $names {
    set inst [$block findInst $name]
    set y [expr {$core_y0 + floor(($bottom_channel + $bank * ($macro_height + $channel)) / $row_height) * $row_height}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "macro $name column $column bank $bank at [format %.2f $x] [format %.2f $y]"
    dict set column_x $column $x
    dict set macro_y $bank $y
    incr bank
    incr placed
  }
}
if {$placed != [llength $macros]} {
  error "placed $placed of [llength $macros] macros"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps beside the macros carry the stores' vertical wiring, so they are
# kept free of cells. Cells may still stand where a gap meets a channel.
for {set index 0} {$index < [llength $column_names] - 1} {incr index} {
  set west [dict get $column_x [lindex $column_names $index]]
  set east [dict get $column_x [lindex $column_names [expr {$index + 1}]]]
  set x0 [expr {round(($west + $macro_width + $macro_halo) * $dbu)}]
  set x1 [expr {round(($east - $macro_halo) * $dbu)}]
  dict for {bank y} $macro_y {
    set y0 [expr {round($y * $dbu)}]
    set y1 [expr {round(($y + $macro_height) * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

# pins: ports by name
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
proc ports_matching {ports pattern} {
  lsearch -all -inline -regexp $ports $pattern
}

# Scan chains 0 to 14 are stitched in strips of the core from west to east,
# and each strip's pins sit on the south edge below it.
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $clk_chain_count}]
  set x [expr {floor($x / $site_width) * $site_width}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - $scan_pin_offset}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + $scan_pin_offset}] 0] -force_to_die_boundary
}

# carriers on the west edge beside column P's middle channel
set middle [expr {$macros_per_column / 2}]
set channel_y0 [expr {[dict get $macro_y $middle] - $channel + $macro_halo}]
set channel_y1 [expr {[dict get $macro_y $middle] - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching $ports {^car_}] \
  -region [format "left:%.2f-%.2f" $channel_y0 $channel_y1]

# estimates on the east edge in data-flow order: transmitter 1 north, sum and
# sideband in the middle, transmitter 2 south, each group in bit order
set third [expr {$core_height / 3}]
foreach pattern {{^est_tx2_} {^est_(valid|index|symbol|re|im|weight)} {^est_tx1_}} part {0 1 2} {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [ports_matching $ports $pattern]] \
    -region [format "right:%.2f-%.2f" [expr {$core_y0 + $part * $third}] [expr {$core_y0 + ($part + 1) * $third}]]
}

# south edge: clock, reset and test controls in the middle, the register port and its scan chain to the east
lassign $clock_pin_x from to
set_io_pin_constraint -pin_names [ports_matching $ports {^(clk|rst_n|test_mode|scan_en)$}] \
  -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + $from * $core_width}] [expr {$core_x0 + $to * $core_width}]]
lassign $register_port_x from to
set_io_pin_constraint -pin_names [concat [ports_matching $ports {^reg_}] {scan_in[15] scan_out[15]}] \
  -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + $from * $core_width}] [expr {$core_x0 + $to * $core_width}]]

# A layout that must keep another layout's pins takes them from its table
# (pin_table, written by flow/pin_table.py): each signal pin gets that
# layout's shape, layer and placement status, in place of the placer's.
if {[info exists pin_table]} {
  set tech [ord::get_db_tech]
  set placed 0
  set handle [open $pin_table]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 7} {
      error "$pin_table: cannot read '$line'"
    }
    lassign $line name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "$pin_table: no port $name or no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # DEF's FIXED is the database's FIRM
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr placed
  }
  close $handle
  set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
  if {$placed != $signal_ports} {
    error "$pin_table places $placed pins, the design has $signal_ports signal ports"
  }
  puts "pins from $pin_table: $placed"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# record
set die_area [expr {$die_width * $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set east_region [expr {$core_x1 - [dict get $column_x [lindex $column_names end]] - $macro_width}]
set report [open $build/floorplan.rpt w]
foreach line [list \
  "synthesized cells $cell_count" \
  "synthesized cell area um2 [format %.1f $cell_area]" \
  "macro area um2 [format %.1f $macro_area]" \
  "core um [format %.2f $core_width] x [format %.2f $core_height]" \
  "die um [format %.2f $die_width] x [format %.2f $die_height]" \
  "die area um2 [format %.0f $die_area]" \
  "utilization pct [format %.2f $utilization]" \
  "bottom channel um [format %.2f $bottom_channel]" \
  "channel um [format %.2f $channel]" \
  "east region um [format %.2f $east_region]"] {
  puts $report $line
  puts $line
}
close $report
if {$die_area > $die_area_max} {
  error "die area [format %.0f $die_area] um2 is over the outline of [format %.0f $die_area_max] um2"
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
