#!/usr/bin/env tclsh
# Copies a timing model with the setup arc of fft_out_ready against core_clk 20 ps later.

if {[llength $argv] != 2} {
  puts stderr "usage: view_arc_moved.tcl GOOD.lib BAD.lib"
  exit 2
}
lassign $argv source target
set moved_pin fft_out_ready
set moved_type setup_rising
set shift 20.0

set input [open $source]
set output [open $target w]
set depth 0
set pin_depth -1
set timing_depth -1
set in_arc 0
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp "^\\s*pin\\(\"$moved_pin\"\\)" $line]} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && [regexp {^\s*timing\(\)} $line]} {
    set timing_depth $depth
    set in_arc 0
  }
  if {$timing_depth >= 0 && [regexp "timing_type : $moved_type;" $line]} {
    set in_arc 1
  }
  if {$in_arc && [regexp {^\s*(values\()?"[-0-9.,]+"} $line]} {
    set numbers [regexp -all -inline {[-0-9.]+} [lindex [regexp -inline {"[^"]*"} $line] 0]]
    set shifted [join [lmap value $numbers {format %.2f [expr {$value + $shift}]}] ,]
    regsub {"[^"]*"} $line "\"$shifted\"" line
    incr moved
  }
  puts $output $line
  incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    set in_arc 0
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    set pin_depth -1
  }
}
close $input
close $output
if {$moved == 0} {
  puts "view_arc_moved: no $moved_type arc of $moved_pin in $source"
  exit 2
}
puts "view_arc_moved: $moved table rows of the $moved_type arc of $moved_pin moved by $shift ps"
