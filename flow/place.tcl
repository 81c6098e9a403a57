source flow/settings.tcl

load_stage $results_dir/3_stitch.odb

estimate_parasitics -placement
repair_design
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
puts "cells joining placement groups: [join_regions]"
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place
write_verilog $results_dir/4_place.v
report_stage 4_place

foreach net {VDD VSS} {
  check_power_grid -net $net
}

global_route -allow_congestion -congestion_report_file $reports_dir/4_place_congestion.rpt
