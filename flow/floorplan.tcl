source flow/settings.tcl

set_thread_count $threads
read_libraries
read_physical_libraries
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# snap a length in microns up to a grid given in database units
proc snap_up {microns grid} {
  set units [expr {round(ceil($microns * $::dbu / double($grid) - 1e-9)) * $grid}]
  return [expr {$units / double($::dbu)}]
}

proc snap_near {microns grid} {
  set units [expr {round($microns * $::dbu / double($grid)) * $grid}]
  return [expr {$units / double($::dbu)}]
}

proc insts_of_master {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# grids: rows with the M4 tracks in y, sites with the M5 tracks in x
foreach lib [[ord::get_db] getLibs] {
  set site_obj [$lib findSite $site]
  if {$site_obj ne "NULL" && $site_obj ne ""} {
    break
  }
}
set row_height [$site_obj getHeight]
set site_width [$site_obj getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]
set y_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set x_grid [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]

# synthesized area by zone
# Registers and macros carry their unit's name. Other cells join the unit that most of the loads they drive belong
# to, or failing that most of their neighbours. Counting every neighbour alike put an estimator clock gate's enable
# logic into the AGC group, 150 um from its gate, because a scan enable leaf net tied it to ten AGC cells.
set zone_units {
  west {u_lane* u_ebuf* u_rx_clk_mux* u_rx_rst*}
  middle {u_deskew u_agc u_rd_rst*}
  east {u_corr u_est u_peer u_core_clk_mux u_core_rst}
  packet {u_pkt_rx u_sched u_report}
  store {u_store}
}
set cell_area 0.0
set macro_area 0.0
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 8 && [llength $unnamed] > 0} {incr pass} {
  set still {}
  foreach inst $unnamed {
    set votes [dict create]
    set load_votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit_of $name]} {
          dict incr votes [dict get $unit_of $name]
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            dict incr load_votes [dict get $unit_of $name]
          }
        }
      }
    }
    if {[dict size $load_votes] > 0} {
      set votes $load_votes
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit_of [$inst getName] $best
  }
  set unnamed $still
}
foreach zone [dict keys $zone_units] {
  set zone_area($zone) 0.0
}
foreach inst [$block getInsts] {
  if {![dict exists $unit_of [$inst getName]]} {
    continue
  }
  set unit [dict get $unit_of [$inst getName]]
  set master [$inst getMaster]
  dict for {zone patterns} $zone_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set zone_area($zone) [expr {$zone_area($zone) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }
}

# nets that cross the store zone
# A net's cells count by the zone of their unit (west, middle and packet lie west of the store, east beyond it) and
# its ports by their edge. A net with pins on both sides crosses the whole zone; one between the store's cells and a
# side crosses part of it. Nets of more than 64 pins (clocks, resets, scan enable) are listed apart: they get trees.
proc side_of {unit} {
  if {[regexp {^port:(.*)$} $unit -> side]} {
    return $side
  }
  dict for {zone patterns} $::zone_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        return [dict get {west west middle west packet west east east store store} $zone]
      }
    }
  }
  return ""
}

