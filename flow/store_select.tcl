# store read select
# Each bank's read data passes an AND-OR with the other banks of its column pair, then an OR of the three pairs
# into the read register, one cycle after the bank clock. The cells are found from the banks' output pins forward
# to the first registers, whatever synthesis named them. A cell reached from the banks of one pair stands in that
# pair's channel, and a cell reached from several pairs (the final OR) and the read registers stand in the middle
# channel, each at the mean height of what drives it, so no bit's path crosses the store twice. They are moved
# after global placement and before any repair, and legalizing then shifts them by a few sites at most. Fences in
# the channels were tried and pushed the store's address logic and the packet unit out to the fence edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# column pairs from the bank positions, west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set column_edges [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
if {[llength $column_edges] != 6} {
  error "the banks stand in [llength $column_edges] columns, not 6"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
foreach pair {0 1 2} {
  set west_edge [expr {[lindex $column_edges [expr {2 * $pair}]] + $bank_width}]
  set east_edge [lindex $column_edges [expr {2 * $pair + 1}]]
  set channel_x($pair) [expr {($west_edge + $east_edge) / 2}]
}

# fan-out cone of the bank outputs, with the pairs that reach each cell
set select_pairs [dict create]
set select_cells [dict create]
set read_registers [dict create]
set bank_outputs 0
foreach bank $banks {
  set pair [expr {[lsearch -exact $column_edges [[$bank getBBox] xMin]] / 2}]
  set frontier {}
  foreach iterm [$bank getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set bank_outputs [expr {max($bank_outputs, [llength $frontier])}]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [$master isBlock]} {
        continue
      }
      set name [$inst getName]
      if {[$master isSequential]} {
        dict set read_registers $name $inst
        continue
      }
      if {[dict exists $select_pairs $name] && $pair in [dict get $select_pairs $name]} {
        continue
      }
      dict lappend select_pairs $name $pair
      dict set select_cells $name $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
if {[dict size $read_registers] != $bank_outputs} {
  error "the bank outputs reach [dict size $read_registers] registers, not one for each of the $bank_outputs bits"
}

# heights, from the bank pins forward: each cell at the mean height of its drivers in the cone
set height [dict create]
set pending [concat [dict values $select_cells] [dict values $read_registers]]
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set sum 0
    set count 0
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
          incr sum [box_centre_y [$driver getBBox]]
          incr count
        } elseif {[dict exists $select_cells [$source getName]]} {
          if {![dict exists $height [$source getName]]} {
            set ready 0
          } else {
            incr sum [dict get $height [$source getName]]
            incr count
          }
        }
      }
    }
    if {!$ready} {
      lappend waiting $inst
    } elseif {$count == 0} {
      error "[$inst getName] has no driver in the store read select"
    } else {
      dict set height [$inst getName] [expr {$sum / $count}]
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    error "the store read select has a loop through [[lindex $waiting 0] getName]"
  }
  set pending $waiting
}

# places
set moved [dict create 0 0 1 0 2 0]
dict for {name inst} [dict merge $select_cells $read_registers] {
  set pairs [expr {[dict exists $select_pairs $name] ? [dict get $select_pairs $name] : {1 2}}]
  set pair [expr {[llength $pairs] == 1 ? [lindex $pairs 0] : 1}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$channel_x($pair) - $width / 2}] [dict get $height $name]
  $inst setPlacementStatus PLACED
  dict incr moved $pair
}
puts "store read select: [dict size $select_cells] cells and [dict size $read_registers] registers, placed\
  [dict get $moved 0] west, [dict get $moved 1] middle, [dict get $moved 2] east"

# select lines
# Each bank's select register drives its 128 AND-OR cells through buffers that placement strung along the cells'
# old places, 660 ps deep in one trial. The buffers between the register and the cells are taken out, the register
# (and an inverter behind it) moves to the middle of its cells, and the repair that follows builds each line anew.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set line_buffers [dict create]
set line_drivers [dict create]
dict for {name inst} $select_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && ![dict exists $select_cells [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set line_buffers [$driver getName] $driver
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && ![[$driver getMaster] isBlock] && ![dict exists $select_cells [$driver getName]]} {
      dict set line_drivers [$driver getName] $driver
    }
  }
}
dict for {name buffer} $line_buffers {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
dict for {name driver} $line_drivers {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $driver setLocation $x $y
  if {[string match INV* [[$driver getMaster] getName]]} {
    set register [net_driver [[$driver findITerm A] getNet]]
    if {$register ne "" && [[$register getMaster] isSequential] && [[[$driver findITerm A] getNet] getITermCount] == 2} {
      $register setLocation $x $y
    }
  }
}
puts "store select lines: [dict size $line_drivers] drivers moved, [dict size $line_buffers] buffers taken out"
