# che, scan shift mode

set clk_period 40.0
set reg_clk_period 40.0
set test_value 1
# crossings and asynchronous resets: one functional clk period, as in
# functional mode
set max_delay_bound 8.0

# during shift every port gets 40% of its clock, as the test ports do in both modes
set car_input_max [expr {0.4 * $clk_period}]
set est_output_max [expr {0.4 * $clk_period}]
set reg_input_max [expr {0.4 * $reg_clk_period}]
set reg_output_max [expr {0.4 * $reg_clk_period}]

source [file join [file dirname [info script]] che_common.sdc]