set crossing_nets [dict create]
set crossing_buses [dict create]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set driver ""
  set driver_cell ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $unit_of $name]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [dict get $unit_of $name]
      set driver_cell [$iterm getInst]
    } else {
      lappend loads [dict get $unit_of $name]
    }
  }
  foreach bterm [$net getBTerms] {
    set unit [expr {[regexp {^(core_clk|core_rst_n|fft_out|dmrs_in)} [$bterm getName]] ? "port:east" : "port:west"}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $unit
    } else {
      lappend loads $unit
    }
  }
  if {$driver eq ""} {
    continue
  }
  set sides [lsort -unique [lmap unit [concat [list $driver] $loads] {side_of $unit}]]
  if {[llength $sides] < 2} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 64} {
    lappend wide_nets [format "%-12s %-40s %d pins" [join $sides -] [$net getName] $pins]
    continue
  }
  set far {}
  foreach unit $loads {
    if {[side_of $unit] ne [side_of $driver]} {
      lappend far $unit
    }
  }
  set key [format "%-12s %-14s -> %s" [join $sides -] $driver [join [lsort -unique $far] ,]]
  dict incr crossing_nets $key
  # a register's bus by its name, other drivers as logic
  if {$driver_cell ne "" && [[$driver_cell getMaster] isSequential]} {
    set bus [regsub {^[^.]+\.} [regsub {\$_[A-Za-z0-9_]+$} [$driver_cell getName] {}] {}]
    set bus [regsub {(\\?\[[0-9]+\\?\])+$} [string map {\\ {}} $bus] {}]
  } elseif {$driver_cell ne ""} {
    set bus "(logic)"
  } else {
    set bus [regsub {\[[0-9]+\]$} [$net getName] {}]
  }
  dict set crossing_buses $key $bus [expr {[dict exists $crossing_buses $key $bus] ? \
    [dict get $crossing_buses $key $bus] + 1 : 1}]
}
set report [open $reports_dir/1_floorplan_crossings.txt w]
puts $report "nets across the store zone, by the sides they join, driving unit and far loads, with the driving\
 registers' buses and their widths"
set totals [dict create]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $crossing_nets] {
  dict incr totals [lindex $key 0] $count
  set buses [lmap {bus width} [lsort -stride 2 -index 1 -integer -decreasing [dict get $crossing_buses $key]] {
    string cat $bus "\[$width\]"}]
  puts $report [format "%s: %d nets: %s" $key $count [join $buses " "]]
}
dict for {sides count} $totals {
  puts $report "total $sides: $count nets"
}
puts $report "nets of more than 64 pins: [llength $wide_nets]"
foreach line $wide_nets {
  puts $report "  $line"
}
close $report

