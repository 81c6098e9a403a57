source flow/settings.tcl
source $::env(PNR_HOOKS)/cts.tcl

# The constraints are read once the tree is built, so clocks propagate and
# the port budgets count from the mean register arrival of this layout.
set ::clock_tree_built 1
load_stage $results_dir/5_cts.odb
read_shift_mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The estimator's multiply-accumulate paths came out 12 ps under their F1 slack with a margin of 10 ps, from the
# repairs' spread alone. Setup is repaired 25 ps past zero so that the extracted layout keeps its F1 figure.
set setup_margin 25
set hold_margin 10

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [instance_centre [$::block findInst [file dirname $pin]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The port buffer, with the buffers and inverter pairs that repairs put between it and the loads taken out. An
# inverter goes only where it feeds inverters alone or undoes an earlier one, so each mux's select inverter stays.
proc port_root {port} {
  set root [[lindex [[[$::block findBTerm $port] getNet] getITerms] 0] getInst]
  set root_net [[$root findITerm Y] getNet]
  set removed {}
  set loads {}
  set nets [list [list $root_net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [expr {[regexp {^(BUF|INV)} $master] ? [[$inst findITerm Y] getNet] : "NULL"}]
      set through [string match BUF* $master]
      if {[string match INV* $master]} {
        set through 1
        foreach load [$output getITerms] {
          if {!$inverted && [$load isInputSignal] && ![string match INV* [[[$load getInst] getMaster] getName]]} {
            set through 0
          }
        }
      }
      if {$through} {
        lappend removed $inst
        lappend nets [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        error "$port reaches [$inst getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "$port: [llength $removed] buffers and inverters taken out"
  return $root
}

# load pins of a net, in groups of those within 10 um of each other
proc load_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [instance_centre $inst] x y
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set index 0
    foreach group $groups {
      lassign $group group_x group_y pins
      if {abs($x - $group_x) + abs($y - $group_y) < 10} {
        lset groups $index 2 [concat $pins [list $pin]]
        break
      }
      incr index
    }
    if {$index == [llength $groups]} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

# buffers from the loads back toward the point x y, at most step um apart; the last one stands nearest the point
proc buffer_chain {pins x y cell step name} {
  lassign [pins_centre $pins] load_x load_y
  set count [expr {max(1, int(ceil((abs($x - $load_x) + abs($y - $load_y)) / $step)))}]
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {double($i) / $count}]
    set location [list [expr {$load_x + ($x - $load_x) * $share}] [expr {$load_y + ($y - $load_y) * $share}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name $name -net_name $name]
    set pins [list [get_name $buffer]/A]
    lappend chain [$::block findInst [get_name $buffer]]
  }
  return $chain
}

# Groups are taken nearest first, and each chain starts from the nearest buffer already in the tree, so
# groups along one edge share its buffers.
proc buffer_tree {root cell step name} {
  lassign [instance_centre $root] root_x root_y
  set order {}
  foreach group [load_groups [[$root findITerm Y] getNet]] {
    lassign [pins_centre $group] x y
    lappend order [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $group]
  }
  set nodes [list $root]
  foreach entry [lsort -real -index 0 $order] {
    set group [lindex $entry 1]
    lassign [pins_centre $group] x y
    set nearest $root
    set nearest_distance [lindex $entry 0]
    foreach node $nodes {
      lassign [instance_centre $node] node_x node_y
      if {abs($x - $node_x) + abs($y - $node_y) < $nearest_distance} {
        set nearest $node
        set nearest_distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
      }
    }
    lassign [instance_centre $nearest] node_x node_y
    set chain [buffer_chain $group $node_x $node_y $cell $step $name]
    if {$nearest ne $root} {
      set input [[lindex $chain end] findITerm A]
      $input disconnect
      $input connect [[$nearest findITerm Y] getNet]
    }
    lappend nodes {*}$chain
  }
  foreach node [lrange $nodes 1 end] {
    set_dont_touch [$node getName]
  }
  return $nodes
}

# scan select
# The tree moved the clock muxes beside their clock pins after placement had buffered scan_mode, which left the
# core mux 210 um from the last buffer, at 325 ps of slew. Case analysis holds scan_mode in both modes, so repairs
# neither see nor mend that net: its buffers are laid out anew, in chains of at most 60 um toward each group of loads.
set scan_mode_tree [buffer_tree [port_root scan_mode] $buffer_cell 60 scan_select]
puts "scan_mode buffers: [expr {[llength $scan_mode_tree] - 1}]"

# scan clock
# Placement buffered scan_clk as an untimed net, and the moved core mux then took scan_clk 300 ps after the lane
# muxes. The net is laid out anew like scan_mode, with clock buffers, and kept to the trunk layers. On the lower
# ones the estimate put the core mux 55 ps later than routing did, which left the lanes late after balancing.
set scan_clock_tree [buffer_tree [port_root scan_clk] BUFx12f_ASAP7_75t_L 60 scan_clock]
puts "scan_clk buffers: [expr {[llength $scan_clock_tree] - 1}]"
foreach inst $scan_clock_tree {
  hold_net_layers [[[$inst findITerm Y] getNet] getName] $trunk_layers
}
estimate_parasitics -placement

# lane scan clocks balanced against the core
foreach lane {0 1 2 3} {
  balance_scan_clock $lane {estimate_parasitics -placement}
}

# port delays in shift mode count from the new mean arrival
read_sdc -mode shift $shift_sdc_file

proc report_routing_stage {name} {
  set report $::reports_dir/$name.txt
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
  report_clock_skew -digits 1 >> $report
}

# timing repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
puts "cells joining placement groups: [join_regions]"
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
repair_hold $hold_margin
puts "cells joining placement groups: [join_regions]"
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
route_around_markers $reports_dir/7_route_drc.rpt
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
