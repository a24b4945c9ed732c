# kassel-che, the specification's limits for the 133 MHz grade of the block che (che_133):
# revision C's function, laid out again with a 7.5 ns main clock, pin for pin
# with release 1.2

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned size of about 100,000 instances
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# clk to reg_clk crossings and asynchronous resets are bounded by one clk period
max_delay_ns = 7.5

# main clock, 133 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.24]

# register-port clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# carriers from the FFT, adjacent
[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# estimates to the equalizer, across a channel
[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# the equalizer's inputs and the channel wire, in both modes
[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
load_ff = 30

# register port, against reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock pins, from the chip's clock distribution
[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# every other port, and every port during scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput, two carriers per cycle (13,825 carriers in 6,913 cycles)
[[goal]]
figure = "bench_carriers_per_cycle"
min = 1.999

# fixed latency from the carrier that completes a window to the estimate leaving the block
[[goal]]
figure = "bench_latency_cycles"
max = 16

# the outline of release 1.2, kept so that the grade is a drop-in:
# 3,695.52 x 1,863.54 um, a 2:1 rectangle within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6887000
