proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design sl_resync
set level [env_or LEVEL sl_resync]

# run folders
set results_dir [env_or RESULTS_DIR build/$level]
set reports_dir $results_dir/reports
set netlist_file [env_or SYNTH_NETLIST $results_dir/synth/sl_resync.v]
set sdc_file [env_or SDC_FILE constraints/func.sdc]
set shift_sdc_file [env_or SHIFT_SDC_FILE constraints/shift.sdc]
set threads [env_or PNR_THREADS 4]
file mkdir $reports_dir

# kit
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "sl_resync"} {
  set store_master fakeram_256x128
} else {
  set store_master fakeram7_256x256
}
set macro_masters [list $store_master fakeregfile_128x64 fakeregfile_32x46]
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# liberty by corner
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
foreach corner $corners {
  set tag $corner_tag($corner)
  set lib_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend lib_files($corner) $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # the macros have a typical view only, read at both corners
  foreach master $macro_masters {
    lappend lib_files($corner) $platform_dir/lib/NLDM/$master.lib
  }
}

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL*}
set buffer_cell BUFx4_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# floorplan
# Release 3.0 goes into release 2.0's place in the modem top level, so the core keeps release 2.0's size
# (216.000 x 280.800 um) whatever the synthesized area. The utilization target then only bounds the netlist.
# Leave core_size empty to size the core from the synthesized area instead.
set target_utilization 0.54
set aspect_ratio 1.3
set min_core_height 266.0
set core_size {216.000 280.800}
set core_margin 2.16
set bank_channel 10.0
set min_zone_width 12.0
set clock_strip 5.4
set macro_halo 1.08
set tap_distance 12

# store columns of the derivative, west to east, banks from the south
# The short column stands at the west end with its own channel of bank_channel, back to back with the facing pair,
# whose channel takes the rest of release 3.0's store zone. The read select of each group goes into its channel, and
# the final OR into the pair's channel (select_final_group).
if {$level ne "sl_resync"} {
  set store_zone_width 134.710
  set store_columns {{6 7} {0 1 2} {3 4 5}}
  set select_groups {{0 1 2 3 4 5} {6 7}}
  set select_final_group 0
}

# outline of release 5.0 for the second modem's top level: a die of at most 56,000 um2 at 1.3:1
# The long columns span the core height, flush with both edges, with east-west corridors between their banks (full);
# flush with the south edge under a north strip of 9.36 um (south) they placed and routed worse (run C2). Pins move
# onto the outline by rule (pin_rule).
if {$level eq "sl_resync_b8"} {
  set core_size {203.040 265.680}
  set long_columns full
  set pin_rule 1
  # Release 4.0's mean clock arrival at the pocket's port registers against that at all port registers (run B1, as
  # make stage-timing STAGE=8_final reads it) is +5.22 ps at SS and +3.30 ps at FF. With pocket_arrival_reference set
  # to that, flow/eco.tcl delays the pocket's clock nets (pocket_delay_cell) until they are no earlier; the pocket's
  # inputs then missed hold in shift or kept under 1 ps of setup (runs C4 to C6), so the level does not set it.
  set pocket_delay_cell BUFx2_ASAP7_75t_SL
  # the pocket's inputs came 0.7 to 1.5 ps under hold in shift at FF at the sign-off where the ECO stage's repair had
  # stopped (runs C1 and C5), and pkt_out_ready's loads keep 25 to 30 ps of setup
  set hold_leftover_port_guard 3
  set hold_leftover_reserve 25
}

# spare cells
# A group is tied low by two tie cells. Groups take about spare_share of the synthesized cell area, on top of the
# outline, which is sized from the synthesized cells alone.
set spare_cells {NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 2
                 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1}
set spare_share 0.01

# pins
set pin_file flow/pins.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# metal-only ECO
# Changed nets are routed below M6, so that V5 to M9 keep the masks of the release that the change starts from.
# A net whose released wiring reaches M6 or above changes those masks when it is routed again, so the change taps
# nets that stay below.
set eco_signal_layers M2-M5

# placement
set place_density 0.60

# clock tree
# Leaves aim at 40 ps of clock-pin slew at the slow corner, about 30 ps at typical, because after routing
# one leaf came to 65 ps at typical where the estimate gave at most 35. A leaf cluster spans at most 25 um,
# so it never reaches across a pair of bank columns (33.4 um of macro between two channels).
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_layers M6-M7
set trunk_levels 3
set clock_skew_aim 60
set clock_sink_slew 40
set clock_cluster_span 25
# Clock gates stay single. With the tree builder copying them near their registers, sl_resync_b8 needed fewer hold
# cells and less core insertion (run C3 in runs/18_release_5_0.rst), but the final netlist's equivalence with the RTL
# could no longer be proved, since each copy's latch starts on its own; clock_gate_copies 1 would allow it again.
set clock_gate_copies 0

