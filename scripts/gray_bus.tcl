source scripts/check_corners.tcl
package require json

set check gray_bus
set max_delay 700.0
set max_spread 150.0
set layout [env_or LAYOUT_FILE $results_dir/8_final.def]

set_thread_count $threads
set parasitics [load_check_layout $check $layout [env_or CLOCK_TREE_BUILT 1]]

# buses by name: source register and synchronizer first stage
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list "wr_gray $lane" u_lane$lane.wr_gray_q u_deskew.u_rd$lane.u_wr_gray_sync.stage1_q]
  lappend buses [list "rd_gray $lane" u_deskew.u_rd$lane.rd_gray_q u_lane$lane.u_rd_gray_sync.stage1_q]
}

# bit index -> instance, for the register bits of one bus name
proc register_bits {name} {
  set bits [dict create]
  set pattern [format {^%s\\?\[([0-9]+)\\?\](\$.*)?$} [string map {. \\.} $name]]
  foreach cell [get_cells -quiet $name*] {
    if {[regexp $pattern [get_full_name $cell] -> bit]} {
      if {[dict exists $bits $bit]} {
        check_abort $::check "two registers hold bit $bit of $name"
      }
      dict set bits $bit $cell
    }
  }
  return $bits
}

proc cell_pin {cell pin_name} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
  if {[llength $pin] != 1} {
    check_abort $::check "[get_full_name $cell] has no pin $pin_name"
  }
  return $pin
}

# longest path of one bit in ps, from the arrival at the source clock pin to the arrival at the synchronizer
# Both points are read from the path itself, so the figure holds with or without -ignore_clock_latency on
# the crossing.
proc bit_delay {from to corner} {
  with_output_to_variable report [list report_checks -scenes $corner -from $from -to $to -path_delay max \
    -group_path_count 4 -endpoint_path_count 4 -format json]
  set report [string range $report [string first "\{\"checks\"" $report] end]
  if {[catch {dict get [json::json2dict $report] checks} paths] || [llength $paths] == 0} {
    check_abort $::check "no timed path from [get_full_name $from] to [get_full_name $to] at $corner"
  }
  set longest ""
  foreach path $paths {
    set launch [lindex [dict get $path source_clock_path] end]
    set arrive [lindex [dict get $path source_path] end]
    if {[dict get $launch pin] ne [get_full_name $from] || [dict get $arrive pin] ne [get_full_name $to]} {
      check_abort $::check "path at $corner runs from [dict get $launch pin] to [dict get $arrive pin]"
    }
    set delay [expr {([dict get $arrive arrival] - [dict get $launch arrival]) * 1e12}]
    if {$longest eq "" || $delay > $longest} {
      set longest $delay
    }
  }
  return $longest
}

set bit_count 6
set expected_bits {}
for {set bit 0} {$bit < $bit_count} {incr bit} {
  lappend expected_bits $bit
}

set failed 0
set incomplete 0
set worst_delay 0.0
set worst_spread 0.0
puts "parasitics: $parasitics"
puts [format "%-10s %-6s %9s %9s %8s  %s" bus corner longest shortest spread "longest bit"]
foreach bus $buses {
  lassign $bus label source_name sync_name
  set sources [register_bits $source_name]
  set syncs [register_bits $sync_name]
  set found [list $source_name [lsort -integer [dict keys $sources]] $sync_name [lsort -integer [dict keys $syncs]]]
  if {[lindex $found 1] ne $expected_bits || [lindex $found 3] ne $expected_bits} {
    foreach {name bits} $found {
      if {$bits ne $expected_bits} {
        puts [format "%-10s %s holds bits {%s}, not 0 to %d" $label $name $bits [expr {$bit_count - 1}]]
      }
    }
    set failed 1
    incr incomplete
    continue
  }

  dict for {corner tag} $check_corners {
    set delays {}
    dict for {bit source} $sources {
      set from [cell_pin $source CLK]
      set to [cell_pin [dict get $syncs $bit] D]
      lappend delays [list $bit [bit_delay $from $to $corner]]
    }
    set delays [lsort -real -index 1 $delays]
    set shortest [lindex $delays 0 1]
    lassign [lindex $delays end] longest_bit longest
    set spread [expr {$longest - $shortest}]
    set verdict ""
    if {$longest > $max_delay} {
      append verdict " over $max_delay"
    }
    if {$spread >= $max_spread} {
      append verdict " spread over $max_spread"
    }
    if {$verdict ne ""} {
      set failed 1
    }
    set worst_delay [expr {max($worst_delay, $longest)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts [format "%-10s %-6s %9.1f %9.1f %8.1f  %-3s%s" $label $tag $longest $shortest $spread $longest_bit $verdict]
  }
}

set figure [format "delay=%.0fps spread=%.0fps" $worst_delay $worst_spread]
if {$incomplete > 0} {
  append figure " incomplete=$incomplete"
}
puts "worst $figure, limits ${max_delay} ps and under ${max_spread} ps"
if {$failed} {
  puts "CHECK $check FAIL $figure"
  exit 1
}
puts "CHECK $check PASS"
