source flow/settings.tcl

# ECO_CHANGE names the change: a Tcl file of the commands below. The layout starts from the final database of
# ECO_BASE, the released build, and keeps every cell where it stands.
set change_file [env_or ECO_CHANGE ""]
if {$change_file eq "" || ![file exists $change_file]} {
  error "ECO_CHANGE must name the change's file (given: '$change_file')"
}
set base_dir [env_or ECO_BASE $results_dir]

read_db $base_dir/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

set changed_nets [dict create]
set used_spares {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc note_net {net} {
  dict set ::changed_nets [$net getName] 1
}

# A spare is free while every input stays on its group's tie net. Spare flops are clocked by the tree already.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the free spare of one kind (nand2, nor2, inv, buf, ao22) that adds the least wire between the points given
proc nearest_spare {kind points} {
  set best ""
  set best_cost 1e12
  foreach inst [$::block getInsts] {
    if {![string match spare_*_${kind}_* [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [distance $point [centre $inst]]}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare $kind is left"
  }
  return $best
}

# the spare's inputs come off the tie net, which is then routed again
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      note_net $tie_net
      $iterm disconnect
    }
  }
  lappend ::used_spares $inst
  return $inst
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    note_net $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  note_net $net
}

# commands of a change file

# an inverter from the spares in front of one load pin (INSTANCE/PIN)
proc invert_load {pin} {
  set inst [$::block findInst [file dirname $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance for $pin"
  }
  set load [$inst findITerm [file tail $pin]]
  set net [$load getNet]
  set spare [take_spare [nearest_spare inv [list [centre [driver_of $net]] [centre $inst]]]]
  set inverted [odb::dbNet_create $::block eco_[$spare getName]]
  [$spare findITerm A] connect $net
  [$spare findITerm Y] connect $inverted
  note_net $net
  reconnect $load $inverted
  puts "invert_load $pin: [$spare getName] between [$net getName] and [$inverted getName]"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $name"
  }
  return $net
}

# a net that the change adds
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  note_net [odb::dbNet_create $::block $name]
}

# a named spare with the pins given moved onto the nets given. Inputs not named stay on the group's tie net, and
# the spare must be free before the change.
proc use_spare {name connections} {
  set inst [find_inst $name]
  if {![string match spare_* $name] || ![spare_is_free $inst]} {
    error "$name is no free spare"
  }
  if {$inst in $::used_spares} {
    error "$name is used twice"
  }
  lappend ::used_spares $inst
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$name has no pin $pin"
    }
    reconnect $iterm [find_net $net_name]
  }
  puts "use_spare $name ([[$inst getMaster] getName]): $connections"
}

# one load pin (INSTANCE/PIN) of the released netlist moved onto another net
proc move_pin {pin net_name} {
  set inst [find_inst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
    error "$pin is no input pin"
  }
  set from [[$iterm getNet] getName]
  reconnect $iterm [find_net $net_name]
  puts "move_pin $pin: $from -> $net_name"
}

# an output port inverted ahead of its port buffer
proc invert_output {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $port"
  }
  set buffer [driver_of [$bterm getNet]]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "$port is driven by [$buffer getName], not by a port buffer"
  }
  invert_load [$buffer getName]/A
}

source $change_file

if {[llength $used_spares] == 0} {
  error "$change_file uses no spare"
}
if {[llength [$block getInsts]] != $start_cells} {
  error "the change added or removed cells"
}

# every changed net keeps one driver and some load, except tie nets that lose loads
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_low_* $name])} {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
}

# the changed nets lose their wires
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $results_dir/9_eco_patch.def
write_db $results_dir/9_eco_patch.odb
set net_list [open $results_dir/9_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $net_list $name
}
close $net_list

set report [open $reports_dir/9_eco_patch.txt w]
puts $report "change $change_file"
puts $report "start $base_dir/8_final.odb"
foreach inst $used_spares {
  lassign [centre $inst] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $report [format "spare %s (%s) at %.3f %.3f: %s" [$inst getName] [[$inst getMaster] getName] $x $y $pins]
}
set free_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> group] && ![string match *_tielo_* [$inst getName]] &&
      [spare_is_free $inst]} {
    dict incr free_groups $group
  }
}
puts $report "free spares after the change: [tcl::mathop::+ {*}[dict values $free_groups]] in [dict size $free_groups] groups"
foreach name [lsort [dict keys $changed_nets]] {
  puts $report "net $name"
}
close $report
