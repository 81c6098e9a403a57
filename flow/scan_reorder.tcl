# scan chains in the order of the clock tree
# The chains were stitched by location before the tree existed, so a hop often joined two leaf nets whose
# arrivals differ by up to the skew, and such a hop needed hold cells. Each chain keeps its flops, its ends and
# its last flop, and takes the flops in a walk down the clock tree, the nearest branch first at every level. A hop
# then changes leaf only where one leaf's flops end, and leaves a branch only where the branch's flops end. With
# the leaves taken by location alone, the hops between leaves that part five or more levels up met 20 to 30 ps of
# skew at FF.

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

# clock nets from the root down to the flop's leaf
proc clock_branches {flop} {
  set branches {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set branches [linsert $branches 0 [$net getName]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $branches
}

# flops grouped by their clock net at this level, the groups nearest first from here
proc tree_walk {entries level} {
  set groups [dict create]
  foreach entry $entries {
    lassign $entry branches flop
    set key [expr {$level < [llength $branches] ? [lindex $branches $level] : ""}]
    dict lappend groups $key $entry
  }
  if {[dict size $groups] == 1 && ![dict exists $groups ""]} {
    return [tree_walk $entries [expr {$level + 1}]]
  }
  set centres {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      lassign [flop_centre [lindex $entry 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centres [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $key]
  }
  set walk {}
  foreach key [nearest_tour $::here $centres] {
    set members [dict get $groups $key]
    if {$key eq ""} {
      set flops [nearest_tour $::here [lmap entry $members {list [flop_centre [lindex $entry 1]] [lindex $entry 1]}]]
      set ::here [flop_centre [lindex $flops end]]
      lappend walk {*}$flops
    } else {
      lappend walk {*}[tree_walk $members [expr {$level + 1}]]
    }
  }
  return $walk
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

  set leaves [dict create]
  set hops_before 0
  set previous_leaf ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    dict set leaves $leaf 1
  }

  # flops in tree order from the scan input, the nearest branch first at every level
  set here [flop_centre [lindex $order 0]]
  set entries {}
  foreach flop [lrange $order 0 end-1] {
    lappend entries [list [clock_branches $flop] $flop]
  }
  set new_order [tree_walk $entries 0]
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
