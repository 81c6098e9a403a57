# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# 800 ps (the 1.25 GHz grade) from release 3.0 on; a run that sets CORE_PERIOD_PS times the block at another period,
# such as 941 ps for the 1.0625 GHz modem
set core_period 800
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
}
set lane_period 8138
set max_crossing 700

# func mode selects the lane and core clocks at every clock mux
set_case_analysis 0 [get_ports scan_mode]
# func mode keeps the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# CORE_CLK
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 10 [get_clocks CORE_CLK]

# RXCLK0 to RXCLK3
foreach lane {0 1 2 3} {
  create_clock -name RXCLK$lane -period $lane_period [get_ports rx${lane}_clk]
  set_clock_uncertainty -setup 200 [get_clocks RXCLK$lane]
  set_clock_uncertainty -hold 10 [get_clocks RXCLK$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx0_clk rx1_clk rx2_clk rx3_clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n rx*_rst_n rx*_data* fft_out_ready dmrs_in_data* dmrs_in_valid pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready scan_mode scan_en scan_in*}]
set_load 10 [all_outputs]

# west: PHY lanes, timed from the RXCLKn edge at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock RXCLK$lane -max 3700 [get_ports rx${lane}_data*]
  set_input_delay -clock RXCLK$lane -min 150 [get_ports rx${lane}_data*]
}

# east: FFT, from the mean clock arrival at the port registers
set core_outside [at_mean_arrival CORE_CLK]
set_input_delay {*}$core_outside -max 330 [get_ports {fft_out_ready dmrs_in_data* dmrs_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {fft_out_ready dmrs_in_data* dmrs_in_valid}]
set_output_delay {*}$core_outside -max 330 [get_ports {fft_out_data* fft_out_valid dmrs_in_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {fft_out_data* fft_out_valid dmrs_in_ready}]

# north: L1 controller packets
set_input_delay {*}$core_outside -max 470 [get_ports {pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready}]
set_output_delay {*}$core_outside -max 470 [get_ports {pkt_in_ready pkt_out_data* pkt_out_valid pkt_out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {pkt_in_ready pkt_out_data* pkt_out_valid pkt_out_last}]

# south: RF gain codes
set_output_delay {*}$core_outside -max 520 [get_ports {agc_gain* agc_strobe}]
set_output_delay {*}$core_outside -min 0 [get_ports {agc_gain* agc_strobe}]

# scan inputs
# In func mode a chain's input reaches only the scan input of its first flop, which scan_en keeps unselected, so it is
# bounded like an asynchronous input.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# crossings
# Each crossing lands on the first stage of a synchronizer, so only its delay is bounded and its hold is not timed.
# The bound is the Gray pointer budget, applied to every crossing and asynchronous input alike.
set core_sync_inputs [get_pins -of_objects [get_cells {u_deskew.u_rd*.u_*_sync.stage1_q*}] -filter "direction == input && name == D"]
foreach lane {0 1 2 3} {
  set lane_sync_inputs [get_pins -of_objects [get_cells "u_lane${lane}.u_*_sync.stage1_q*"] -filter "direction == input && name == D"]

  # lane to core: write pointer, link status, write-side reset
  set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks RXCLK$lane] -to $core_sync_inputs
  set_false_path -hold -from [get_clocks RXCLK$lane] -to $core_sync_inputs

  # core to lane: read pointer and link request
  set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks CORE_CLK] -to $lane_sync_inputs
  set_false_path -hold -from [get_clocks CORE_CLK] -to $lane_sync_inputs

  # SYNC~ is a level that the transmitter synchronizes
  set_max_delay $max_crossing -ignore_clock_latency -to [get_ports rx${lane}_sync_n]
  set_false_path -hold -to [get_ports rx${lane}_sync_n]
}

# resets
# Raw resets only clear the first stage of a reset synchronizer, which takes them at any time.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {core_rst_n rx*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx*_rst_n}]
