source flow/settings.tcl

# spares of the final layout: each is fixed and either free (every input on its group's tie cell) or used by the
# metal-only change, as its patch report lists it (CHECK_SPARES_REPORT)
set check_db [env_or CHECK_DB $results_dir/8_final.odb]
set patch_report [env_or CHECK_SPARES_REPORT $reports_dir/9_eco_patch.txt]

read_db $check_db
set block [ord::get_db_block]

set used [dict create]
if {$patch_report ne "none"} {
  set channel [open $patch_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^spare (\S+) \((\S+)\) at} $line -> name master]} {
      dict set used $name $master
    }
  }
  close $channel
  if {[dict size $used] == 0} {
    puts "CHECK spares FAIL error: no spare listed in $patch_report"
    exit 1
  }
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set free 0
set seen_used 0
set groups_left [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tielo_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name not fixed"
  }
  set inputs_tied 1
  set inputs_driven 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "$name/[[$iterm getMTerm] getName] open"
    } elseif {![tied $iterm]} {
      set inputs_tied 0
    }
  }
  set output_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set output_used 1
    }
  }
  if {[dict exists $used $name]} {
    incr seen_used
    if {$inputs_tied || !$output_used} {
      lappend faults "$name listed as used but left unconnected"
    }
    if {[[$inst getMaster] getName] ne [dict get $used $name]} {
      lappend faults "$name is [[$inst getMaster] getName], listed as [dict get $used $name]"
    }
  } elseif {!$inputs_tied || $output_used} {
    lappend faults "$name used but not listed"
  } else {
    incr free
    regexp {^(spare_[a-z]+[0-9]+)_} $name -> group
    dict incr groups_left $group
  }
}
if {$seen_used != [dict size $used]} {
  lappend faults "[expr {[dict size $used] - $seen_used}] listed spares not found"
}

puts "spares used by the change: [dict size $used] ([lsort [dict keys $used]])"
puts "spares free: $free in [dict size $groups_left] groups"
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] == 0} {
  puts "CHECK spares PASS used=[dict size $used] free=$free"
  exit 0
}
puts "CHECK spares FAIL faults=[llength $faults]"
exit 1
