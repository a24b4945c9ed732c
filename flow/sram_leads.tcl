# che SRAM clock leads by bank: for each SRAM its clock arrival against the
# registers' mean, the worst setup into its inputs (address, enables, mask and
# data, which the arbiter's grant drives), the worst setup from its read data,
# and the worst hold at its inputs at the fast corner, on the final design's
# extracted parasitics. A lead taken later is half the difference of the two
# setup slacks added to the present one: read data gains what the inputs lose.

source [file join [file dirname [info script]] settings.tcl]

set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $build/views/${sram_cell}_fast_1p32V_m55C.lib]

foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
# the port budgets count from the routed clock arrival
read_sdc $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source [file join [file dirname [info script]] clock_report.tcl]

set register_mean [dict get [clock_arrivals clk] slow registers mean]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $srams] != 15} {
  error "found [llength $srams] SRAMs, expected 15"
}
set table [open $build/reports/final_sram_leads.txt w]
puts $table "SRAM clock leads on extracted parasitics: lead = registers' mean clock arrival ([format %.3f $register_mean] ns, slow) - SRAM clock arrival"
puts $table [format "%-34s %7s %9s %9s %9s %9s" sram lead in_setup out_setup in_hold balanced]
foreach name $srams {
  set clock [get_pins $name/A_CLK]
  set arrival [get_property $clock arrival_max_rise]
  set lead [expr {$register_mean - $arrival}]
  set inputs [get_pins $name/A_* -filter "direction == input && name != A_CLK"]
  set in_setup [worst -path_delay max -corner slow -to $inputs]
  set out_setup [worst -path_delay max -corner slow -from [get_cells $name]]
  set in_hold [worst -path_delay min -corner fast -to $inputs]
  foreach value [list $in_setup $out_setup $in_hold] {
    if {$value eq ""} {
      error "$name: a group of its paths has no path"
    }
  }
  set balanced [expr {$lead + ($in_setup - $out_setup) / 2.0}]
  puts $table [format "%-34s %7.3f %9.3f %9.3f %9.3f %9.3f" $name $lead $in_setup $out_setup $in_hold $balanced]
}
close $table
puts [read [set handle [open $build/reports/final_sram_leads.txt]]][close $handle]
