# che constraints shared by the functional and shift modes

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# test inputs hold the mode's value, 0 in functional mode and 1 during shift
set_case_analysis $test_value [get_ports scan_en]
# test_mode also takes the resets straight from their pins
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports est_*]
set_max_fanout 8 [current_design]

# The SRAM's Liberty gives the A_DOUT capacitance limit in farads under a pF
# unit, so it reads as zero. These pins are held to the 64 fF that its tables cover.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# carrier bus and estimates
set_input_delay {*}$clk_edge -max $car_input_max [get_ports car_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports car_*]
set_output_delay {*}$clk_edge -max $est_output_max [get_ports est_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports est_*]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clk_edge -max $reg_input_max $reg_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clk_edge -max $reg_output_max $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $reg_outputs

# scan chains 0 to 14 shift on clk and chain 15 on reg_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$reg_clk_edge -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_edge -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[15]}]

# test controls, against clk, which clocks every chain but one
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs

# clk and reg_clk are asynchronous. Every crossing runs flop to flop behind a
# handshake, so it is bounded by one functional clk period instead of being
# cut: max_delay_bound, which each mode's file sets.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound from reg_clk into clk
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation exists between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# nor from reg_clk into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The resets are asserted asynchronously and have no clock at the pin, so
# their paths to the synchronizers (and in test mode to every register) get
# the same bound as a crossing.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# their release is synchronized, so no hold check applies
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
