# output port registers
# A register that feeds output ports alone, through buffers, inverters or the port gating, stands at the middle of
# its ports' pins with the cells between them, so that the output budget (280 ps to the gain pins at 800 ps) is
# not spent on wire across the block. Its scan output to the next flop of its chain does not count as a load, and
# nor does its own data input, which a register with an enable reads back through the select.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]

proc port_cone {register} {
  set cells {}
  set ports {}
  set frontier {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      # a register that holds its value feeds its own data input through the enable's select, which goes with it
      if {[$inst getName] eq [$register getName]} {
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        return {}
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  if {[llength $ports] == 0} {
    return {}
  }
  return [list $cells $ports]
}

set port_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cone [port_cone $inst]
  if {[llength $cone] == 0} {
    continue
  }
  lassign $cone cells ports
  set sum_x 0
  set sum_y 0
  foreach bterm $ports {
    set box [$bterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [$master getWidth], $sum_x / [llength $ports]))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $sum_y / [llength $ports]))}]
  foreach cell [concat [list $inst] $cells] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts [format "port register %s: %d cells to %s, at %.1f %.1f" [$inst getName] [llength $cells] \
    [join [lmap bterm $ports {$bterm getName}] " "] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr port_registers
}
puts "port registers placed at their pins: $port_registers"
