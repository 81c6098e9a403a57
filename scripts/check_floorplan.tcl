if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
} else {
  source flow/settings.tcl
}
set check_db [env_or CHECK_DB $results_dir/4_place.odb]

# targets of the specification (Requirements, Targets; Architecture, Floorplan)
set spec_utilization 0.54
set spec_utilization_tolerance 0.02
set spec_aspect_ratio 1.3
set spec_aspect_tolerance 0.01
set spec_min_core_height 266.0
set spec_column_gap 14.0
set spec_bank_gap 2.16
set spec_channel {8.0 12.0}
set spec_keep_out 1.0
set spec_top_layer 7
set spec_tap_reach 30.0
set spec_clock_pin_clearance 10.0
set spec_macros [list $store_master [expr {$level eq "sl_resync" ? 16 : 8}] fakeregfile_128x64 2 fakeregfile_32x46 4]
# derivative: the store zone of release 3.0, and the channel of the facing pair
set spec_store_zone {26.136 160.846}
set spec_pair_channel {8.0 32.8}
# derivative on its own outline (Architecture, Release 5.0: area recovery of sl_resync_b8)
set spec_core_size {203.040 265.680}
set spec_core_grid {0.432 2.16}
set spec_die_margin 2.16
set spec_die_area 56000.0
set spec_zone_width 12.0
# zone edges are cut on the 0.054 um site
set zone_tolerance 0.054
set own_outline [expr {$level eq "sl_resync_b8"}]
set column_layout [expr {[info exists long_columns] ? $long_columns : "south"}]

set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# flow settings
expect {$target_utilization == $spec_utilization} "settings: utilization target $target_utilization"
expect {$aspect_ratio == $spec_aspect_ratio} "settings: aspect ratio $aspect_ratio"
if {$own_outline} {
  expect {[llength $core_size] == 2 && abs([lindex $core_size 0] - [lindex $spec_core_size 0]) < 1e-6 &&
    abs([lindex $core_size 1] - [lindex $spec_core_size 1]) < 1e-6} "settings: core size [join $core_size { x }] um"
  expect {$column_layout in {full south}} "settings: long columns $column_layout"
} else {
  expect {$min_core_height >= $spec_min_core_height} "settings: least core height $min_core_height um"
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  expect {[layer_number $low] >= 1 && [layer_number $high] <= $spec_top_layer} "settings: $kind layers $range"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  expect {[layer_number $layer] <= $spec_top_layer} "settings: pin layer $layer"
}

if {![file exists $check_db]} {
  error "no database $check_db"
}
read_db $check_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_cy [expr {($core_ly + $core_uy) / 2.0}]
expect {abs($core_height / $core_width - $spec_aspect_ratio) <= $spec_aspect_tolerance} \
  [format "outline: %.2f x %.2f um, height over width %.3f" $core_width $core_height [expr {$core_height / $core_width}]]
if {$own_outline} {
  lassign $spec_core_size spec_width spec_height
  expect {abs($core_width - $spec_width) < 1e-3 && abs($core_height - $spec_height) < 1e-3} \
    [format "outline: core %.3f x %.3f um, %.3f x %.3f um planned" $core_width $core_height $spec_width $spec_height]
  lassign [lmap step $spec_core_grid {expr {round($step * $dbu)}}] width_step height_step
  expect {[$core dx] % $width_step == 0 && [$core dy] % $height_step == 0} \
    [format "outline: core width a multiple of %.3f um, height of %.2f um" {*}$spec_core_grid]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
  set off_margin 0
  foreach margin $margins {
    if {abs($margin / $dbu - $spec_die_margin) > 1e-3} {
      incr off_margin
    }
  }
  expect {$off_margin == 0} [format "outline: die margins %s um (west, south, east, north)" \
    [join [lmap margin $margins {format %.3f [expr {$margin / $dbu}]}] {, }]]
  set die_width [expr {[$die dx] / $dbu}]
  set die_height [expr {[$die dy] / $dbu}]
  set die_area [expr {$die_width * $die_height}]
  expect {$die_area <= $spec_die_area} [format "outline: die %.3f x %.3f um, %.0f um2" $die_width $die_height $die_area]
} else {
  expect {$core_height >= $spec_min_core_height} [format "outline: core height %.2f um" $core_height]
}

