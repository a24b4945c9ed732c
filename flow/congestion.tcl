# che congestion map of a global route: after placement, or after the tree (CONGESTION_STAGE)

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(CONGESTION_STAGE)
set stages [dict create place {placed.odb place_congestion.rpt congestion.png} route {route_global.odb route_congestion.rpt route_congestion.png}]
if {![dict exists $stages $stage]} {
  error "CONGESTION_STAGE is '$stage', not one of [dict keys $stages]"
}
lassign [dict get $stages $stage] database report_name picture

foreach lef $lef_files {
  read_lef $lef
}
read_db $build/$database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {int(ceil(double([$die xMax]) / $dbu / $map_resolution))}]
set height [expr {int(ceil(double([$die yMax]) / $dbu / $map_resolution))}]
set pixels [lrepeat [expr {$width * $height}] 0]

# pixel range of a box in microns
proc pixel_range {x0 y0 x1 y1} {
  global width height map_resolution
  list [expr {max(0, int($x0 / $map_resolution))}] [expr {max(0, int($y0 / $map_resolution))}] \
    [expr {min($width - 1, int($x1 / $map_resolution))}] [expr {min($height - 1, int($y1 / $map_resolution))}]
}

proc fill_box {x0 y0 x1 y1 color} {
  global pixels width
  lassign [pixel_range $x0 $y0 $x1 $y1] px0 py0 px1 py1
  for {set y $py0} {$y <= $py1} {incr y} {
    for {set x $px0} {$x <= $px1} {incr x} {
      lset pixels [expr {$y * $width + $x}] $color
    }
  }
}

proc outline_box {x0 y0 x1 y1 color} {
  global pixels width
  lassign [pixel_range $x0 $y0 $x1 $y1] px0 py0 px1 py1
  for {set x $px0} {$x <= $px1} {incr x} {
    lset pixels [expr {$py0 * $width + $x}] $color
    lset pixels [expr {$py1 * $width + $x}] $color
  }
  for {set y $py0} {$y <= $py1} {incr y} {
    lset pixels [expr {$y * $width + $px0}] $color
    lset pixels [expr {$y * $width + $px1}] $color
  }
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

# macros in grey
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  fill_box [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] 0x404040
}

# Each gcell over capacity is red for horizontal and blue for vertical wires,
# from dim at capacity to full at twice the capacity.
set report [open $build/reports/$report_name]
set direction ""
set ratio 1.0
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (\w+) congestion} $line -> direction]} {
    continue
  }
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 2.0}]
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set level [expr {int(96 + 159 * min(1.0, $ratio - 1.0))}]
  lassign [pixel_range $x0 $y0 $x1 $y1] px0 py0 px1 py1
  for {set y $py0} {$y <= $py1} {incr y} {
    for {set x $px0} {$x <= $px1} {incr x} {
      set index [expr {$y * $width + $x}]
      set color [lindex $pixels $index]
      if {$color == 0x404040} {
        set color 0
      }
      if {$direction eq "Horizontal"} {
        set color [expr {($color & 0x00ffff) | ($level << 16)}]
      } else {
        set color [expr {($color & 0xffff00) | $level}]
      }
      lset pixels $index $color
    }
  }
}
close $report

# fences in yellow
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    outline_box [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu - $map_resolution}] [expr {double([$box yMax]) / $dbu - $map_resolution}] 0xc0c000
  }
}

# PNG rows run from the top down
set rows ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set bytes {}
  foreach color [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
    lappend bytes [expr {($color >> 16) & 255}] [expr {($color >> 8) & 255}] [expr {$color & 255}]
  }
  append rows [binary format c 0][binary format c* $bytes]
}
set image [open $build/$picture wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
puts -nonewline $image [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $image [png_chunk IDAT [zlib compress $rows 6]]
puts -nonewline $image [png_chunk IEND ""]
close $image
puts "congestion map $width x $height pixels of $map_resolution um"
