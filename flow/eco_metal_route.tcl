source flow/settings.tcl
source flow/eco_wires.tcl

# A router that mends its own violations may rip up and move wires of nets next to the ones that it routes. In this
# session every net that the ECO leaves alone becomes a special net with its wires as special shapes, which the
# router only avoids. The session reads the patched DEF, so this holds only in its scratch copy, and the merge takes
# the routed nets alone.
set_thread_count $threads
read_physical_libraries
read_def $results_dir/9_eco_patch.def
set block [ord::get_db_block]

set changed [dict create]
set net_list [open $results_dir/9_eco_nets.txt]
foreach name [split [string trim [read $net_list]] \n] {
  dict set changed $name 1
}
close $net_list

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held, nets to route: [dict size $changed]"

set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
set_global_routing_layer_adjustment $eco_signal_layers $layer_adjustment
global_route -congestion_report_file $reports_dir/9_eco_congestion.rpt

lassign [split $eco_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/9_eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_def $results_dir/9_eco_routed.def
write_wires $results_dir/9_eco_wires.txt [lsort [dict keys $changed]]
