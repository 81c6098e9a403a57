source flow/settings.tcl

# HOLD_STAGE names the database, HOLD_SPEF its parasitics; the report goes to HOLD_REPORT
set stage [env_or HOLD_STAGE 8_final]
set spef [env_or HOLD_SPEF $results_dir/$stage.spef]
set report_file [env_or HOLD_REPORT $reports_dir/${stage}_hold_cells.txt]

set ::clock_tree_built 1
load_stage $results_dir/$stage.odb
read_shift_mode
foreach corner $corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $spef
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {inst} {
  return [regexp {^(hold|eco_hold|pointer_delay|sync_delay)[0-9_]} [$inst getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] getName] in $::register_masters}]
}

set register_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend register_masters [$master getName]
  }
}
set register_masters [lsort -unique $register_masters]

# clock domain of every register and macro, from its clock port through muxes, gates and buffers
foreach {domain port} {core core_clk lane0 rx0_clk lane1 rx1_clk lane2 rx2_clk lane3 rx3_clk} {
  set frontier [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        set domain_of([$inst getName]) $domain
        set leaf_of([$inst getName]) [$net getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# launch domains in the fan-in of a net, through at most 12 levels of logic
proc launch_domains {net} {
  set domains {}
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        lappend domains port
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[info exists ::domain_of([$inst getName])]} {
        lappend domains $::domain_of([$inst getName])
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $domains]
}

# hold cells in trees: each tree starts at the net that its first cell takes and ends at the pins of other cells
set trees [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_hold_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend trees [$net getName] $inst
}

# class of each tree, by its endpoints and the domains that launch into it
set classes {scan_hop data crossing port macro}
set scenes {slow fast shift_slow shift_fast}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set trees_of($class) 0
  foreach scene $scenes {
    set binding($class,$scene) 0
  }
}
set masters [dict create]
set details {}
dict for {root_name cells} $trees {
  set root [$block findNet $root_name]
  set endpoints {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_hold_cell $inst]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend endpoints $iterm
      }
    }
    if {$net ne $root && [llength [$net getBTerms]] > 0} {
      lappend endpoints port
    }
  }
  set launch [launch_domains $root]
  set class data
  set capture ""
  foreach endpoint $endpoints {
    if {$endpoint eq "port"} {
      set class port
      continue
    }
    set inst [$endpoint getInst]
    set pin [[$endpoint getMTerm] getName]
    if {[info exists domain_of([$inst getName])]} {
      set capture $domain_of([$inst getName])
    }
    if {$class eq "port"} {
      continue
    }
    set output [$inst findITerm Y]
    if {"port" in $launch || ($output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0)} {
      set class port
    } elseif {$pin eq "SI"} {
      set class scan_hop
    } elseif {[[$inst getMaster] isBlock]} {
      set class macro
    } elseif {$capture ne "" && [llength [lsearch -all -inline -not $launch $capture]] > 0} {
      set class crossing
    }
  }

  # the scene in which the tree's endpoints have least hold slack
  set pins {}
  foreach endpoint $endpoints {
    if {$endpoint ne "port"} {
      lappend pins [get_pins [[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]]
    }
  }
  set worst_scene ""
  set worst_slack 1e9
  if {[llength $pins] > 0} {
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
          set worst_slack $slack
          set worst_scene $scene
        }
      }
    }
  }
  if {$worst_scene ne ""} {
    incr binding($class,$worst_scene)
  }

  incr trees_of($class)
  foreach cell $cells {
    incr count($class)
    set master [$cell getMaster]
    set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr masters [$master getName]
  }
  lappend details [list $class $root_name [llength $cells] $launch $capture $worst_scene $worst_slack]
}

set report [open $report_file w]
puts $report [format "%-10s %6s %6s %9s %7s %7s %11s %11s" class trees cells area_um2 slow fast shift_slow shift_fast]
set total_cells 0
set total_area 0.0
foreach class $classes {
  puts $report [format "%-10s %6d %6d %9.1f %7d %7d %11d %11d" $class $trees_of($class) $count($class) $area($class) \
    $binding($class,slow) $binding($class,fast) $binding($class,shift_slow) $binding($class,shift_fast)]
  incr total_cells $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $report [format "%-10s %6d %6d %9.1f" total [dict size $trees] $total_cells $total_area]
puts $report "\ncells by master"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-28s %6d" $master [dict get $masters $master]]
}
puts $report "\ntrees: class, root net, cells, launch domains, capture domain, binding scene, slack there"
foreach detail [lsort -index 2 -integer -decreasing $details] {
  puts $report [join $detail "  "]
}
close $report
puts "hold cells: $total_cells, [format %.1f $total_area] um2, report in $report_file"
