# registers by zone
foreach zone [dict keys $zone_units] {
  set zone_registers($zone) 0
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  if {![dict exists $unit_of [$inst getName]]} {
    continue
  }
  set unit [dict get $unit_of [$inst getName]]
  dict for {zone patterns} $zone_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        incr zone_registers($zone)
        break
      }
    }
  }
}

# cells of one group
set spare_masters {}
set spare_group_area 0.0
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no spare master $master_name"
  }
  regexp {^([A-Z]+[0-9]*)} $master_name -> kind
  for {set i 0} {$i < $count} {incr i} {
    lappend spare_masters [list $master [string tolower $kind]_$i]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set spare_group_area [expr {$spare_group_area + $count * $area}]
}
set spare_tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_area [expr {[$spare_tie_master getWidth] * [$spare_tie_master getHeight] / double($dbu * $dbu)}]
set spare_group_area [expr {$spare_group_area + 2 * $tie_area}]
set spare_group_count [expr {max(1, round($spare_share * $cell_area / $spare_group_area))}]

# groups by zone, in proportion to its registers (largest remainder)
set total_registers 0
foreach zone [dict keys $zone_units] {
  incr total_registers $zone_registers($zone)
}
set given 0
set remainders {}
foreach zone [dict keys $zone_units] {
  set exact [expr {double($spare_group_count) * $zone_registers($zone) / $total_registers}]
  set zone_groups($zone) [expr {int($exact)}]
  incr given $zone_groups($zone)
  lappend remainders [list $zone [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_group_count - $given - 1}]] {
  incr zone_groups([lindex $entry 0])
}

# Each lane band gets a group of its own, because a spare flop serves only the clock of its own lane.
set zone_groups(west) [expr {max($zone_groups(west), 4)}]

# free room of each zone
# The store's groups go into its channels, the packet unit's into the pocket above the short columns. The core_clk
# strip, the Gray groups and the strip in front of the peer-state pins stay clear.
set short_top [expr {$core_ly + 2 * $bank_height + $bank_gap + $macro_halo}]
set zone_boxes(west) {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend zone_boxes(west) [list $core_lx [expr {$core_uy - ($lane + 1) * $band_height}] $west_end \
    [expr {$core_uy - $lane * $band_height}]]
}
set zone_boxes(middle) [list [list $west_end $core_ly $store_x $core_uy]]
set zone_boxes(packet) [list [list $pocket_lx $short_top $pocket_ux $core_uy]]
set zone_boxes(east) [list [list $east_lx $core_ly $core_ux $core_uy]]
set zone_boxes(store) $channel_boxes
set spare_keep_clear [list [list $beside_lx [expr {$core_cy - $root_gap}] $core_ux [expr {$core_cy + $root_gap}]] \
  [list $east_lx [expr {$peer_ly - $macro_halo}] $peer_x [expr {$peer_uy + $macro_halo}]]]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend spare_keep_clear $group_box($lane)
}

