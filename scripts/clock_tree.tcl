source scripts/check_corners.tcl

set check clock_tree
set limits {
  CORE_CLK {core_clk 350.0 80.0}
  RXCLK0 {rx0_clk 250.0 80.0}
  RXCLK1 {rx1_clk 250.0 80.0}
  RXCLK2 {rx2_clk 250.0 80.0}
  RXCLK3 {rx3_clk 250.0 80.0}
}
set layout [env_or LAYOUT_FILE $results_dir/8_final.def]

set_thread_count $threads
set parasitics [load_check_layout $check $layout 1]

# late arrival in ps of a clock's rising edge at a pin
proc late_arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  set late ""
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early value]} {
      if {$late eq "" || $value > $late} {
        set late $value
      }
    }
  }
  if {$late eq ""} {
    check_abort $::check "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return $late
}

# clocks whose rising edge reaches a pin
proc rising_clocks {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  set clocks {}
  foreach {match clock} [regexp -all -inline -line {^\((\S+) \^\) r [-0-9.]+:} $report] {
    lappend clocks $clock
  }
  return [lsort -unique $clocks]
}

# sinks: every register and macro clock pin, each on exactly one clock
# A macro pin that only writes, such as wclk of the elastic buffers, is no register clock to the timer, so
# macro pins are added by their Liberty clock attribute.
set first_corner [lindex [dict keys $check_corners] 0]
dict for {clock limit} $limits {
  if {[llength [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]] > 0} {
    check_abort $check "$clock has falling-edge sinks, which this check does not measure"
  }
  set sinks($clock) {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set sinks($clock) [get_full_name $pin] $pin
  }
}
set all_sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set all_sinks [get_full_name $pin] $pin
}
foreach cell [concat {*}[lmap master $macro_masters {get_cells -quiet * -filter "ref_name == $master"}]] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    dict set all_sinks [get_full_name $pin] $pin
    foreach clock [rising_clocks $pin $first_corner] {
      if {[dict exists $limits $clock]} {
        dict set sinks($clock) [get_full_name $pin] $pin
      }
    }
  }
}
set unclocked {}
dict for {name pin} $all_sinks {
  set owners {}
  dict for {clock limit} $limits {
    if {[dict exists $sinks($clock) $name]} {
      lappend owners $clock
    }
  }
  if {[llength $owners] == 0} {
    lappend unclocked $name
  } elseif {[llength $owners] > 1} {
    check_abort $check "$name is on clocks $owners"
  }
}

set failed 0
if {[llength $unclocked] > 0} {
  puts "[llength $unclocked] clock pins get none of the clocks, such as [lrange $unclocked 0 4]"
  set failed 1
}

puts "parasitics: $parasitics"
puts [format "%-9s %-6s %6s %9s %9s %7s  %s" clock corner sinks earliest latest skew limits]
set worst_insertion 0.0
set worst_skew 0.0
dict for {clock limit} $limits {
  lassign $limit port max_insertion max_skew
  set worst_corner ""
  dict for {corner tag} $check_corners {
    set source [late_arrival [get_ports $port] $clock $corner]
    set arrivals {}
    dict for {name pin} $sinks($clock) {
      lappend arrivals [list [expr {[late_arrival $pin $clock $corner] - $source}] $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set skew [expr {$latest - $earliest}]
    set verdict ""
    if {$latest > $max_insertion} {
      append verdict " insertion over"
    }
    if {$skew > $max_skew} {
      append verdict " skew over"
    }
    if {$verdict ne ""} {
      set failed 1
    }
    puts [format "%-9s %-6s %6d %9.1f %9.1f %7.1f  %.0f/%.0f%s" $clock $tag [llength $arrivals] $earliest $latest \
      $skew $max_insertion $max_skew $verdict]
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    if {$worst_corner eq "" || $latest > [lindex $extremes 0 0]} {
      set worst_corner $tag
      set extremes [concat [lreverse [lrange $arrivals end-2 end]] [list [lindex $arrivals 0]]]
    }
  }
  set sink_report($clock) [list $worst_corner $extremes]
}

puts "latest three and earliest sink of each clock, at its slowest corner"
dict for {clock limit} $limits {
  lassign $sink_report($clock) corner extremes
  foreach entry $extremes {
    puts [format "%-9s %-6s %9.1f  %s" $clock $corner {*}$entry]
  }
}

set figure [format "insertion=%.0fps skew=%.0fps" $worst_insertion $worst_skew]
puts "worst $figure"
if {$failed} {
  puts "CHECK $check FAIL $figure"
  exit 1
}
puts "CHECK $check PASS"
