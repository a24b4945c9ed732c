# che connectivity table of a database or a netlist, for the ECO's cone matching

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
set source $::env(DUMP_SOURCE)
if {[string match *.odb $source]} {
  read_db $source
} else {
  read_verilog $source
  link_design che
}

# One line a port or instance, names as the database holds them:
#   port NAME DIRECTION NET X Y
#   inst NAME MASTER X Y STATUS PIN DIRECTION NET ...
# Supply pins and cells without signal pins are left out.
set block [ord::get_db_block]
set table [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $table "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] $x $y"
}
# Spare cells are kept for a later change, so no cone is matched to them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set line ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    append line " [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "o" : "i"}] [$net getName]"
  }
  if {$line eq ""} continue
  lassign [$inst getLocation] x y
  puts $table "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]$line"
}
close $table