# macros
proc box_um {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# side of the instance that its signal pins face
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  switch [$inst getOrient] {
    R0 - MX {
      return [expr {$west ? "west" : "east"}]
    }
    MY - R180 {
      return [expr {$west ? "east" : "west"}]
    }
    default {
      return "turned"
    }
  }
}

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict lappend by_master [[$inst getMaster] getName] $inst
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
dict for {master count} $spec_macros {
  set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  expect {$found == $count} "macros: $found of $master"
}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  expect {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "macro [$inst getName]: fixed"
  expect {$lx >= $core_lx - 1e-6 && $ly >= $core_ly - 1e-6 && $ux <= $core_ux + 1e-6 && $uy <= $core_uy + 1e-6} \
    "macro [$inst getName]: inside the core"
}
set overlaps 0
foreach first $macros {
  lassign [box_um [$first getBBox]] alx aly aux auy
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    lassign [box_um [$second getBBox]] blx bly bux buy
    if {$alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6} {
      incr overlaps
    }
  }
}
expect {$overlaps == 0} "macros: no two overlap"

# store
if {$level eq "sl_resync"} {
  # six columns in face-to-face pairs
  set columns [dict create]
  foreach bank [dict get $by_master fakeram_256x128] {
    lassign [box_um [$bank getBBox]] lx ly ux uy
    dict lappend columns [format %.3f $lx] [list $ly $uy [pin_side $bank] $ux]
  }
  set column_xs [lsort -real [dict keys $columns]]
  expect {[llength $column_xs] == 6} "store: [llength $column_xs] bank columns"
  set counts {}
  set short_columns {}
  set index 0
  foreach x $column_xs {
    set banks [lsort -real -index 0 [dict get $columns $x]]
    lappend counts [llength $banks]
    set bottom [lindex $banks 0 0]
    set top [lindex $banks end 1]
    set stacked 1
    for {set row 1} {$row < [llength $banks]} {incr row} {
      if {abs([lindex $banks $row 0] - [lindex $banks [expr {$row - 1}] 1] - $spec_bank_gap) > 1e-3} {
        set stacked 0
      }
    }
    set sides [lsort -unique [lmap bank $banks {lindex $bank 2}]]
    set south_gap [expr {$bottom - $core_ly}]
    set north_gap [expr {$core_uy - $top}]
    expect {$stacked} "store column $index: banks stacked $spec_bank_gap um apart"
    expect {$south_gap < 1e-3 || $north_gap < 1e-3} [format "store column %d: flush with an edge (gaps %.2f south, %.2f north)" \
      $index $south_gap $north_gap]
    expect {($south_gap < 1e-3 || $south_gap >= $spec_column_gap) && ($north_gap < 1e-3 || $north_gap >= $spec_column_gap)} \
      "store column $index: gaps to the core edge are 0 or at least $spec_column_gap um"
    expect {[llength $sides] == 1 && $sides eq [expr {$index % 2 == 0 ? "east" : "west"}]} \
      "store column $index: pins face [join $sides] toward its pair's channel"
    if {[llength $banks] == 2} {
      lappend short_columns $index
      expect {$south_gap < 1e-3} "store column $index: short column leaves its room at the north end"
    }
    set column_right($index) [lindex $banks 0 3]
    incr index
  }
  expect {[lsort -integer $counts] eq {2 2 3 3 3 3}} "store: columns of [join $counts {, }] banks"
  expect {[llength $short_columns] == 2 && [lindex $short_columns 0] % 2 == 0 && [lindex $short_columns 1] == [lindex $short_columns 0] + 1} \
    "store: the short columns form one pair"
  for {set pair 0} {$pair < 3 && [llength $column_xs] == 6} {incr pair} {
    set channel [expr {[lindex $column_xs [expr {2 * $pair + 1}]] - $column_right([expr {2 * $pair}])}]
    expect {$channel >= [lindex $spec_channel 0] && $channel <= [lindex $spec_channel 1]} \
      [format "store pair %d: channel %.2f um" $pair $channel]
  }
  set store_lx [lindex $column_xs 0]
  set store_ux $column_right(5)
} else {
  # three columns: a face-to-face pair, and a short column with its own channel back to back with it
  set columns [dict create]
  foreach bank [dict get $by_master $store_master] {
    lassign [box_um [$bank getBBox]] lx ly ux uy
    dict lappend columns [format %.3f $lx] [list $ly $uy [pin_side $bank] $ux]
  }
  set column_xs [lsort -real [dict keys $columns]]
  expect {[llength $column_xs] == 3} "store: [llength $column_xs] bank columns"
  set counts {}
  set index 0
  foreach x $column_xs {
    set banks [lsort -real -index 0 [dict get $columns $x]]
    lappend counts [llength $banks]
    set stacked 1
    for {set row 1} {$row < [llength $banks]} {incr row} {
      if {abs([lindex $banks $row 0] - [lindex $banks [expr {$row - 1}] 1] - $spec_bank_gap) > 1e-3} {
        set stacked 0
      }
    }
    set sides [lsort -unique [lmap bank $banks {lindex $bank 2}]]
    set south_gap [expr {[lindex $banks 0 0] - $core_ly}]
    set north_gap [expr {$core_uy - [lindex $banks end 1]}]
    if {$column_layout eq "full" && [llength $banks] > 2} {
      # a long column spans the core, and its bank gaps are corridors
      set gaps {}
      set narrow 0
      for {set row 1} {$row < [llength $banks]} {incr row} {
        set gap [expr {[lindex $banks $row 0] - [lindex $banks [expr {$row - 1}] 1]}]
        lappend gaps [format %.3f $gap]
        if {$gap < $spec_bank_gap - 1e-3} {
          incr narrow
        }
      }
      expect {$narrow == 0} "store column $index: banks [join $gaps {, }] um apart, at least $spec_bank_gap um"
      expect {$south_gap < 1e-3 && $north_gap < 1e-3} \
        [format "store column %d: flush with both edges (gaps %.2f south, %.2f north)" $index $south_gap $north_gap]
    } else {
      expect {$stacked} "store column $index: banks stacked $spec_bank_gap um apart"
      expect {$south_gap < 1e-3} [format "store column %d: flush with the south edge (gap %.2f)" $index $south_gap]
      expect {$north_gap >= $spec_column_gap} [format "store column %d: %.2f um free at the north end" $index $north_gap]
    }
    expect {[llength $sides] == 1} "store column $index: pins face [join $sides]"
    set column_side($index) [lindex $sides 0]
    set column_left($index) $x
    set column_right($index) [lindex $banks 0 3]
    incr index
  }
  if {[llength $column_xs] == 3} {
    lassign [lsort -integer $counts] fewest
    set short [lsearch -exact $counts $fewest]
    expect {[lsort -integer $counts] eq {2 3 3}} "store: columns of [join $counts {, }] banks"
    expect {$short != 1} "store: the short column $short stands at an end"
    set pair [expr {$short == 0 ? {1 2} : {0 1}}]
    lassign $pair west east
    set channel [expr {$column_left($east) - $column_right($west)}]
    expect {$column_side($west) eq "east" && $column_side($east) eq "west"} "store: columns $west and $east face each other"
    expect {$channel >= [lindex $spec_pair_channel 0] && $channel <= [lindex $spec_pair_channel 1]} \
      [format "store pair: channel %.2f um" $channel]
    if {$short == 0} {
      set back [expr {$column_left(1) - $column_right(0)}]
      set own [expr {$column_left(0) - [lindex $spec_store_zone 0]}]
      expect {$column_side(0) eq "west"} "store: the short column faces west, into its own channel"
    } else {
      set back [expr {$column_left(2) - $column_right(1)}]
      set own [expr {[lindex $spec_store_zone 1] - $column_right(2)}]
      expect {$column_side(2) eq "east"} "store: the short column faces east, into its own channel"
    }
    expect {abs($back - $spec_bank_gap) < 0.05} [format "store: back-to-back columns %.3f um apart" $back]
    expect {$own >= [lindex $spec_channel 0] && $own <= [lindex $spec_channel 1]} \
      [format "store short column: own channel %.2f um" $own]
    expect {$column_left(0) >= [lindex $spec_store_zone 0] - 1e-3 && $column_right(2) <= [lindex $spec_store_zone 1] + 1e-3} \
      [format "store: columns within the zone of release 3.0 (%.3f to %.3f um)" $column_left(0) $column_right(2)]
  }
  set store_lx [lindex $column_xs 0]
  set store_ux $column_right([expr {[llength $column_xs] - 1}])
}

