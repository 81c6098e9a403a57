source flow/settings.tcl

set ::clock_tree_built 1
load_stage [env_or FINAL_START $results_dir/7_eco.odb]
read_shift_mode

# fill
# Plain fillers only: decap cells placed next to routed wires can break M1 spacing.
# Each threshold voltage needs its own, to continue the implant of its neighbours.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect

# checks
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $reports_dir/8_final_antennas.rpt

save_stage 8_final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results_dir/8_final.v

drt::check_drc -output_file $reports_dir/8_final_drc.rpt
set drc_report [open $reports_dir/8_final_drc.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "router rule check: $markers markers"

# timing on extracted wires
# A short stops extraction, and the report then goes by the global routes.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $results_dir/8_final.spef
  read_spef $results_dir/8_final.spef
}
set report $reports_dir/8_final.txt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -scenes shift_fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 1 >> $report
