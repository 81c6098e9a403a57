source flow/settings.tcl

load_stage $results_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# clock roots: each domain's clock mux moves beside its clock pin
set root_nets [dict create]
foreach {domain port} {core core_clk lane0 rx0_clk lane1 rx1_clk lane2 rx2_clk lane3 rx3_clk} {
  set bterm [$block findBTerm $port]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {max([$core xMin] + 3 * $dbu, min($x, [$core xMax] - 3 * $dbu))}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
    }
  }
  $mux setLocation $x $y

  # the select inverter, which drives the mux alone, goes with it
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
      set select [driver_of [$iterm getNet]]
      if {$select ne ""} {
        $select setLocation $x $y
      }
    }
  }
  dict set root_nets $domain [[$mux findITerm Y] getNet]
}

# macro clock pins leave the tree builder and join the register tree afterwards
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set domain ""
      dict for {name root_net} $root_nets {
        if {$net eq $root_net} {
          set domain $name
        }
      }
      if {$domain eq ""} {
        error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is on no clock root"
      }
      lappend macro_pins [list $iterm $domain]
      $iterm disconnect
    }
  }
}

# trees from each root, the core one with SLVT buffers at its top
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $tree_buffers -max_skew $clock_skew_aim -apply_ndr half

# trunk
# The core tree's top levels carry the clock from the east edge across the store: they become SLVT and are
# routed on the upper layers at double width and spacing.
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
set level_nets [list [dict get $root_nets core]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set next {}
  foreach net $level_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL fast
      $inst swapMaster [[ord::get_db] findMaster $fast]
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set level_nets $next
}

# macro clock pins on the register tree
# Each pin gets a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer, so the
# macro sits at the same depth as the registers around it.
proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
          dict set leaves [$driver getName] $driver
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

dict for {domain net} $root_nets {
  set leaves($domain) [leaf_buffers $net]
}
set index 0
foreach entry $macro_pins {
  lassign $entry iterm domain
  lassign [centre [$iterm getBBox]] x y
  lassign [centre [[$iterm getInst] getBBox]] macro_x macro_y
  set x [expr {$x + ($x < $macro_x ? -1 : 1) * round(($macro_halo + 0.5) * $dbu)}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves($domain) {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tree_buffers end]] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# timing with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
puts "cells joining placement groups: [join_regions]"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
puts "cells joining placement groups: [join_regions]"
detailed_placement
check_placement -verbose

save_stage 5_cts
report_stage 5_cts
set report $reports_dir/5_cts_clocks.txt
report_clock_skew > $report
foreach clock {CORE_CLK RXCLK0 RXCLK1 RXCLK2 RXCLK3} {
  report_clock_latency -clock $clock >> $report
}
report_cts -out_file $reports_dir/5_cts_tree.txt
