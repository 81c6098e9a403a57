# store read select
# Each bank's read data passes an AND-OR with the other banks of its column pair, then an OR of the three pairs
# into the read register, one cycle after the bank clock. The cells are found from the banks' output pins forward
# to the first registers, whatever synthesis named them. A cell reached from the banks of one pair stands in that
# pair's channel, and a cell reached from several pairs (the final OR) and the read registers stand in the middle
# channel, each at the mean height of what drives it, so no bit's path crosses the store twice. They are moved
# after global placement and before any repair, and legalizing then shifts them by a few sites at most. Fences in
# the channels were tried and pushed the store's address logic and the packet unit out to the fence edges.
# The derivative has two select groups, the facing pair and the short column, in place of the three pairs, and its
# final OR stands in the pair's channel (select_groups and select_final_group in flow/settings.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master} {
    lappend banks $inst
  }
}
set column_edges [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set pair_of [dict create]
if {$level eq "sl_resync"} {
  # column pairs from the bank positions, west to east
  if {[llength $column_edges] != 6} {
    error "the banks stand in [llength $column_edges] columns, not 6"
  }
  foreach pair {0 1 2} {
    set west_edge [expr {[lindex $column_edges [expr {2 * $pair}]] + $bank_width}]
    set east_edge [lindex $column_edges [expr {2 * $pair + 1}]]
    set channel_x($pair) [expr {($west_edge + $east_edge) / 2}]
  }
  foreach bank $banks {
    dict set pair_of [$bank getName] [expr {[lsearch -exact $column_edges [[$bank getBBox] xMin]] / 2}]
  }
  set final_pair 1
} else {
  # select groups by bank index, each in the channel that its banks' pins face
  # A group of two columns has the channel between them. A group of one column has its channel on the pin side.
  set bank_of [dict create]
  foreach bank $banks {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$bank getName] -> index]} {
      error "bank [$bank getName] has no index"
    }
    dict set bank_of $index $bank
  }
  set pair 0
  foreach group $select_groups {
    set edges [lsort -integer -unique [lmap index $group {[[dict get $bank_of $index] getBBox] xMin}]]
    set first [dict get $bank_of [lindex $group 0]]
    if {[llength $edges] == 2} {
      set channel_x($pair) [expr {([lindex $edges 0] + $bank_width + [lindex $edges 1]) / 2}]
    } elseif {[llength $edges] == 1 && [$first getOrient] eq "R0"} {
      set channel_x($pair) [expr {[lindex $edges 0] - round($bank_channel * $dbu / 2)}]
    } elseif {[llength $edges] == 1} {
      set channel_x($pair) [expr {[lindex $edges 0] + $bank_width + round($bank_channel * $dbu / 2)}]
    } else {
      error "select group $pair stands in [llength $edges] columns"
    }
    foreach index $group {
      dict set pair_of [[dict get $bank_of $index] getName] $pair
    }
    incr pair
  }
  if {[dict size $pair_of] != [llength $banks]} {
    error "select_groups name [dict size $pair_of] of the [llength $banks] banks"
  }
  set final_pair $select_final_group
}

# fan-out cone of the bank outputs, with the pairs that reach each cell
set select_pairs [dict create]
set select_cells [dict create]
set read_registers [dict create]
set bank_outputs 0
foreach bank $banks {
  set pair [dict get $pair_of [$bank getName]]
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
# The derivative's banks hold two words a row, and its read-modify-write takes the selected word into a register of
# its own beside the read register.
set word_bits [expr {$level eq "sl_resync" ? $bank_outputs : $bank_outputs / 2}]
set word_registers [llength [lsearch -all -glob [dict keys $read_registers] u_store.rd_data_q*]]
if {$word_registers != $word_bits || ($level eq "sl_resync" && [dict size $read_registers] != $word_bits)} {
  error "the bank outputs reach $word_registers read registers, not one for each of the $word_bits bits of a word"
}
foreach name [dict keys $read_registers] {
  if {![string match u_store.* $name]} {
    error "the bank outputs reach $name, outside the store"
  }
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
set moved [dict create]
foreach pair [array names channel_x] {
  dict set moved $pair 0
}
dict for {name inst} [dict merge $select_cells $read_registers] {
  set pairs [expr {[dict exists $select_pairs $name] ? [dict get $select_pairs $name] : {final}}]
  set pair [expr {[llength $pairs] == 1 && $pairs ne "final" ? [lindex $pairs 0] : $final_pair}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$channel_x($pair) - $width / 2}] [dict get $height $name]
  $inst setPlacementStatus PLACED
  dict incr moved $pair
}
puts "store read select: [dict size $select_cells] cells and [dict size $read_registers] registers, placed\
  [join [lmap pair [lsort [dict keys $moved]] {string cat [dict get $moved $pair] " in channel " $pair}] {, }]"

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
