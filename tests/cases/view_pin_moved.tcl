#!/usr/bin/env tclsh
# Copies an abstract with the pin rx0_data[0] moved 1 um north along the west edge.

if {[llength $argv] != 2} {
  puts stderr "usage: view_pin_moved.tcl GOOD.lef BAD.lef"
  exit 2
}
lassign $argv source target
set moved_pin {rx0_data[0]}
set shift 1.0

set input [open $source]
set output [open $target w]
set in_pin 0
set moved 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "PIN $moved_pin"} {
    set in_pin 1
  } elseif {[string trim $line] eq "END $moved_pin"} {
    set in_pin 0
  }
  if {$in_pin && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}] $tail]
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved == 0} {
  puts "view_pin_moved: no pin $moved_pin in $source"
  exit 2
}
puts "view_pin_moved: $moved rectangles of $moved_pin moved by $shift um"
