# times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

set scan_period 10000

# shift mode selects SCAN_CLK at every clock mux
set_case_analysis 1 [get_ports scan_mode]
# shift mode puts every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# resets are held off while the chains shift
set_case_analysis 1 [get_ports {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# SCAN_CLK reaches every domain through the clock muxes
create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 10 [get_clocks SCAN_CLK]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx*_data* fft_out_ready dmrs_in_data* dmrs_in_valid pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready scan_in*}]
set_load 10 [all_outputs]

# every port against SCAN_CLK
set scan_outside [at_mean_arrival SCAN_CLK]
set data_inputs [get_ports {rx*_data* fft_out_ready dmrs_in_data* dmrs_in_valid pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready scan_in*}]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
