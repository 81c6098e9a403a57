#!/usr/bin/env tclsh
# Copies the six timing models of a folder with both clock tree path arcs of core_clk 6 ps later in the func model
# at the slow corner, which moves the register arrival by 6 ps.

if {[llength $argv] != 2} {
  puts stderr "usage: clock_arrival_shifted.tcl VIEWS_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv source_dir target_dir
set shifted_model sl_resync_func_slow.lib
set shift 6.0

file mkdir $target_dir
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set name sl_resync_${mode}_${corner}.lib
    if {$name ne $shifted_model} {
      file copy -force [file join $source_dir $name] [file join $target_dir $name]
    }
  }
}

set input [open [file join $source_dir $shifted_model]]
set output [open [file join $target_dir $shifted_model] w]
set in_pin 0
set in_arc 0
set tables 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(pin|bus)\(} $line]} {
    set in_pin [regexp {^\s*pin\("?core_clk"?\)} $line]
    set in_arc 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set in_arc 0
  } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
    set in_arc $in_pin
  }
  if {$in_arc && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set later {}
    foreach value [split $values ,] {
      lappend later [format %.2f [expr {$value + $shift}]]
    }
    set line "$head[join $later ,]$tail"
    incr tables
  }
  puts $output $line
}
close $input
close $output
if {$tables != 4} {
  puts "clock_arrival_shifted: $tables tables of the core_clk clock tree paths in $shifted_model, not 4"
  exit 2
}
puts "clock_arrival_shifted: $tables tables of core_clk in $shifted_model moved by $shift ps"