# outline
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
if {$core_height < $min_core_height} {
  set core_height $min_core_height
  set core_width [expr {$core_height / $aspect_ratio}]
}
set core_height [snap_up $core_height $y_grid]
set core_width [snap_up $core_width $x_grid]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  if {$core_width != [snap_up $core_width $x_grid] || $core_height != [snap_up $core_height $y_grid]} {
    error "core_size $core_size is off the $x_grid by $y_grid grid"
  }
}
set margin [snap_up $core_margin [expr {$x_grid * $y_grid / [gcd $x_grid $y_grid]}]]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set core_cy [expr {($core_ly + $core_uy) / 2.0}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# zone widths
set banks [insts_of_master $store_master]
set peer_macros [insts_of_master fakeregfile_128x64]
set lane_macros [insts_of_master fakeregfile_32x46]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
# Banks keep both halos apart, in a column and back to back: abutted, their pins and obstructions on M4 break
# the spacing rule.
set bank_gap [expr {2 * $macro_halo}]
if {$level eq "sl_resync"} {
  set column_banks {3 3 2 2 3 3}
  set store_width [expr {6 * $bank_width + 3 * $bank_channel + 2 * $bank_gap + 6 * $site_width / double($dbu)}]
} else {
  set store_width $store_zone_width
}
set spare_width [expr {$core_width - $store_width}]
set logic_area [expr {$zone_area(west) + $zone_area(middle) + $zone_area(east)}]
set west_width [snap_near [expr {max($min_zone_width, $spare_width * $zone_area(west) / $logic_area)}] $site_width]
set middle_width [snap_near [expr {max($min_zone_width, $spare_width * $zone_area(middle) / $logic_area)}] $site_width]
set west_end [expr {$core_lx + $west_width}]
set store_x [expr {$west_end + $middle_width}]

# symbol store, flush with the south edge
if {$level eq "sl_resync"} {
  # three face-to-face pairs, short pair in the middle
  set x $store_x
  set column 0
  set bank_index 0
  foreach count $column_banks {
    set x [snap_up $x $site_width]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    for {set row 0} {$row < $count} {incr row} {
      set bank [lindex $banks $bank_index]
      place_macro -macro_name [$bank getName] -location [list $x [expr {$core_ly + $row * ($bank_height + $bank_gap)}]] \
        -orientation $orient -exact
      incr bank_index
    }
    set column_x($column) $x
    if {$column % 2 == 0} {
      set x [expr {$x + $bank_width + $bank_channel}]
    } elseif {$column < [llength $column_banks] - 1} {
      set x [expr {$x + $bank_width + $bank_gap}]
    } else {
      set x [expr {$x + $bank_width}]
    }
    incr column
  }
  set store_end $x
  set pocket_lx $column_x(2)
  set pocket_ux [expr {$column_x(3) + $bank_width}]
  set channel_boxes {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [expr {2 * $pair}]
    set height [expr {[lindex $column_banks $left] * ($bank_height + $bank_gap) - $bank_gap}]
    lappend channel_boxes [list [expr {$column_x($left) + $bank_width}] $core_ly $column_x([expr {$left + 1}]) \
      [expr {$core_ly + $height}]]
  }
} else {
  # short column with its own channel, back to back with a face-to-face pair
  # The zone keeps release 3.0's bounds, so the pair's east column ends on the zone's east edge.
  set store_end [expr {$store_x + $store_zone_width}]
  set bank_of [dict create]
  foreach bank $banks {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$bank getName] -> index]} {
      error "bank [$bank getName] has no index"
    }
    dict set bank_of $index $bank
  }
  if {[dict size $bank_of] != [llength [concat {*}$store_columns]]} {
    error "[dict size $bank_of] banks for the [llength [concat {*}$store_columns]] places of store_columns"
  }
  set short_x [snap_up [expr {$store_x + $bank_channel}] $site_width]
  set pair_west_x [snap_up [expr {$short_x + $bank_width + $bank_gap}] $site_width]
  set pair_east_x [expr {floor(($store_end - $bank_width) * $dbu / $site_width) * $site_width / double($dbu)}]
  set column_x(0) $short_x
  set column_x(1) $pair_west_x
  set column_x(2) $pair_east_x
  # A long column flush with both edges shares the height that its banks leave between its gaps, on the M4 grid.
  set long_full [expr {[info exists long_columns] && $long_columns eq "full"}]
  foreach column {0 1 2} orient {R0 MY R0} {
    set count [llength [lindex $store_columns $column]]
    set row 0
    foreach index [lindex $store_columns $column] {
      if {$long_full && $column > 0} {
        set free [expr {$core_height - $count * $bank_height}]
        set y [expr {round(($core_ly + $row * ($bank_height + $free / ($count - 1))) * $dbu / $m4_pitch) * $m4_pitch}]
        set y [expr {$y / double($dbu)}]
      } else {
        set y [expr {$core_ly + $row * ($bank_height + $bank_gap)}]
      }
      place_macro -macro_name [[dict get $bank_of $index] getName] -location [list $column_x($column) $y] \
        -orientation $orient -exact
      incr row
    }
  }
  set column_banks [lmap column $store_columns {llength $column}]
  set pocket_lx $store_x
  set pocket_ux [expr {$short_x + $bank_width}]
  if {$long_full} {
    set pair_height $core_height
  } else {
    set pair_height [expr {[llength [lindex $store_columns 1]] * ($bank_height + $bank_gap) - $bank_gap}]
  }
  set short_height [expr {[llength [lindex $store_columns 0]] * ($bank_height + $bank_gap) - $bank_gap}]
  set channel_boxes [list \
    [list [expr {$pair_west_x + $bank_width}] $core_ly $pair_east_x [expr {$core_ly + $pair_height}]] \
    [list $store_x $core_ly $short_x [expr {$core_ly + $short_height}]]]
}

