source flow/settings.tcl

set ::clock_tree_built 1
load_stage $results_dir/7_route.odb
read_shift_mode
set block [ord::get_db_block]

# parasitics
# ECO_SPEF_DIR names a folder of sign-off parasitics, one file a corner
# (SS.spef, FF.spef). Without it the routed database is extracted here.
set spef_dir [env_or ECO_SPEF_DIR ""]
if {$spef_dir ne ""} {
  foreach corner $corners {
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $spef_dir/$corner_tag($corner).spef
    }
  }
} elseif {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no extraction, repairs go by global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $results_dir/7_eco_start.spef
  read_spef $results_dir/7_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min

proc net_terminals {} {
  set terminals [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

set terminals_before [net_terminals]
global_route -start_incremental

# scan clock balance on the extracted wires
# The delay cells in front of the lane muxes were counted on the placement estimate. Counted again here, they
# let the crossings meet hold in shift mode by the clock and not by delay on the data.
foreach lane {0 1 2 3} {
  balance_scan_clock $lane {}
}

# scan clock against release 1.1
# The top level balanced its scan flops to release 1.1's SCAN_CLK arrival at the block's registers, midway between the
# earliest and the latest. A new scan_clk chain one buffer shorter came 9 ps early at both corners. At SS the latest
# register in shift mode is a lane's and at FF the earliest, and the lane balance below ties the lanes to the core.
# Each trial (up to three chain buffers nearest the core mux made RVT, in small steps, and one delay cell in front of
# the mux's scan input or none) is timed with the lanes balanced to it, on the extracted wires, and the one that brings the arrival
# nearest to release 1.1's at the worse corner stays.
proc arrival_misses {} {
  return [lmap corner $::corners {
    expr {[register_arrival shift_$corner SCAN_CLK scan_clk] - [dict get $::arrival_reference $corner shift]}
  }]
}

proc arrival_miss {} {
  return [worst_skew [arrival_misses]]
}

set dbu [$block getDbUnitsPerMicron]
set core_mux [$block findInst u_core_clk_mux.u_mux]
set box [$core_mux getBBox]
set core_mux_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
proc lag_delay {cell} {
  return [insert_buffer -buffer_cell $cell -load_pins [get_pins u_core_clk_mux.u_mux/B1] \
    -location $::core_mux_location -buffer_name scan_lag_delay -net_name scan_lag_delay]
}
proc remove_lag_delay {delay} {
  set input [$::core_mux findITerm B1]
  set output_net [$input getNet]
  set cell [$::block findInst [get_name $delay]]
  $input disconnect
  $input connect [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}

# the scan_clk chain buffers from the core mux back toward the pin, nearest first
set lag_chain {}
set net [[$core_mux findITerm B1] getNet]
while {1} {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match scan_clock* [[$output getInst] getName]]} {
    break
  }
  set driver [$output getInst]
  lappend lag_chain $driver
  set net [[$driver findITerm A] getNet]
}

# a trial makes the chain buffers nearest the core mux RVT, a number of them, and may add a delay cell at the mux
proc apply_lag_trial {trial} {
  lassign $trial count cell
  foreach buffer [lrange $::lag_chain 0 [expr {$count - 1}]] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] _ASAP7_75t_R slower
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $slower]
    $buffer setDoNotTouch 1
  }
  return [expr {$cell eq "none" ? "" : [lag_delay $cell]}]
}
proc undo_lag_trial {trial handle} {
  lassign $trial count cell
  if {$handle ne ""} {
    remove_lag_delay $handle
  }
  foreach buffer [lrange $::lag_chain 0 [expr {$count - 1}]] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] _ASAP7_75t_L faster
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $faster]
    $buffer setDoNotTouch 1
  }
}

set trials {}
for {set count 0} {$count <= min(3, [llength $lag_chain])} {incr count} {
  foreach cell [concat none $scan_lag_cells] {
    lappend trials [list $count $cell]
  }
}
set best_trial {0 none}
set best_miss 1e9
foreach trial $trials {
  set handle [apply_lag_trial $trial]
  set miss [arrival_miss]
  set misses [arrival_misses]
  undo_lag_trial $trial $handle
  puts [format "scan clock, %d chain buffers RVT and %s at the mux: arrival %s ps from release 1.1's (slow, fast)" \
    {*}$trial \
    [join [lmap value $misses {format %+.1f $value}] " "]]
  if {$miss < $best_miss} {
    set best_trial $trial
    set best_miss $miss
  }
}
set handle [apply_lag_trial $best_trial]
if {$handle ne ""} {
  set_dont_touch $handle
}
foreach corner $corners {
  puts [format "register arrival %s: func %.1f shift %.1f ps, release 1.1 %.1f and %.1f ps" $corner \
    [register_arrival $corner CORE_CLK core_clk] [register_arrival shift_$corner SCAN_CLK scan_clk] \
    [dict get $arrival_reference $corner func] [dict get $arrival_reference $corner shift]]
}

