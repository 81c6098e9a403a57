source flow/settings.tcl

load_stage $results_dir/3_gplace.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock domain of every register, traced from its clock port through muxes, gates and buffers
set domain_ports {core core_clk lane0 rx0_clk lane1 rx1_clk lane2 rx2_clk lane3 rx3_clk}
foreach {domain port} $domain_ports {
  set frontier [list [port_net $port]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        set domain_of([$inst getName]) $domain
      } else {
        lappend frontier {*}[output_nets $inst]
      }
    }
  }
}

# a synchronizer's first stage is a register fed by a register of another domain
proc register_driver {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set chain_flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  if {![info exists domain_of($name)]} {
    error "scan flop $name has no clock domain"
  }
  set domain $domain_of($name)
  dict lappend chain_flops $domain $inst
  set source [register_driver [[$inst findITerm D] getNet]]
  if {$source ne "" && [info exists domain_of([$source getName])] && $domain_of([$source getName]) ne $domain} {
    dict set first_stages $name 1
  }
}

# order one chain's flops: north through the west half, back south through the east half
proc serpentine {flops} {
  set row [expr {round(5.4 * $::dbu)}]
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [centre $inst] 0]
  }
  set xs [lsort -integer $xs]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set ordered {}
  foreach half {west east} {
    set rows [dict create]
    foreach inst $flops {
      lassign [centre $inst] x y
      if {($half eq "west") == ($x < $split)} {
        dict lappend rows [expr {$y / $row}] [list $x $inst]
      }
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$half eq "east"} {
      set keys [lreverse $keys]
    }
    set index 0
    foreach key $keys {
      set members [lsort -integer -index 0 [dict get $rows $key]]
      if {$index % 2 == 1} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend ordered [lindex $member 1]
      }
      incr index
    }
  }
  return $ordered
}

# chains 0 to 3 split the core domain into stripes of equal count from west to east
set core_flops {}
foreach inst [dict get $chain_flops core] {
  lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set stripe [expr {([llength $core_flops] + 3) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set members {}
  foreach entry [lrange $core_flops [expr {$chain * $stripe}] [expr {($chain + 1) * $stripe - 1}]] {
    lappend members [lindex $entry 1]
  }
  set chain_order($chain) [serpentine $members]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set chain_order([expr {4 + $lane}]) [serpentine [dict get $chain_flops lane$lane]]
}

# a chain must not end on a synchronizer's first stage, so the last other flop moves to its end
for {set chain 0} {$chain < 8} {incr chain} {
  set order $chain_order($chain)
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [dict exists $first_stages [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds synchronizer first stages only"
  }
  set chain_order($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# stitch
set scan_mode_net [port_net scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $chain_order($chain) {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan outputs are gated by scan_mode, so they stay low in func mode
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [output_nets $driver]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [centre [lindex $chain_order($chain) end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# scan_en tree: sinks split in halves until each buffer drives few enough
proc bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

set scan_enable_net [port_net scan_en]
set buffer_master [$db findMaster $buffer_cell]
set sinks {}
foreach {domain flops} $chain_flops {
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend sinks [list $x $y [$inst findITerm SE]]
  }
}
set level 0
set tree_buffers 0
while {[llength $sinks] > 24} {
  set drivers {}
  set index 0
  foreach cluster [bisect $sinks [expr {$level == 0 ? 32 : 12}]] {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buf_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
    incr tree_buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $scan_enable_net
}
global_connect

save_stage 3_stitch

set report [open $reports_dir/3_stitch.txt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain domain flops first last]
for {set chain 0} {$chain < 8} {incr chain} {
  set order $chain_order($chain)
  puts $report [format "%-6d %-6s %7d  %-40s %s" $chain $domain_of([[lindex $order 0] getName]) [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "synchronizer first stages [dict size $first_stages], scan_en buffers $tree_buffers in $level levels"
close $report

set chain_file [open $results_dir/3_stitch_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach inst $chain_order($chain) {
    puts $chain_file "$chain [$inst getName]"
  }
}
close $chain_file