# peer state: upright, facing west, word A above word B, centred on the core
set peer_x [snap_up [expr {$store_end + $bank_channel}] $site_width]
set peer_height [expr {[[[lindex $peer_macros 0] getMaster] getHeight] / double($dbu)}]
set peer_y [snap_near [expr {$core_cy - $peer_height}] $y_grid]
foreach macro [lreverse $peer_macros] {
  place_macro -macro_name [$macro getName] -location [list $peer_x $peer_y] -orientation R0 -exact
  set peer_y [expr {$peer_y + $peer_height}]
}

# elastic buffers: east side of each lane band, facing west, with the Gray group below
set band_height [expr {$core_height / 4.0}]
set ebuf_width [expr {[[[lindex $lane_macros 0] getMaster] getWidth] / double($dbu)}]
set ebuf_height [expr {[[[lindex $lane_macros 0] getMaster] getHeight] / double($dbu)}]
set group_width 10.8
set group_height 8.64
set stack_height [expr {$ebuf_height + $macro_halo + $group_height}]
set ebuf_x [snap_near [expr {$west_end - $ebuf_width}] $site_width]
for {set lane 0} {$lane < 4} {incr lane} {
  set band_centre($lane) [expr {$core_uy - ($lane + 0.5) * $band_height}]
  set group_ly [snap_near [expr {$band_centre($lane) - $stack_height / 2.0}] $y_grid]
  set ebuf_y [snap_near [expr {$group_ly + $group_height + $macro_halo}] $y_grid]
  place_macro -macro_name [[lindex $lane_macros $lane] getName] -location [list $ebuf_x $ebuf_y] \
    -orientation R0 -exact
  set group_box($lane) [list [expr {$west_end - $group_width / 2.0}] $group_ly \
    [expr {$west_end + $group_width / 2.0}] [expr {$group_ly + $group_height}]]
}
foreach macro [concat $banks $peer_macros $lane_macros] {
  $macro setPlacementStatus FIRM
}

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# The block drops into the top level where release 1.1 stood, so every pin takes the layer and shape that it had
# there. The pin file was written from that layout by scripts/pin_file.py.
# On a new outline (pin_rule) each pin keeps its edge, layer and shape, and its distance along the edge from the
# nearer end of its range, moved by whole tracks so that each group keeps its order and spacing. The ranges are each
# lane's band on the west edge (a quarter of the core height, lane 0 northmost), the halves of the east edge on either
# side of the core's centre line, the halves of the packet pocket on the north edge on either side of its centre line
# (in the pin file, the line between pkt_in and pkt_out), and on the south edge the west and middle zones, which keep
# their places.
set pin_lines {}
set channel [open $pin_file]
foreach line [split [read $channel] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend pin_lines $line
  }
}
close $channel
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
if {[info exists pin_rule] && $pin_rule} {
  set old_die_ux 0
  set old_die_uy 0
  set pkt_in_ux 0
  set pkt_out_lx 1e12
  foreach line $pin_lines {
    lassign $line name layer lx ly ux uy
    set old_die_ux [expr {max($old_die_ux, $ux)}]
    set old_die_uy [expr {max($old_die_uy, $uy)}]
    if {[string match pkt_in* $name]} {
      set pkt_in_ux [expr {max($pkt_in_ux, $ux)}]
    } elseif {[string match pkt_out* $name]} {
      set pkt_out_lx [expr {min($pkt_out_lx, $lx)}]
    }
  }
  set margin_dbu [expr {round($margin * $dbu)}]
  set old_core_ly $margin_dbu
  set old_core_uy [expr {$old_die_uy - $margin_dbu}]
  set old_band [expr {($old_core_uy - $old_core_ly) / 4.0}]
  set old_cy [expr {($old_core_ly + $old_core_uy) / 2.0}]
  set old_pocket_cx [expr {($pkt_in_ux + $pkt_out_lx) / 2.0}]
  set new_core_ly [expr {round($core_ly * $dbu)}]
  set new_core_uy [expr {round($core_uy * $dbu)}]
  set new_band [expr {($new_core_uy - $new_core_ly) / 4.0}]
  set new_cy [expr {($new_core_ly + $new_core_uy) / 2.0}]
  set new_pocket_cx [expr {($pocket_lx + $pocket_ux) / 2.0 * $dbu}]
  set moved {}
  foreach line $pin_lines {
    lassign $line name layer lx ly ux uy
    set pitch [[$tech findLayer $layer] getPitch]
    if {$lx == 0} {
      # west: the lane's band
      regexp {^rx([0-3])_} $name -> lane
      set old_hi [expr {$old_core_uy - $lane * $old_band}]
      set old_lo [expr {$old_hi - $old_band}]
      set new_hi [expr {$new_core_uy - $lane * $new_band}]
      set new_lo [expr {$new_hi - $new_band}]
      set at [expr {($ly + $uy) / 2.0}]
      set shift [expr {$at - $old_lo < $old_hi - $at ? $new_lo - $old_lo : $new_hi - $old_hi}]
      set range [list $new_lo $new_hi]
      set shift_y [expr {round($shift / $pitch) * $pitch}]
      set shift_x 0
    } elseif {$ux == $old_die_ux} {
      # east: the half of the edge
      set at [expr {($ly + $uy) / 2.0}]
      if {$at >= $old_cy} {
        set shift [expr {$old_core_uy - $at < $at - $old_cy ? $new_core_uy - $old_core_uy : $new_cy - $old_cy}]
        set range [list $new_cy $new_core_uy]
      } else {
        set shift [expr {$at - $old_core_ly < $old_cy - $at ? 0 : $new_cy - $old_cy}]
        set range [list $new_core_ly $new_cy]
      }
      if {$name eq "core_clk"} {
        set range [list [expr {$new_cy - $pitch}] [expr {$new_cy + $pitch}]]
      }
      set shift_y [expr {round($shift / $pitch) * $pitch}]
      set shift_x [expr {round($die_ux * $dbu) - $old_die_ux}]
    } elseif {$uy == $old_die_uy} {
      # north: the half of the packet pocket
      set shift_x [expr {round(($new_pocket_cx - $old_pocket_cx) / $pitch) * $pitch}]
      set range [expr {[string match pkt_in* $name] ? [list [expr {$pocket_lx * $dbu}] $new_pocket_cx] : \
        [list $new_pocket_cx [expr {$pocket_ux * $dbu}]]}]
      set shift_y [expr {round($die_uy * $dbu) - $old_die_uy}]
    } elseif {$ly == 0} {
      # south: the zones keep their places
      set shift_x 0
      set shift_y 0
      set range {}
    } else {
      error "$pin_file: $name stands on no edge"
    }
    set lx [expr {$lx + $shift_x}]
    set ux [expr {$ux + $shift_x}]
    set ly [expr {$ly + $shift_y}]
    set uy [expr {$uy + $shift_y}]
    if {[llength $range] == 2} {
      lassign $range low high
      set along [expr {$lx == 0 || $ux == round($die_ux * $dbu) ? ($ly + $uy) / 2.0 : ($lx + $ux) / 2.0}]
      if {$along < $low || $along > $high} {
        error "pin rule: $name at [expr {$along / $dbu}] um leaves its range [expr {$low / $dbu}] to [expr {$high / $dbu}] um"
      }
    }
    lappend moved [list $name $layer $lx $ly $ux $uy]
  }
  set pin_lines $moved
}
set pins_placed 0
set report [open $reports_dir/1_floorplan_pins.txt w]
puts $report "# pins of the floorplan, from $pin_file[expr {[info exists pin_rule] && $pin_rule ? " by the pin rule" : ""}],\
 in units of 1/[expr {round($dbu)}] um"
