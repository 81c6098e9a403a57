# sl_resync_b8: the specification's limits for the derivative with the store in eight 256x256 macros

kind = "block"
kit = "asap7"

# about 64,000 cells planned, as release 3.0; this is the ceiling, twice that
cells = 128000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
# the Gray pointer bound; no crossing or asynchronous input is given a longer one
max_delay_ns = 0.7

# clocks, each in its own mode
# 1.25 GHz, the speed grade of release 3.0
[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["RXCLK*"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# clock ports
[[timing.port]]
name = ["core_clk", "rx*_clk", "scan_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# west, PHY lanes, timed from the RXCLKn edge at the pin
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.15, 3.7]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

# east, FFT
[[timing.port]]
name = ["fft_*", "dmrs_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# north, L1 controller
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# south, RF gain codes
[[timing.port]]
name = ["agc_*"]
modes = ["func"]
output_ns = [0.0, 0.52]
load_ff = 10

# every other port in func mode: resets and test pins
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift: every port against SCAN_CLK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macro power estimates for IR drop
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeregfile_128x64 = 1.2
fakeregfile_32x46 = 0.6

# throughput: one pass of four antennas, one sample per cycle
[[goal]]
figure = "bench_pass_cycles"
max = 8768

# outline: area recovery for the second modem's top level, a 1.3:1 rectangle with its long edges west and east
# (release 4.0: release 3.0's die of 62,818 um2)
[[goal]]
figure = "die_area_um2"
max = 56000

# power at the workload (func mode, typical corner), release 3.0's goal
[[goal]]
figure = "power_mw"
max = 95
