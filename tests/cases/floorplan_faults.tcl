source flow/settings.tcl

read_db $results_dir/4_place.odb
set block [ord::get_db_block]

# a bank turned away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    break
  }
}

# a lane input moved to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm rx0_data\[0\]] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y [$box yMin]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}

# a cell inside a macro's keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL" &&
      ![string match spare_* [$inst getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + 100}] [$macro_box yMin]
    break
  }
}

# lane 0's chain joined to a core flop
set lane_flop ""
set core_flop ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$lane_flop eq "" && [string match u_lane0.* [$inst getName]]} {
    set lane_flop $inst
  }
  if {$core_flop eq "" && [string match u_corr.* [$inst getName]]} {
    set core_flop $inst
  }
}
[$lane_flop findITerm SI] connect [[$core_flop findITerm QN] getNet]

# a spare flop spliced into lane 3's chain, and a spare gate with an open input
set spare_flop ""
set spare_gate ""
foreach inst [$block getInsts] {
  if {$spare_flop eq "" && [string match spare_west* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set spare_flop $inst
  }
  if {$spare_gate eq "" && [string match spare_*_nand2_* [$inst getName]]} {
    set spare_gate $inst
  }
}
foreach iterm [concat [$spare_flop getITerms] [$spare_gate getITerms]] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_lane3.* [$inst getName]]} {
    set chain_net [[$inst findITerm SI] getNet]
    [$spare_flop findITerm SI] connect $chain_net
    set spliced [odb::dbNet_create $block spare_fault_chain]
    [$spare_flop findITerm QN] connect $spliced
    [$inst findITerm SI] connect $spliced
    break
  }
}
$spare_gate setDoNotTouch 0
[$spare_gate findITerm A] disconnect

write_db $results_dir/check_faults.odb