# register arrivals of release 1.1, to which the top level was balanced, as register_arrival reads them on that
# release's layout (scripts/register_arrival.tcl on run E2), and the cells that may delay the scan clock ahead of the
# core mux to match them
set arrival_reference {slow {func 269.50 shift 493.39} fast {func 174.26 shift 307.15}}
set scan_lag_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Each macro's clock gate drives the 25 fF pin from the branch net, in place of a leaf buffer.
set macro_gate_pattern {^u_(store\.g_bank\\?\[[0-9]+\\?\]\.u_bank\.u_clock_gate|peer\.u_word_[ab]\.u_(rd|wr)_gate|ebuf[0-3]\.u_(rd|wr)_gate)\.u_icg$}
set macro_gate_cell ICGx4_ASAP7_75t_L

# mean arrival of a clock at the given pins at each corner, in the scenes of a mode
proc clock_arrivals {pins clock {mode shift}} {
  set means {}
  foreach corner $::corners {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set sum 0.0
    set count 0
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      error "no $clock arrival at [llength $pins] pins in $scene"
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

# port registers: the core registers that the ports of the given interfaces (port name prefixes) reach or are
# reached from, each with the interfaces of its ports
proc port_registers {interfaces} {
  set registers [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set interface ""
    foreach prefix $interfaces {
      if {[string match ${prefix}_* $name]} {
        set interface $prefix
      }
    }
    if {$interface eq ""} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[llength [get_pins -quiet $cell/CLK]] == 1} {
        dict lappend registers $cell $interface
      }
    }
  }
  return $registers
}

proc shift_arrivals {pins} {
  return [clock_arrivals $pins SCAN_CLK]
}

# register arrival of a clock in a scene, midway between the earliest and the latest register, counted from the
# input of the clock port's buffer with the derates taken out, as a timing model gives it at 0 ps of slew
proc register_arrival {scene clock port} {
  with_output_to_variable text {report_clock_latency -scenes $scene -digits 3}
  set start [string first "Clock $clock\n" $text]
  set pattern {rise -> rise\s+min\s+max\s+\S+\s+\S+ source latency\s+([-0-9.]+)\s+network latency \S+\s+([-0-9.]+)\s+network}
  if {$start < 0 || ![regexp $pattern [string range $text $start end] -> early late]} {
    error "no $clock latency in scene $scene"
  }
  set iterm [lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> port_early port_late]} {
    error "no $clock arrival at $pin in scene $scene"
  }
  return [expr {($early / 0.95 - $port_early + $late / 1.05 - $port_late) / 2.0}]
}

# core registers that a lane's crossings start or end at
proc crossing_partners {lane} {
  return [get_pins -of_objects [get_cells [list u_deskew.u_rd$lane.u_*_sync.stage1_q* u_deskew.u_rd$lane.rd_gray_q* \
    u_deskew.link_go_q*]] -filter "name == CLK"]
}

# a lane's registers against their core partners, at each corner
proc scan_clock_skews {lane} {
  set lane_means [shift_arrivals [all_registers -clock RXCLK$lane -clock_pins -edge_triggered]]
  set core_means [shift_arrivals [crossing_partners $lane]]
  return [lmap lane_mean $lane_means core_mean $core_means {expr {$lane_mean - $core_mean}}]
}

proc worst_skew {skews} {
  return [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]]
}

