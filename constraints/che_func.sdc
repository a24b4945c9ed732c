# che, functional mode

set clk_period 8.0
set reg_clk_period 20.0
set test_value 0
# crossings and asynchronous resets: one functional clk period
set max_delay_bound 8.0

set car_input_max 3.2
set est_output_max 3.6
set reg_input_max 10.0
set reg_output_max 10.0

source [file join [file dirname [info script]] che_common.sdc]
