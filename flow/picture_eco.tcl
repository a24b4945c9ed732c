# che revision C: pictures of the routed layout with the nets whose pins the
# ECO changed, the whole block and the channel that holds the change

source [file join [file dirname [info script]] settings.tcl]

set eco_build [file normalize $::env(ECO_BUILD_DIR)]
foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_build/final.def

# the changed nets as the ECO's table lists them, and the new ones
set names {}
set handle [open $eco_build/reports/eco_c_nets.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^new nets: (.*)$} $line -> new]} {
    lappend names {*}$new
  } elseif {[regexp {^(\S+)\s+\d+\s+\d+\s} $line -> name] && ![string match spare_*_tied* $name]} {
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  error "no changed nets in $eco_build/reports/eco_c_nets.txt"
}
set block [ord::get_db_block]
set highlighted 0
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name is not in the layout"
  }
  incr highlighted
}
# Only the changed nets keep their wires here, in memory, so that the picture
# shows them over the cells; the layout itself is not written.
set keep [dict create]
foreach name $names {
  dict set keep [[$block findNet $name] getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets shown: $highlighted"

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false}]
save_image -width 1600 {*}$options $eco_build/final_changes.png
save_image -width 1600 -area {700 420 1400 640} {*}$options $eco_build/final_changes_zoom.png