# Delay cells in front of a lane mux are added or taken out, one at a time, while that brings the lane's registers
# nearer to their core partners at the worse of the two corners. SLVT cells keep the ratio of slow to fast delay of
# the core tree, whose trunk is SLVT: with LVT cells the lanes came 10 ps late at the slow corner and 20 ps early
# at the fast one. Each change is timed after the command in update.
proc balance_scan_clock {lane update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst u_rx_clk_mux$lane.u_mux]
  set input [$mux findITerm B1]
  set box [$mux getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set skews [scan_clock_skews $lane]
  set change 0
  while {1} {
    set later [expr {[tcl::mathop::+ {*}$skews] < 0}]
    if {$later} {
      set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$mux getName]/B1] \
        -location $location -buffer_name scan_clock_delay -net_name scan_clock_delay]
    } else {
      set delay [[[$input getNet] getFirstOutput] getInst]
      if {![string match scan_clock_delay* [$delay getName]]} {
        break
      }
      set output_net [$input getNet]
      $input disconnect
      $input connect [[$delay findITerm A] getNet]
      $delay setDoNotTouch 0
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output_net
    }
    eval $update
    set next [scan_clock_skews $lane]
    if {[worst_skew $next] >= [worst_skew $skews]} {
      # one step back, and the balance stands
      if {$later} {
        set delay [[[$input getNet] getFirstOutput] getInst]
        set output_net [$input getNet]
        $input disconnect
        $input connect [[$delay findITerm A] getNet]
        $delay setDoNotTouch 0
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output_net
      } else {
        set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$mux getName]/B1] \
          -location $location -buffer_name scan_clock_delay -net_name scan_clock_delay]
      }
      eval $update
      break
    }
    set skews $next
    incr change [expr {$later ? 1 : -1}]
  }
  puts [format "lane %d scan clock: %+d delay cells, lane registers %s ps from their core partners (slow, fast)" \
    $lane $change [join [lmap skew $skews {format %+.1f $skew}] " "]]
}

# hold leftovers after the ECO stage's repair: the hold slack under which an endpoint of a path from an input port
# counts (ps; others count under 0), and the setup slack that it must keep for a buffer (ps); sl_resync_b8 sets its own
# above
if {![info exists hold_leftover_port_guard]} {
  set hold_leftover_port_guard 0
  set hold_leftover_reserve 40
}

# hold repair
# The kit's delay cells give the most delay for their area. The platform's dont_use list bars them with every
# other *xp* cell, so they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Gray pointer paths
# Repairs sized one bit's register up and buffered another's net, which spread a bus by up to 80 ps. From the
# tree on, every pointer register, the buffers and inverters behind it and their nets are left as they are.
proc hold_pointer_paths {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![regexp {^(u_lane[0-3]\.wr_gray_q|u_deskew\.u_rd[0-3]\.rd_gray_q)} [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    set frontier {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      $net setDoNotTouch 1
      incr held
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          $load setDoNotTouch 1
          lappend frontier [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $held
}

proc repair_hold {margin} {
  set delay_cells [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  unset_dont_use $delay_cells
  source $::env(PNR_HOOKS)/repair.tcl
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
  set_dont_use $delay_cells
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # the kit leaves the two supply layers without resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

proc load_stage {odb} {
  set_thread_count $::threads
  read_libraries
  read_db $odb
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::sdc_file
  set_parasitics
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

# From routing on, repairs time shift mode too, in scenes of its own at each corner. Naming the first mode
# drops what load_stage read, so func is read again.
proc read_shift_mode {} {
  read_sdc -mode func $::sdc_file
  set_mode shift
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty $::lib_files($corner)
  }
  read_sdc -mode shift $::shift_sdc_file
  set_mode func
  set_parasitics
}

# The register files' pins stand 144 nm apart along one edge, and the router can leave one of them hemmed in
# by the wires of its neighbours (a short into the macro's own supply stripe). The nets of the pins near each
# marker are routed again, within a reach that grows until no marker is left.
proc route_around_markers {drc_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $::signal_layers -] bottom_layer top_layer
  foreach reach {1.5 3.0 6.0} {
    set report [open $drc_file]
    set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
      [read $report]]
    close $report
    if {[llength $markers] == 0} {
      return
    }
    set nets {}
    foreach {- sources x_low y_low x_high y_high} $markers {
      foreach source $sources {
        lassign [split $source :] kind name
        if {$kind eq "net"} {
          lappend nets $name
        } elseif {$kind eq "inst" && [$block findInst $name] ne "NULL"} {
          foreach iterm [[$block findInst $name] getITerms] {
            set box [$iterm getBBox]
            if {[$iterm getNet] ne "NULL" && [$box xMax] > ($x_low - $reach) * $dbu && [$box xMin] < ($x_high + $reach) * $dbu
                && [$box yMax] > ($y_low - $reach) * $dbu && [$box yMin] < ($y_high + $reach) * $dbu} {
              lappend nets [[$iterm getNet] getName]
            }
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "markers left: [expr {[llength $markers] / 6}], nets routed again within $reach um: [llength $nets]"
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
}

# cells added by repairs join the group whose boxes they stand in, so legalizing keeps them there
proc join_regions {} {
  set joined 0
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [$region getBoundaries]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc report_stage {name} {
  set report $::reports_dir/$name.txt
  estimate_parasitics -placement
  report_design_area > $report
  report_wns -max >> $report
  report_tns -max >> $report
  report_wns -min >> $report
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
