# sl_resync: the specification's limits

kind = "block"
kit = "asap7"

# about 50,000 cells planned; this is the ceiling, twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
# the Gray pointer bound; no crossing or asynchronous input is given a longer one
max_delay_ns = 0.7

# clocks, each in its own mode
# 1.25 GHz from release 3.0 on (the modem's faster speed grade, same outline and pins); 0.941 ns (1.0625 GHz) up to
# release 2.0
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
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.2
fakeregfile_32x46 = 0.6

# throughput: one pass of four antennas, one sample per cycle
[[goal]]
figure = "bench_pass_cycles"
max = 8768

# outline: 54% starting utilization of the frozen RTL's cells and macros, core 1.3:1, with the pin ring
# (core 216.0 x 280.8 um, die 220.3 x 285.1 um = 62,818 um2); the bound leaves 0.3% for a change with a reason
[[goal]]
figure = "die_area_um2"
max = 63000

# power at the workload (func mode, typical corner), from release 2.0 on: a third below the 142.1 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 95