# peer state and elastic buffers
set clock_pin [$block findBTerm core_clk]
lassign [box_um [$clock_pin getBBox]] clock_lx clock_ly clock_ux clock_uy
foreach macro [dict get $by_master fakeregfile_128x64] {
  lassign [box_um [$macro getBBox]] lx ly ux uy
  expect {[pin_side $macro] eq "west"} "peer macro [$macro getName]: upright, facing west"
  expect {$lx >= $store_ux} "peer macro [$macro getName]: east of the store"
  set clearance [expr {max($clock_lx - $ux, max($ly - $clock_uy, $clock_ly - $uy))}]
  expect {$clearance >= $spec_clock_pin_clearance} [format "peer macro %s: %.1f um clear of core_clk" [$macro getName] $clearance]
}
set band_height [expr {$core_height / 4.0}]
foreach macro [dict get $by_master fakeregfile_32x46] {
  regexp {u_ebuf(\d)} [$macro getName] -> lane
  lassign [box_um [$macro getBBox]] lx ly ux uy
  set centre [expr {($ly + $uy) / 2.0}]
  set band_top [expr {$core_uy - $lane * $band_height}]
  expect {[pin_side $macro] eq "west"} "lane macro [$macro getName]: pins toward the lane logic"
  expect {$centre <= $band_top && $centre >= $band_top - $band_height} "lane macro [$macro getName]: in lane $lane's band"
  expect {$ux <= $store_lx} "lane macro [$macro getName]: west of the store"
}