foreach line $pin_lines {
  lassign $line name layer lx ly ux uy
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] > 0} {
    error "$pin_file: $name is no port, or is named twice"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $lx $ly $ux $uy
  $bpin setPlacementStatus PLACED
  puts $report [join $line " "]
  incr pins_placed
}
close $report
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "$pin_file: no pin for [$bterm getName]"
  }
}
puts "pins from $pin_file: $pins_placed"

# placement groups
# Cells outside a group are kept out of its boxes, so a unit's group takes all its cells, logic included.
proc add_region {name boxes members least} {
  if {[llength $members] < $least} {
    error "$name holds [llength $members] cells, expected at least $least"
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
      [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
  }
  foreach inst $members {
    $region addInst $inst
  }
}

proc insts_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc insts_of_unit {unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::unit_of [$inst getName]] && [dict get $::unit_of [$inst getName]] eq $unit} {
      lappend found $inst
    }
  }
  return $found
}

# each lane's Gray pointer sources and synchronizers, at the band's east side
for {set lane 0} {$lane < 4} {incr lane} {
  add_region gray_lane$lane [list $group_box($lane)] [insts_matching [list u_lane$lane?wr_gray_q* \
    u_lane$lane?u_rd_gray_sync?stage* u_deskew?u_rd$lane?rd_gray_q* u_deskew?u_rd$lane?u_wr_gray_sync?stage*]] 36
}