# pocket port registers against the port mean
# The port budgets count from the mean clock arrival at the port registers, and the packet pocket holds about half of
# them. Its registers stay no earlier against that mean than in the release that the level replaces
# (pocket_arrival_reference, ps at each corner, on the extracted wires): while they are earlier, each clock net to them
# gets a buffer of its own in front of them (Architecture, section "Release 5.0: area recovery of sl_resync_b8", Clock).
if {[info exists pocket_arrival_reference]} {
  set all_port_pins {}
  set pocket_pins {}
  dict for {cell interfaces} [port_registers {pkt_in pkt_out fft_out dmrs_in agc}] {
    lappend all_port_pins $cell/CLK
    if {[lsearch -glob $interfaces pkt_*] >= 0} {
      lappend pocket_pins $cell/CLK
    }
  }
  proc pocket_offsets {} {
    return [lmap pocket [clock_arrivals [get_pins $::pocket_pins] CORE_CLK func] \
      all [clock_arrivals [get_pins $::all_port_pins] CORE_CLK func] {expr {$pocket - $all}}]
  }
  proc pocket_shortfall {} {
    set shortfall -1e9
    foreach corner $::corners offset [pocket_offsets] {
      set shortfall [expr {max($shortfall, [dict get $::pocket_arrival_reference $corner] - $offset)}]
    }
    return $shortfall
  }
  # The clock nets are taken one at a time, those whose registers have the most hold slack to spare first, since a
  # later clock takes hold slack from the paths into its registers (the scan path included), and the step stops as
  # soon as the pocket is no earlier than the reference at both corners.
  set by_net [dict create]
  foreach pin $pocket_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set order {}
  dict for {name pins} $by_net {
    set spare 1e9
    foreach pin $pins {
      set cell [file dirname $pin]
      foreach data [get_pins -quiet [list $cell/D $cell/SI]] {
        if {![catch {get_property $data slack_min} slack] && [string is double -strict $slack]} {
          set spare [expr {min($spare, $slack)}]
        }
      }
    }
    lappend order [list $name $spare]
  }
  set delayed 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    if {[pocket_shortfall] <= 0} {
      break
    }
    set pins [dict get $by_net [lindex $entry 0]]
    set net [$block findNet [lindex $entry 0]]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[$block findITerm $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    set_dont_touch [insert_buffer -buffer_cell $pocket_delay_cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name pocket_delay -net_name pocket_delay]
    $net setDoNotTouch $held
    incr delayed
  }
  puts "pocket port registers: $delayed of [dict size $by_net] clock nets delayed"
  # The port budgets count from the register nearest the mean arrival as the constraints are read, and that mean has
  # moved: both modes' constraints are read again, so that repairs time the ports as the final stage does.
  if {$delayed > 0} {
    read_sdc -mode func $sdc_file
    set_mode shift
    read_sdc -mode shift $shift_sdc_file
    set_mode func
  }
  puts [format "pocket port registers (%d of %d): %s ps from the port mean (slow, fast), reference %s" \
    [llength $pocket_pins] [llength $all_port_pins] [join [lmap value [pocket_offsets] {format %+.1f $value}] " "] \
    [join [lmap corner $corners {format %+.1f [dict get $pocket_arrival_reference $corner]}] " "]]
}

# repair
repair_design
repair_timing -setup -setup_margin 20
repair_hold 10

