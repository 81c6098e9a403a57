source flow/settings.tcl
source flow/eco_wires.tcl

# net entries of a DEF's NETS section by name, backslashes taken out
proc def_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "$file has no NETS section"
  }
  set header_end [string first "\n" $text [expr {$start + 1}]]
  set entries [dict create]
  foreach entry [regexp -all -inline {\n    - [^;]*;} [string range $text $header_end $end]] {
    regexp {^\n    - (\S+)} $entry -> name
    dict set entries [string map {\\ {}} $name] [string range $entry 1 end]
  }
  return [list [string range $text 0 $header_end] $entries [string range $text $end end]]
}

set base_dir [env_or ECO_BASE $results_dir]
set net_list [open $results_dir/9_eco_nets.txt]
set changed [split [string trim [read $net_list]] \n]
close $net_list

# The changed database keeps every cell, property and mark of the released one: the patched database gets the
# wires of the changed nets from the routing session.
set ::clock_tree_built 1
set_thread_count $threads
read_libraries
read_db $results_dir/9_eco_patch.odb
set laid [lay_wires $results_dir/9_eco_wires.txt]
foreach name $changed {
  if {$name ni $laid} {
    error "the routing session gave no wire for net $name"
  }
}
save_stage 9_eco_metal

# the changed nets as the router left them
lassign [def_nets $results_dir/9_eco_routed.def] - routed_nets -
lassign [def_nets $results_dir/9_eco_metal.def] - laid_nets -
foreach name $changed {
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [dict get $laid_nets $name]} {
    error "net $name differs from the router's DEF"
  }
}

# only the changed nets may differ from the start, and every cell stands where it stood
lassign [def_nets $base_dir/8_final.def] - start_nets -
lassign [def_nets $results_dir/9_eco_metal.def] - final_nets -
set rerouted {}
dict for {name entry} $final_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $entry} {
    lappend rerouted $name
  }
}
set others {}
foreach name $rerouted {
  if {$name ni $changed} {
    lappend others $name
  }
}
if {[llength $others] > 0} {
  error "nets outside the change differ from the start: [lrange $others 0 9]"
}

proc component_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  return [string range $text $start $end]
}
if {[component_lines $base_dir/8_final.def] ne [component_lines $results_dir/9_eco_metal.def]} {
  error "components differ from the start"
}

check_placement -verbose
drt::check_drc -output_file $reports_dir/9_eco_metal_drc.rpt
set drc_report [open $reports_dir/9_eco_metal_drc.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
check_antennas -report_file $reports_dir/9_eco_metal_antennas.rpt

# timing on extracted wires
read_sdc $sdc_file
set_parasitics
read_shift_mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_eco_metal.spef
read_spef $results_dir/9_eco_metal.spef

set report $reports_dir/9_eco_metal.txt
set channel [open $report w]
puts $channel "nets rerouted [llength $rerouted]: [lsort $rerouted]"
puts $channel "router rule check: $markers markers"
close $channel
report_design_area >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach name $changed {
  if {[string match eco_* $name]} {
    report_checks -corner slow -path_delay max -through [get_nets $name] -fields {slew cap} -digits 1 >> $report
    report_checks -corner fast -path_delay min -through [get_nets $name] -digits 1 >> $report
  }
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -scenes shift_fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "nets rerouted: [llength $rerouted], router rule check: $markers markers"