# zones of the derivative's own outline
# The AGC group spans the middle zone, and the correction and estimator groups start east of the store zone.
if {$own_outline} {
  set agc [$block findRegion agc]
  expect {$agc ne "NULL" && $agc ne ""} "zones: AGC group present"
  if {$agc ne "NULL" && $agc ne ""} {
    lassign [box_um [lindex [$agc getBoundaries] 0]] west_end - store_start -
    lassign $spec_store_zone store_zone_lx store_zone_ux
    set west_width [expr {$west_end - $core_lx}]
    set middle_width [expr {$store_start - $west_end}]
    set east_width [expr {$core_ux - $store_zone_ux}]
    expect {abs($west_width - $spec_zone_width) <= $zone_tolerance + 1e-6 &&
      abs($middle_width - $spec_zone_width) <= $zone_tolerance + 1e-6 && abs($store_start - $store_zone_lx) < 1e-3} \
      [format "zones: west %.3f um, middle %.3f um, store %.3f to %.3f um, east %.3f um" \
      $west_width $middle_width $store_start $store_zone_ux $east_width]
    foreach name {correction estimator} {
      set region [$block findRegion $name]
      set outside 1
      if {$region ne "NULL" && $region ne ""} {
        set outside 0
        foreach box [$region getBoundaries] {
          lassign [box_um $box] lx ly ux uy
          if {$lx < $store_zone_ux - 1e-3 || $ux > $core_ux + 1e-3} {
            incr outside
          }
        }
      }
      expect {$outside == 0} "zones: $name group in the east zone"
    }
    foreach macro [dict get $by_master fakeregfile_128x64] {
      lassign [box_um [$macro getBBox]] lx ly ux uy
      expect {$lx >= $store_zone_ux - 1e-3} "zones: peer macro [$macro getName] in the east zone"
    }
    set zone_range [dict create west [list $core_lx $west_end] middle [list $west_end $store_start] \
      store [list $store_zone_lx $store_zone_ux] packet [list $store_zone_lx $store_zone_ux] \
      east [list $store_zone_ux $core_ux]]
    set astray {}
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([a-z]+)\d+_} [$inst getName] -> zone] || ![dict exists $zone_range $zone]} {
        continue
      }
      lassign [box_um [$inst getBBox]] lx ly ux uy
      lassign [dict get $zone_range $zone] low high
      if {$lx < $low - 1e-3 || $ux > $high + 1e-3} {
        lappend astray [$inst getName]
      }
    }
    expect {[llength $astray] == 0} \
      "zones: every spare in its group's zone[expr {[llength $astray] ? " ([lrange $astray 0 4])" : ""}]"
  }
}

# pins by edge
proc pin_edge {bterm} {
  lassign [box_um [$bterm getBBox]] lx ly ux uy
  set die [$::block getDieArea]
  set tolerance 0.5
  if {$lx - [$die xMin] / $::dbu < $tolerance} {
    return [list west [expr {($ly + $uy) / 2.0}]]
  } elseif {[$die xMax] / $::dbu - $ux < $tolerance} {
    return [list east [expr {($ly + $uy) / 2.0}]]
  } elseif {$ly - [$die yMin] / $::dbu < $tolerance} {
    return [list south [expr {($lx + $ux) / 2.0}]]
  } elseif {[$die yMax] / $::dbu - $uy < $tolerance} {
    return [list north [expr {($lx + $ux) / 2.0}]]
  }
  return [list inside 0]
}

