# scan chains in the order of the clock leaves
# The chains were stitched by location before the tree existed, so a hop often joined two leaf nets whose
# arrivals differ by up to the skew, and such a hop needed hold cells. Each chain keeps its flops, its ends and
# its last flop, and takes the flops leaf by leaf: a hop then changes leaf only where one leaf's flops end.

proc scan_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_input_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nearest first, from a point, over a list of {point item}
proc nearest_tour {start entries} {
  set tour {}
  set here $start
  while {[llength $entries] > 0} {
    set best 0
    set best_distance [distance $here [lindex $entries 0 0]]
    for {set i 1} {$i < [llength $entries]} {incr i} {
      set d [distance $here [lindex $entries $i 0]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set here [lindex $entries $best 0]
    lappend tour [lindex $entries $best 1]
    set entries [lreplace $entries $best $best]
  }
  return $tour
}

set reorder_report [open $reports_dir/5_cts_scan_order.txt w]
puts $reorder_report [format "%-6s %7s %7s %12s %12s" chain flops leaves "hops before" "hops after"]
for {set chain 0} {$chain < 8} {incr chain} {
  # the chain as stitched
  set order {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next [scan_input_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan chain $chain branches after [llength $order] flops"
    }
    set flop [lindex $next 0]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  set last [lindex $order end]

  # leaves of the chain, each with the centre of its flops
  set leaves [dict create]
  set hops_before 0
  set previous_leaf ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    if {$flop ne $last} {
      dict lappend leaves $leaf $flop
    }
  }
  set leaf_entries {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [flop_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend leaf_entries [list [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]] $leaf]
  }

  # leaves nearest first from the scan input, flops nearest first within each leaf
  set here [flop_centre [lindex $order 0]]
  set new_order {}
  foreach leaf [nearest_tour $here $leaf_entries] {
    set entries [lmap flop [dict get $leaves $leaf] {list [flop_centre $flop] $flop}]
    set flops [nearest_tour $here $entries]
    set here [flop_centre [lindex $flops end]]
    lappend new_order {*}$flops
  }
  lappend new_order $last
  if {[llength $new_order] != [llength $order]} {
    error "scan chain $chain: [llength $new_order] flops ordered of [llength $order]"
  }

  # stitch again, straight from each flop to the next
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $new_order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set hops_after 0
  set previous_leaf ""
  foreach flop $new_order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  puts $reorder_report [format "%-6d %7d %7d %12d %12d" $chain [llength $new_order] [dict size $leaves] $hops_before $hops_after]
}

# buffers left without loads by the new order
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr dropped
    }
  }
}
puts $reorder_report "buffers without loads taken out: $dropped"
close $reorder_report
