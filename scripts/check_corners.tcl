source flow/settings.tcl

set check_corners {ss SS tt TT ff FF}

proc check_abort {check reason} {
  puts "$check: $reason"
  puts "CHECK $check FAIL error"
  exit 2
}

# kit libraries at the three process corners
# The macros have a typical view only, read at every corner, and the constraints derate them.
proc read_check_corners {} {
  read_physical_libraries
  define_corners {*}[dict keys $::check_corners]
  dict for {corner tag} $::check_corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib
    }
  }
}

# drivers of loaded nets that the parasitics leave out
# Drivers of unloaded nets, such as the unused carry outputs of adders, are listed as unannotated too.
proc unannotated_loads {} {
  with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
  set missing {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $driver] != 1} {
      set driver [get_pins -quiet $name]
    }
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
      set loads 0
      if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
    } else {
      # an input port drives the net
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend missing $name
        continue
      }
      set loads 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}

proc read_check_spef {check spef} {
  foreach corner [dict keys $::check_corners] {
    read_spef -corner $corner $spef
  }
  set missing [unannotated_loads]
  if {[llength $missing] > 0} {
    check_abort $check "$spef has no parasitics for [llength $missing] loaded nets, such as [lrange $missing 0 2]"
  }
}

# layout, constraints and parasitics
# SPEF_FILE names extracted parasitics, used at every corner because the kit has one set of extraction rules.
# Without it a routed layout is extracted here, and PARASITICS=placement asks for placement estimates instead.
proc load_check_layout {check layout clock_tree_built} {
  if {![file readable $layout]} {
    check_abort $check "cannot read layout $layout"
  }
  read_check_corners
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  set ::clock_tree_built $clock_tree_built
  read_sdc $::sdc_file
  set_parasitics

  set spef [env_or SPEF_FILE ""]
  set mode [env_or PARASITICS extract]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      check_abort $check "cannot read parasitics $spef"
    }
    read_check_spef $check $spef
    return "extracted, $spef"
  }
  if {$mode eq "placement"} {
    estimate_parasitics -placement
    return "placement estimate"
  }
  if {$mode ne "extract"} {
    check_abort $check "PARASITICS must be extract or placement, not $mode"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    check_abort $check "$layout has no routed wires to extract: give SPEF_FILE, or PARASITICS=placement"
  }
  set spef [file join [env_or CHECK_DIR $::results_dir/checks] $check.spef]
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_check_spef $check $spef
  return "extracted here, $spef"
}
