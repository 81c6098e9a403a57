source flow/settings.tcl
source scripts/integration/ports.tcl

set views_dir [env_or VIEWS_DIR $results_dir/views]
set trial_dir [env_or TRIAL_DIR $results_dir/integration]
file mkdir $trial_dir

set failures 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 2
  }
}

# kit and block abstract
need_file $views_dir/$design.lef
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design.lef

set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set master [$db findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  puts "FAIL  $design.lef holds no macro $design"
  exit 2
}
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
expect {[$master getType] eq "BLOCK"} [format "abstract: class %s, %.2f x %.2f um" [$master getType] $width $height]

# expected pins, one entry a bit
set expected [dict create]
foreach {name bits direction edge group} $block_ports {
  if {$bits == 1} {
    dict set expected $name [list $direction $edge]
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict set expected $name\[$bit\] [list $direction $edge]
    }
  }
}

# side of a pin shape on the abstract's outline, or inside when it touches none
proc shape_side {box} {
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if {$lx == 0} {
    return west
  } elseif {$ux == [$::master getWidth]} {
    return east
  } elseif {$ly == 0} {
    return south
  } elseif {$uy == [$::master getHeight]} {
    return north
  }
  return inside
}

# pins
# The abstract blocks every layer over the whole die, so a pin is reached only where it meets the outline.
set lane_band [expr {$height / 4.0}]
set centre_tolerance 5.0
set missing [dict keys $expected]
set extra {}
set faults {}
set supplies {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supplies $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  if {![dict exists $expected $name]} {
    lappend extra $name
    continue
  }
  set missing [lsearch -all -inline -not -exact $missing $name]
  lassign [dict get $expected $name] direction edge
  set io [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  if {[$mterm getIoType] ne $io} {
    lappend faults "$name is [$mterm getIoType], not $io"
  }

  set sides {}
  set centre {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      dict set pin_layers [$layer getName] 1
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
        lappend faults "$name is on [$layer getName]"
      }
      lappend sides [shape_side $box]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $centre] == 0} {
    lappend faults "$name has no shape"
    continue
  }
  set y [lindex $centre 1]
  lassign [split $edge -] side half
  set edges [lsearch -all -inline -not -exact [lsort -unique $sides] inside]
  if {[llength $edges] == 0} {
    lappend faults "$name does not reach the outline"
    continue
  }
  if {$side ni $edges} {
    lappend faults "$name on the [join $edges {, }] edge, not the $side"
    continue
  }
  set inside 1
  switch $half {
    north {
      set inside [expr {$y > $height / 2.0}]
      set place "north half"
    }
    south {
      set inside [expr {$y < $height / 2.0}]
      set place "south half"
    }
    centre {
      set inside [expr {abs($y - $height / 2.0) <= $centre_tolerance}]
      set place centre
    }
  }
  # lane n has the n-th quarter of the west edge from the north, in the PHY's order
  if {[regexp {^rx(\d)_} $name -> lane]} {
    set band_top [expr {$height - $lane * $lane_band}]
    set inside [expr {$y <= $band_top && $y >= $band_top - $lane_band}]
    set place "lane $lane quarter"
  }
  if {!$inside} {
    lappend faults [format "%s at y %.2f um, off the %s of the %s edge" $name $y $place $side]
  }
}
expect {[llength $missing] == 0} "pins: every port of the interface present[expr {[llength $missing] ? " (missing [lrange $missing 0 9])" : ""}]"
expect {[llength $extra] == 0} "pins: no port beyond the interface[expr {[llength $extra] ? " ($extra)" : ""}]"
foreach fault $faults {
  puts "FAIL  pin $fault"
  incr failures
}
if {[llength $faults] == 0} {
  puts "ok    pins: [expr {[dict size $expected] - [llength $missing]}] signal pins on their edges, on [lsort [dict keys $pin_layers]]"
}
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supplies $supply] ? [lsort [dict keys [dict get $supplies $supply]]] : {}}]
  expect {[llength $layers] > 0} "supply pin $supply on [expr {[llength $layers] ? $layers : "no layer"}]"
}

