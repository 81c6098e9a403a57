#!/usr/bin/env tclsh
# Copies an abstract with its outline one row (0.27 um) taller, the pins and obstructions left where they are.

if {[llength $argv] != 2} {
  puts stderr "usage: abstract_size_changed.tcl GOOD.lef BAD.lef"
  exit 2
}
lassign $argv source target
set growth 0.27

set input [open $source]
set output [open $target w]
set changed 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*SIZE\s+)(\S+)\s+BY\s+(\S+)(\s*;.*)$} $line -> head width height tail]} {
    set line [format "%s%s BY %.3f%s" $head $width [expr {$height + $growth}] $tail]
    incr changed
  }
  puts $output $line
}
close $input
close $output
if {$changed != 1} {
  puts "abstract_size_changed: $changed SIZE statements in $source, not one"
  exit 2
}
puts "abstract_size_changed: height of $source grown by $growth um"
