source flow/settings.tcl

# ECO_CHANGE names the change: a Tcl file of the commands below. The layout starts from the final database and
# keeps every cell where it stands.
set change_file [env_or ECO_CHANGE ""]
if {$change_file eq "" || ![file exists $change_file]} {
  error "ECO_CHANGE must name the change's file (given: '$change_file')"
}

read_db $results_dir/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# A spare is free while every input stays on its group's tie net.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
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
  note_net [$iterm getNet]
  $iterm disconnect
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

# the changed nets lose their wires
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $results_dir/9_eco_patch.def
set net_list [open $results_dir/9_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $net_list $name
}
close $net_list

set report [open $reports_dir/9_eco_patch.txt w]
puts $report "change $change_file"
foreach inst $used_spares {
  lassign [centre $inst] x y
  puts $report [format "spare %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $report "net $name"
}
close $report