# stand-in of the PHY for placement only
# The PHY has no abstract of its own here. This one has the block's height, a nominal width and its pins on its
# east edge, level with the block's lane pins.
set phy_width 20.0
set phy_lef $trial_dir/phy_lanes_standin.lef
set lef [open $phy_lef w]
puts $lef "# Generated by scripts/integration/floorplan.tcl. Placement stand-in of the PHY lanes for the integration trial."
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS [expr {int($dbu)}] ;\nEND UNITS"
puts $lef "MACRO phy_lanes\n  CLASS BLOCK ;\n  FOREIGN phy_lanes 0 0 ;\n  SIZE $phy_width BY $height ;"
foreach {name bits direction edge group} $block_ports {
  if {$name ni $phy_ports} {
    continue
  }
  set io [expr {$direction eq "in" ? "OUTPUT" : "INPUT"}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pin [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || $mterm eq ""} {
      continue
    }
    set box [$mterm getBBox]
    set ly [expr {[$box yMin] / $dbu}]
    set uy [expr {[$box yMax] / $dbu}]
    set depth [expr {([$box xMax] - [$box xMin]) / $dbu}]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    puts $lef "  PIN $pin\n    DIRECTION $io ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$phy_width - $depth}] $ly $phy_width $uy]
    puts $lef "    END\n  END $pin"
  }
}
puts $lef "END phy_lanes\nEND LIBRARY"
close $lef
read_lef $phy_lef

# trial top
set top_netlist $trial_dir/trial_top.v
need_file $top_netlist
read_verilog $top_netlist
link_design trial_top
set block [ord::get_db_block]

# floorplan: PHY against the west edge, a channel for the FFT, L1 and gain wiring on the other three sides
set channel 20.0
set die_width [expr {$phy_width + $width + $channel}]
set die_height [expr {$height + 2 * $channel}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set phy [$block findInst u_phy]
set macro [$block findInst u_block]
$phy setLocation 0 [expr {round($channel * $dbu)}]
$macro setLocation [expr {round($phy_width * $dbu)}] [expr {round($channel * $dbu)}]
foreach inst [list $phy $macro] {
  $inst setOrient R0
  $inst setPlacementStatus FIRM
}

# every pin of the placed block joins its partner: a top port, or a PHY pin straight across the west edge
set block_box [$macro getBBox]
set unconnected {}
set apart {}
set phy_joined 0
set port_joined 0
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    lappend unconnected [$mterm getName]
    continue
  }
  set partner ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq $phy} {
      set partner $other
    }
  }
  if {$partner ne ""} {
    set own [$iterm getBBox]
    set far [$partner getBBox]
    if {[$far xMax] != [$block_box xMin] || [$far yMin] > [$own yMax] || [$far yMax] < [$own yMin]} {
      lappend apart [$mterm getName]
    }
    incr phy_joined
  } elseif {[llength [$net getBTerms]] == 1} {
    incr port_joined
  } else {
    lappend unconnected [$mterm getName]
  }
}
expect {[llength $unconnected] == 0} "top: every block pin on a net of the trial top[expr {[llength $unconnected] ? " (not [lrange $unconnected 0 9])" : ""}]"
set phy_bits 0
foreach {name bits direction edge group} $block_ports {
  if {$name in $phy_ports} {
    incr phy_bits $bits
  }
}
expect {[llength $apart] == 0 && $phy_joined == $phy_bits} \
  "top: $phy_joined lane pins face the PHY across the west edge[expr {[llength $apart] ? " (not [lrange $apart 0 9])" : ""}]"
puts [format "top: die %.2f x %.2f um, PHY stand-in %.1f um wide at the west, %d pins to top ports" \
  $die_width $die_height $phy_width $port_joined]
write_def $trial_dir/trial_top.def

if {$failures > 0} {
  puts "floorplan: $failures faults"
  exit 1
}
puts "floorplan: no faults"