set pin_faults [dict create]
set top_pin_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
  lassign [pin_edge $bterm] edge position
  set expected ""
  if {[regexp {^rx(\d)_} $name -> lane]} {
    set band_top [expr {$core_uy - $lane * $band_height}]
    set expected west
    set inside [expr {$position <= $band_top && $position >= $band_top - $band_height}]
  } elseif {[string match fft_out_* $name]} {
    set expected east
    set inside [expr {$position > $core_cy}]
  } elseif {[string match dmrs_in_* $name]} {
    set expected east
    set inside [expr {$position < $core_cy}]
  } elseif {$name in {core_clk core_rst_n}} {
    set expected east
    set inside [expr {abs($position - $core_cy) <= 5.0}]
  } elseif {[string match pkt_* $name]} {
    set expected north
    set inside 1
  } elseif {[string match agc_* $name] || [string match scan_* $name]} {
    set expected south
    set inside 1
  }
  if {$expected eq ""} {
    dict lappend pin_faults "no side planned" $name
  } elseif {$edge ne $expected || !$inside} {
    dict lappend pin_faults "off its $expected place" $name
  }
}
expect {[dict size $pin_faults] == 0} "pins: every interface on its edge[expr {[dict size $pin_faults] ? " ($pin_faults)" : ""}]"
expect {$top_pin_layer <= $spec_top_layer} "pins: signal pins on M$top_pin_layer or below"

# utilization at the floorplan, from the synthesized cell area kept in the database
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
expect {$property ne "NULL" && $property ne ""} "floorplan: synthesized cell area recorded"
if {$property ne "NULL" && $property ne ""} {
  set utilization [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  if {$own_outline} {
    # the outline is the specification's for the die goal, so the utilization follows from it
    puts [format "note  floorplan: utilization %.3f on the planned outline" $utilization]
  } else {
    set at_least_height [expr {$core_height < $spec_min_core_height + 2.2}]
    expect {abs($utilization - $spec_utilization) <= $spec_utilization_tolerance || ($at_least_height && $utilization < $spec_utilization)} \
      [format "floorplan: utilization %.3f" $utilization]
  }
}

# standard cells: keep-outs and taps
set placed 0
set row_taps [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set row [format %.3f $ly]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend row_taps $row [expr {($lx + $ux) / 2.0}]
  } else {
    lappend cells [list $row $lx $ly $ux $uy [$inst getName]]
    incr placed
  }
}
set in_halo {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mlx mly mux muy
  foreach cell $cells {
    lassign $cell row lx ly ux uy name
    if {$lx < $mux + $spec_keep_out - 1e-6 && $ux > $mlx - $spec_keep_out + 1e-6 &&
        $ly < $muy + $spec_keep_out - 1e-6 && $uy > $mly - $spec_keep_out + 1e-6} {
      lappend in_halo $name
    }
  }
}
expect {[llength $in_halo] == 0} "keep-outs: no cell within $spec_keep_out um of a macro[expr {[llength $in_halo] ? " ([lrange $in_halo 0 4])" : ""}]"
set far 0
foreach cell $cells {
  lassign $cell row lx ly ux uy name
  set reach 1e9
  if {[dict exists $row_taps $row]} {
    foreach tap [dict get $row_taps $row] {
      set reach [expr {min($reach, max(abs($tap - $lx), abs($tap - $ux)))}]
    }
  }
  if {$reach > $spec_tap_reach} {
    incr far
  }
}
expect {$far == 0} "taps: every cell within $spec_tap_reach um of a tap in its row ($far beyond)"

# Gray pointer groups
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion gray_lane$lane]
  expect {$region ne "NULL" && $region ne ""} "gray_lane$lane: placement group present"
  if {$region eq "NULL" || $region eq ""} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lassign [box_um $box] glx gly gux guy
  set members [$region getRegionInsts]
  set outside 0
  foreach inst $members {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {[$inst isPlaced] && ($lx < $glx - 1e-6 || $ux > $gux + 1e-6 || $ly < $gly - 1e-6 || $uy > $guy + 1e-6)} {
      incr outside
    }
  }
  set band_top [expr {$core_uy - $lane * $band_height}]
  expect {[llength $members] >= 36 && $outside == 0} "gray_lane$lane: [llength $members] cells, $outside outside its box"
  expect {$gly >= $band_top - $band_height && $guy <= $band_top && $gux < $store_lx} "gray_lane$lane: in the band, west of the store"
}

