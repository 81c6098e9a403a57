source flow/settings.tcl
source $::env(PNR_HOOKS)/cts.tcl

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

# The tree builder moves a cell of the clock network toward the middle of its sinks, and took the core mux
# 125 um into the store. The muxes are legalized beside their pins and fixed there, in SLVT like the trunk.
detailed_placement
dict for {domain net} $root_nets {
  set mux [driver_of $net]
  regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] _ASAP7_75t_SL fast
  $mux swapMaster [[ord::get_db] findMaster $fast]
  $mux setPlacementStatus FIRM
}

# placement groups step aside while the trees are built
# A group keeps every other cell out of its boxes, so the legalizer pushed the leaf buffers of the correction
# and estimator registers out of their groups, up to 80 um from their sinks. The groups are taken down here
# and put back with the same boxes once the trees stand.
set groups {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend groups [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# trees from each root
# The macro clock pins stay on their clock nets, so the builder places the banks, the peer-state words and
# the elastic buffers among the register leaves and balances them with the registers.
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $tree_buffers \
  -sink_clustering_max_diameter $clock_cluster_span -apply_ndr half \
  {*}[tree_options $clock_skew_aim $clock_sink_slew $clock_gate_copies]

# macro clock gates
# The tree builder hangs each macro's clock gate on a leaf as it would a register, so the macro pin came one gate
# delay after the registers that launch into it, and behind some gates it added a buffer. Each gate moves up to the
# branch net that fed its leaf buffer and stands beside the macro's clock pin, where it drives the pin alone in place
# of a leaf buffer. A leaf buffer left without loads goes.
set macro_gate_cell $::macro_gate_cell
proc macro_clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $::macro_gate_pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved_gates 0
set removed_leaves 0
foreach gate [macro_clock_gates] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffers 1
  while {$buffers} {
    set buffers 0
    foreach iterm [$gated_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $gated_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed_leaves
      set buffers 1
      break
    }
  }
  set macro_pin ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq "" || [llength [$gated_net getITerms]] != 2} {
    error "[$gate getName] does not drive its macro's clock pin alone"
  }

  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      incr removed_leaves
    }
  }

  $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
  lassign [pin_centre $macro_pin] x y
  set width [[$gate getMaster] getWidth]
  set macro_box [[$macro_pin getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $width - $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  $gate setLocation [expr {max([$core xMin], min($x, [$core xMax] - $width))}] $y
  $gate setPlacementStatus PLACED
  incr moved_gates
}
puts "macro clock gates moved to their branch nets: $moved_gates, leaf buffers taken out: $removed_leaves"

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
    hold_net_layers [$net getName] $trunk_layers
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

# branches
# Every core net that feeds other tree cells, below the trunk too, keeps to the trunk layers. On the lower
# ones such a net detours around the banks, which block M1 to M4: after routing, sinks behind the store
# channels came 29 ps later than the estimate, against 5 to 10 ps elsewhere.
set branch_nets 0
set frontier [list [dict get $root_nets core]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set loads {}
  set feeds_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
      set feeds_sinks 1
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend loads [$iterm getInst]
    }
  }
  if {!$feeds_sinks && [llength $loads] > 0} {
    hold_net_layers [$net getName] $trunk_layers
    incr branch_nets
  }
  foreach inst $loads {
    lappend frontier [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  }
}
puts "core clock nets on $trunk_layers: $branch_nets"

# placement groups back, with the clock buffers that stand in their boxes
foreach group $groups {
  lassign $group name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $region addInst $inst
  }
}
puts "clock cells joining placement groups: [join_regions]"

source flow/scan_reorder.tcl
puts "pointer nets held from repairs: [hold_pointer_paths]"

# timing with the tree built
# Hold is repaired once, on the global routes, where the clock wires are nearer to their final delay.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup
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
