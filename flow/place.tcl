source flow/settings.tcl

load_stage $results_dir/3_stitch.odb
set block [ord::get_db_block]

# port buffers
# buffer_ports passes by the ports that case analysis holds constant in func mode (scan_mode, scan_en and the
# gated scan_out), though they switch in shift mode. Each of those gets its buffer here, at its pin, and is kept
# from later repairs, which would take out a buffer placed by hand.
buffer_ports -buffer_cell $buffer_cell
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set_dont_touch [insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] -buffer_name port_buffer]
  incr port_buffers
}
puts "ports buffered by hand: $port_buffers"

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