# pointer buses
# With the clocks balanced, on-chip variation on the two trees' unshared 300 ps still takes more than a pointer
# bit's flop and inverter give at the fast corner. A bus that misses hold in shift mode gets the same delay cell
# before every synchronizer input, so that its bits stay matched, up to six a bit. The scan clock's lag at the core mux
# above comes after the lanes' balance and can leave a lane's bus some 25 ps short, which three cells do not make up.
proc bus_hold_slack {pins} {
  set worst 1e9
  foreach scene {shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

foreach lane {0 1 2 3} {
  foreach sync [list u_deskew.u_rd$lane.u_wr_gray_sync u_lane$lane.u_rd_gray_sync] {
    set pins [get_pins -of_objects [get_cells $sync.stage1_q*] -filter "name == D"]
    set cells 0
    while {[bus_hold_slack $pins] < 10 && $cells < 6} {
      foreach pin $pins {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        $net setDoNotTouch 0
        set delay [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name pointer_delay \
          -net_name pointer_delay]
        $net setDoNotTouch 1
        set delay [$block findInst [get_name $delay]]
        $delay setDoNotTouch 1
        [[$delay findITerm Y] getNet] setDoNotTouch 1
      }
      incr cells
    }
    puts [format "%s: %d delay cells a bit, hold %.1f ps" $sync $cells [bus_hold_slack $pins]]
  }
}

# SYNC~ outputs
# In shift mode the lane registers arrive about 50 ps before the core's mean, which the port budgets count from, and
# the top level times SYNC~ without the block's clock reconvergence credit: its trial found 14 ps less than the
# block's own 11 ps. SYNC~ is a level that the PHY synchronizes, so each one takes delay cells before its port buffer
# until its hold slack in shift mode is 30 ps.
proc port_hold_slack {port} {
  set worst 1e9
  foreach scene {shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -to [get_ports $port] -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

foreach lane {0 1 2 3} {
  set port rx${lane}_sync_n
  set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set cells 0
  while {[port_hold_slack $port] < 30 && $cells < 4} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [$buffer getName]/A] -buffer_name sync_delay \
      -net_name sync_delay
    incr cells
  }
  puts [format "%s: %d delay cells, hold %.1f ps in shift mode" $port $cells [port_hold_slack $port]]
}

# hold leftovers
# Hold repair can leave a few endpoints behind. Each gets one buffer right
# before its pin, as long as the setup slack there can pay for it. An endpoint
# counts as left behind under 0 ps, or under hold_leftover_port_guard (ps) on a
# path from an input port, which covers what the final routing and extraction
# take from such a path against this stage's figure.
# With that guard the search takes in the scenes of shift mode too, and both modes' constraints are read again first:
# the port budgets count from the register nearest the mean clock arrival as the constraints are read, and the scan
# clock's balance above has moved that mean, so that the search times the ports as the final stage and the sign-off do.
if {$hold_leftover_port_guard > 0} {
  read_sdc -mode func $sdc_file
  set_mode shift
  read_sdc -mode shift $shift_sdc_file
  set_mode func
}
set delay_cell BUFx2_ASAP7_75t_R
set setup_reserve $hold_leftover_reserve
set leftover_scenes [expr {$hold_leftover_port_guard > 0 ? [list -scenes [concat $corners [lmap corner $corners {
  string cat shift_ $corner}]]] : {}}]
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach end [find_timing_paths -path_delay min -slack_max $hold_leftover_port_guard -group_path_count 1000 \
      -endpoint_path_count 1 {*}$leftover_scenes] {
    set pin [get_property $end endpoint]
    if {$hold_leftover_port_guard > 0 && [get_property $end slack] >= 0
        && ![get_property [get_property $end startpoint] is_port]} {
      continue
    }
    if {[get_property $pin is_port] || [string match *_sync.stage1_q* [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_reserve} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net isDoNotTouch] && [string match */SI [get_full_name $pin]]} {
      # a chain hop from a Gray pointer register: the delay cell takes the scan input off the held net, whose
      # synchronizer loads stay as they are
      $net setDoNotTouch 0
      set delay [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_hop_delay \
        -net_name scan_hop_delay]
      $net setDoNotTouch 1
      puts "hold leftover at [get_full_name $pin]: a delay cell on the scan hop off held net [$net getName]"
      incr inserted
      continue
    }
    if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold}]} {
      puts "hold leftover at [get_full_name $pin] left: its net is held"
      continue
    }
    incr inserted
  }
  puts "hold leftovers, round $round: $inserted buffers"
  if {$inserted == 0} {
    break
  }
}

detailed_placement
check_placement

# reroute what changed
set touched 0
dict for {name pins} [net_terminals] {
  if {[dict exists $terminals_before $name] && [dict get $terminals_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets to reroute: $touched"
global_route -end_incremental -congestion_report_file $reports_dir/7_eco_congestion.rpt

# A routed block can stop the router on a pin without access (DRT-1231),
# even on nets the ECO left alone. The second try routes every signal net
# again from the guides that global route left.
lassign [split $signal_layers -] bottom_layer top_layer
if {[catch {detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1} message]} {
  puts "detailed route stopped: $message"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports_dir/7_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

route_around_markers $reports_dir/7_eco_drc.rpt
check_antennas -report_file $reports_dir/7_eco_antennas.rpt

save_stage 7_eco

if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $results_dir/7_eco.spef
  read_spef $results_dir/7_eco.spef
}
set report $reports_dir/7_eco.txt
report_design_area > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -scenes shift_fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