# free stretches of each row, in database units
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set row_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_free {y} {
  set free {}
  foreach piece [dict get $::spare_rows $y] {
    lassign $piece lx ux
    set start $lx
    set taken [expr {[dict exists $::row_taken $y] ? [lsort -integer -index 0 [dict get $::row_taken $y]] : {}}]
    foreach span $taken {
      lassign $span a b
      if {$b <= $start || $a >= $ux} {
        continue
      }
      if {$a > $start} {
        lappend free [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $ux} {
      lappend free [list $start $ux]
    }
  }
  return $free
}

proc box_clear {lx ly ux uy} {
  foreach box $::spare_keep_clear {
    lassign $box klx kly kux kuy
    if {$lx < $kux * $::dbu && $ux > $klx * $::dbu && $ly < $kuy * $::dbu && $uy > $kly * $::dbu} {
      return 0
    }
  }
  return 1
}

# The group's cells fill two neighbouring rows, widest first into the shorter row. The spot nearest x y is taken
# where both rows have room and the whole group stays inside the zone box.
proc place_group {name x y zone_box} {
  set rows {{} {}}
  set fill {0 0}
  foreach entry [lsort -integer -decreasing -index 2 [lmap entry $::spare_masters {
    list {*}$entry [[lindex $entry 0] getWidth]}]] {
    lassign $entry master kind width
    set row [expr {[lindex $fill 0] <= [lindex $fill 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list [list $master $kind]]]
    lset fill $row [expr {[lindex $fill $row] + $width}]
  }
  foreach row {0 1} {
    lset rows $row [concat [lindex $rows $row] [list [list $::spare_tie_master tielo_$row]]]
    lset fill $row [expr {[lindex $fill $row] + [$::spare_tie_master getWidth]}]
  }
  set width [expr {max([lindex $fill 0], [lindex $fill 1])}]

  lassign $zone_box zlx zly zux zuy
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set best ""
  set best_cost 1e18
  for {set index 0} {$index < [llength $::spare_row_ys] - 1} {incr index} {
    set low [lindex $::spare_row_ys $index]
    set high [lindex $::spare_row_ys [expr {$index + 1}]]
    if {$high - $low != $::row_height || $low < $zly * $::dbu || $high + $::row_height > $zuy * $::dbu} {
      continue
    }
    if {abs($low - $target_y) > 40 * $::dbu} {
      continue
    }
    foreach lower [row_free $low] {
      foreach upper [row_free $high] {
        set a [expr {max([lindex $lower 0], [lindex $upper 0], round($zlx * $::dbu))}]
        set b [expr {min([lindex $lower 1], [lindex $upper 1], round($zux * $::dbu))}]
        if {$b - $a < $width} {
          continue
        }
        set start [expr {min(max($target_x - $width / 2, $a), $b - $width)}]
        set start [expr {$a + (($start - $a) / $::site_width) * $::site_width}]
        if {![box_clear $start $low [expr {$start + $width}] [expr {$high + $::row_height}]]} {
          continue
        }
        set cost [expr {abs($start + $width / 2 - $target_x) + abs($low + $::row_height - $target_y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $start $low $high]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare group $name finds no room near $x $y"
  }
  lassign $best start low high

  foreach row {0 1} row_y [list $low $high] {
    set orient [lindex [dict get $::spare_rows $row_y] 0 2]
    set cell_x $start
    set tie_net [odb::dbNet_create $::block spare_${name}_low_$row]
    set cells {}
    foreach entry [lindex $rows $row] {
      lassign $entry master kind
      set inst [odb::dbInst_create $::block $master spare_${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      if {[string match tielo_* $kind]} {
        [$inst findITerm [lindex $::tie_low 1]] connect $tie_net
      }
      lappend cells $inst
    }
    dict lappend ::row_taken $row_y [list $start $cell_x]
    foreach inst $cells {
      if {[$inst getMaster] eq $::spare_tie_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        $iterm connect $tie_net
      }
    }
  }
  return [list $start $low]
}

# clock of each zone
# A spare flop rides on the clock of the registers around it, so the clock tree takes it among its sinks and an
# ECO that uses it needs no clock wiring. A flop without a clock would be an unclocked register to timing.
proc clock_net_of {mux} {
  set inst [$::block findInst $mux]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no clock mux $mux"
  }
  return [[$inst findITerm Y] getNet]
}

# the clock of a group, as the clock's name and the net behind its clock mux
proc zone_clock {zone y} {
  if {$zone ne "west"} {
    return [list CORE_CLK [clock_net_of u_core_clk_mux.u_mux]]
  }
  set lane [expr {min(3, max(0, int(($::core_uy - $y) / $::band_height)))}]
  return [list RXCLK$lane [clock_net_of u_rx_clk_mux$lane.u_mux]]
}

# groups on a lattice over each zone box, shared out by box area
# They are fixed before global placement, so the logic is placed around them.
set spare_report {}
foreach zone [dict keys $zone_units] {
  set boxes $zone_boxes($zone)
  set box_area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    set box_area [expr {$box_area + ($ux - $lx) * ($uy - $ly)}]
  }
  set left $zone_groups($zone)
  set index 0
  foreach box $boxes {
    lassign $box lx ly ux uy
    set count $left
    if {$box ne [lindex $boxes end]} {
      set count [expr {min($left, round($zone_groups($zone) * ($ux - $lx) * ($uy - $ly) / $box_area))}]
    }
    incr left -$count
    if {$count == 0} {
      continue
    }
    set columns [expr {max(1, round(sqrt($count * ($ux - $lx) / ($uy - $ly))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    for {set k 0} {$k < $count} {incr k} {
      set in_row [expr {$k / $columns == $rows - 1 ? $count - ($rows - 1) * $columns : $columns}]
      set x [expr {$lx + (($k % $columns) + 0.5) * ($ux - $lx) / $in_row}]
      set y [expr {$ly + ($k / $columns + 0.5) * ($uy - $ly) / $rows}]
      set name [format %s%02d $zone $index]
      lassign [place_group $name $x $y $box] start low
      lassign [zone_clock $zone [expr {double($low) / $dbu}]] clock clock_net
      [[$block findInst spare_${name}_sdfh_0] findITerm CLK] connect $clock_net
      lappend spare_report [list $name $zone [expr {double($start) / $dbu}] [expr {double($low) / $dbu}] $clock]
      incr index
    }
  }
}

# Repairs leave the spares alone. The flop stays free, because the clock tree builder stops on a sink that is
# dont_touch.
set spare_cell_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cell_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        break
      }
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