# spare cells
# Every spare is fixed in place with its inputs on a tie cell, and every spare flop has a clock.
set spare_groups [dict create]
set spare_count 0
set spare_area 0.0
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^spare_([a-z]+)(\d+)_} $name -> zone number]} {
    dict set spare_groups $zone$number $zone
  } else {
    lappend spare_faults "$name not named by its group"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend spare_faults "$name not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      lappend spare_faults "$name/$pin open"
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$pin eq "CLK" && $tied || $pin ne "CLK" && !$tied} {
      lappend spare_faults "$name/$pin on [$net getName]"
    }
  }
}
set spare_zones [lsort -unique [dict values $spare_groups]]
set share 0.0
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property ne "NULL" && $property ne ""} {
  set share [expr {$spare_area / [$property getValue]}]
}
expect {$spare_count > 0 && $share >= 0.5 * $spare_share && $share <= 2.0 * $spare_share} \
  [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the synthesized cell area" [dict size $spare_groups] \
  $spare_count $spare_area [expr {100.0 * $share}]]
expect {[llength $spare_faults] == 0} \
  "spares: fixed, inputs tied, flops clocked[expr {[llength $spare_faults] ? " ([lrange $spare_faults 0 4])" : ""}]"
foreach zone {west middle east packet} {
  expect {$zone in $spare_zones} "spares: groups in the $zone zone"
}

# scan chains, once the cells are placed
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net behind a chain of buffers
proc source_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [source_through_buffers [[$inst findITerm A] getNet]]
      }
    }
  }
  return $net
}

# the ports that a net reaches through buffers
proc ports_through_buffers {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend ports {*}[ports_through_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $ports
}

if {$placed > 0} {
  foreach {domain port} {core core_clk lane0 rx0_clk lane1 rx1_clk lane2 rx2_clk lane3 rx3_clk} {
    set frontier [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
          set domain_of([$inst getName]) $domain
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  set chained 0
  set chained_spares {}
  set scan_mode_net [[$block findBTerm scan_mode] getNet]
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 4 ? "core" : "lane[expr {$chain - 4}]"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set domains {}
    set last ""
    set ends ""
    while {1} {
      set next ""
      set gate ""
      foreach iterm [loads_through_buffers $net] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        } elseif {[string match AND2* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      incr length
      set name [$next getName]
      if {[string match spare_* $name]} {
        lappend chained_spares $name
      }
      lappend domains [expr {[info exists domain_of($name)] ? $domain_of($name) : "none"}]
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$length > $scan_flops} {
        break
      }
    }
    set domains [lsort -unique $domains]
    if {$gate ne ""} {
      set ends [ports_through_buffers [[$gate findITerm Y] getNet]]
      set gated [expr {[source_through_buffers [[$gate findITerm A] getNet]] eq $scan_mode_net || \
        [source_through_buffers [[$gate findITerm B] getNet]] eq $scan_mode_net}]
    } else {
      set gated 0
    }
    set first_stage 0
    if {$last ne ""} {
      set driver ""
      foreach iterm [[[$last findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [info exists domain_of([$driver getName])] && $domain_of([$driver getName]) ne $domain} {
        set first_stage 1
      }
    }
    incr chained $length
    expect {$length > 0 && $domains eq $domain} "scan chain $chain: $length flops in [join $domains]"
    set scan_port "scan_out\[$chain\]"
    expect {$gated && $scan_port in $ends} "scan chain $chain: ends on scan_out through a gate with scan_mode"
    expect {!$first_stage} "scan chain $chain: does not end on a synchronizer's first stage"
  }
  expect {$chained == $scan_flops} "scan chains: $chained of $scan_flops scan flops"
  expect {[llength $chained_spares] == 0} \
    "scan chains: no spare cell on a chain[expr {[llength $chained_spares] ? " ([lrange $chained_spares 0 4])" : ""}]"

  set scan_enable_net [[$block findBTerm scan_en] getNet]
  set reached [dict create]
  foreach iterm [loads_through_buffers $scan_enable_net] {
    dict set reached [[$iterm getInst] getName] 1
  }
  set unreached 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        ![dict exists $reached [$inst getName]]} {
      incr unreached
    }
  }
  expect {$unreached == 0} "scan_en: reaches every scan flop through buffers ($unreached not)"
} else {
  puts "note  cells not placed yet: scan chains not judged"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
