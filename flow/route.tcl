source flow/settings.tcl

# The constraints are read once the tree is built, so clocks propagate and
# the port budgets count from the mean register arrival of this layout.
set ::clock_tree_built 1
load_stage $results_dir/5_cts.odb

set setup_margin 10
set hold_margin 10

proc report_routing_stage {name} {
  set report $::reports_dir/$name.txt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_latency -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
}

# timing repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# global route
# Without -allow_congestion any overflow that is left stops the stage.
global_route -congestion_report_file $reports_dir/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_groute_congestion.rpt
check_placement

estimate_parasitics -global_routing
write_db $results_dir/6_groute.odb
report_routing_stage 6_groute

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/7_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports_dir/7_route_antennas.rpt

save_stage 7_route

# Extraction drops the router's patches, so it comes after the database is
# written. A short stops it, and the report then keeps the global-route
# estimates while the short stands in the router's report.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
} else {
  write_spef $results_dir/7_route.spef
  read_spef $results_dir/7_route.spef
}
report_routing_stage 7_route
