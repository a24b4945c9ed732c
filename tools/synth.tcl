# che synthesis, run as gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner, the cells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Latches, three-state drivers and bus keepers have no place in this design.
# Scan flops come in at the scan swap, and clock gates and delay cells only
# by instance or by hold repair.
set_dont_use {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlygate4sd*
}

# Every register stays under its RTL name and holds the RTL's value, never its
# complement, so that the equivalence check and the sign-off RTL check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each constant output gets a tie cell of its own, so the scan outputs can be rewired one by one
set_tie_cells -per_port

read_rtl -top che {*}$rtl_files
# the functional constraints: a grade's own file, or those of revisions A, B and C
set func_sdc constraints/che_func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc $::env(FUNC_SDC)
}
read_sdc -read_dir /opt/signoff $func_sdc

# The inner stages change nothing in the netlist. They guide the equivalence check.
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
