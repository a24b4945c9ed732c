# che routing layers and global-route capacity, shared by every stage that routes

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The gaps between the macro columns hold no cells, so Metal2 there is not
# needed for pin access and takes the adjustment of the other vertical layer.
# Everywhere else Metal2 keeps its own, as a region cut on top of the layer's.
# The gaps are the placement blockages of the floorplan.
set routing_block [ord::get_db_block]
set routing_dbu [$routing_block getDbUnitsPerMicron]
set cell_area_cut [expr {1.0 - (1.0 - [dict get $routing_adjustment Metal2]) / (1.0 - $gap_metal2_adjustment)}]
set_global_routing_layer_adjustment Metal2 $gap_metal2_adjustment

set gap_rows [dict create]
foreach blockage [$routing_block getBlockages] {
  set box [$blockage getBBox]
  dict lappend gap_rows [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set die [$routing_block getDieArea]
set cell_areas {}
set x_from [$die xMin]
foreach gap [lsort -integer -index 0 [dict keys $gap_rows]] {
  lassign $gap gap_x0 gap_x1
  lappend cell_areas [list $x_from [$die yMin] $gap_x0 [$die yMax]]
  set y_from [$die yMin]
  foreach row [lsort -integer -index 0 [dict get $gap_rows $gap]] {
    if {[lindex $row 0] > $y_from} {
      lappend cell_areas [list $gap_x0 $y_from $gap_x1 [lindex $row 0]]
    }
    set y_from [lindex $row 1]
  }
  if {$y_from < [$die yMax]} {
    lappend cell_areas [list $gap_x0 $y_from $gap_x1 [$die yMax]]
  }
  set x_from $gap_x1
}
lappend cell_areas [list $x_from [$die yMin] [$die xMax] [$die yMax]]
foreach area $cell_areas {
  set_global_routing_region_adjustment [lmap value $area {expr {double($value) / $routing_dbu}}] \
    -layer Metal2 -adjustment $cell_area_cut
}
puts "Metal2 adjustment [format %.3f $gap_metal2_adjustment] in the gaps, cut by [format %.3f $cell_area_cut] in [llength $cell_areas] areas of cells"
