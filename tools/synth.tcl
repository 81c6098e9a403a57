proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_DIR]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# slow corner, LVT first
# The first library sets the units (ps). The macros come last.
foreach library [setting CELL_LIBS] {
  read_liberty $library
}
foreach library [setting MACRO_LIBS] {
  read_liberty $library
}

# barred cells
# Every flop must have an SDFH twin for the scan swap, and all flops are LVT
# for the shorter clock-to-output. DFFASRHQNx1 stays free because the reset
# synchronizers need its asynchronous clear.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQN* DFFLQx4_* SDF* DHL* DLL*
  DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
  DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL
}

# wires from the kit's layers
foreach lef [setting LEF_FILES] {
  read_lef $lef
}

read_rtl -top $top {*}[setting RTL_FILES]

# registers stay as written, so the netlist can be compared register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}

# the constraints source the port budget procedures of the sign-off command
read_sdc -read_dir [setting SDC_READ_DIR] [setting SDC_FILE]

# Port budgets count from the mean clock arrival at the port registers, so
# the clocks are ideal here. Otherwise every output would lose the estimated
# depth of the tree.
set_clock_latency 0 [all_clocks]

# Synthesis keeps no margin of its own, so its late derates are 5% above the
# layout's, leaving room for wires and placement.
set_timing_derate -late 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fake*]

# wrapper cells
# an always-enabled clock gate would be removed without dont_touch
set wrapper_cells [get_cells -hierarchical -quiet {*u_icg *u_mux *u_sel_inv}]
if {[llength $wrapper_cells] == 0} {
  error "synth.tcl: no clock gate or clock mux cells found"
}
set_dont_touch $wrapper_cells

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/checks.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