# correction beside fft_out and estimator beside dmrs_in
# The strip west of the peer-state macros and a strip along the core_clk pin stay free for the peer-state
# logic, the clock root and the trunk toward the store.
set peer_ux [expr {$peer_x + [[[lindex $peer_macros 0] getMaster] getWidth] / double($dbu)}]
set peer_ly [expr {$peer_y - 2 * $peer_height}]
set peer_uy $peer_y
set east_lx [expr {$store_end + $macro_halo}]
set beside_lx [expr {$peer_ux + $macro_halo}]
set root_gap [expr {$clock_strip / 2.0}]
add_region correction [list \
  [list $east_lx [expr {$peer_uy + $macro_halo}] $core_ux $core_uy] \
  [list $beside_lx [expr {$core_cy + $root_gap}] $core_ux [expr {$peer_uy + $macro_halo}]]] [insts_of_unit u_corr] 1000
add_region estimator [list \
  [list $east_lx $core_ly $core_ux [expr {$peer_ly - $macro_halo}]] \
  [list $beside_lx [expr {$peer_ly - $macro_halo}] $core_ux [expr {$core_cy - $root_gap}]]] [insts_of_unit u_est] 1000

# AGC at the south end of the middle zone, beside its gain pins
add_region agc [list [list $west_end $core_ly $store_x $core_cy]] [insts_of_unit u_agc] 100

source flow/spares.tcl

source flow/pdn.tcl

save_stage 1_floorplan

set report [open $reports_dir/1_floorplan_zones.txt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, utilization %.3f" $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach zone [dict keys $zone_units] {
  puts $report [format "zone %s area %.1f um2, registers %d, spare groups %d" $zone $zone_area($zone) \
    $zone_registers($zone) $zone_groups($zone)]
}
puts $report [format "west %.3f um, middle %.3f um, store %.3f to %.3f um, east %.3f um" \
  $west_width $middle_width $store_x $store_end [expr {$core_ux - $store_end}]]
foreach region [$block getRegions] {
  set box_area 0.0
  set boxes {}
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    lappend boxes [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set member_area 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts $report [format "group %s boxes %.1f um2, cells %.1f um2, density %.3f, boxes %s" [$region getName] \
    $box_area $member_area [expr {$member_area / $box_area}] [join $boxes ", "]]
}
puts $report [format "spares %d groups, %d cells, %.1f um2, %.2f%% of the cell area" [llength $spare_report] \
  $spare_cell_count $spare_area [expr {100.0 * $spare_area / $cell_area}]]
foreach entry $spare_report {
  puts $report [format "spare group %s zone %s at %.3f %.3f clock %s" {*}$entry]
}
close $report
report_design_area
