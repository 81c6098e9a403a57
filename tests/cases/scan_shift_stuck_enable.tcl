#!/usr/bin/env tclsh
# Copies a stitched netlist with the scan enable of one lane 1 flop tied low, so chain 5 takes functional data
# at that flop in shift mode although its wiring is intact.

if {[llength $argv] != 2} {
  puts stderr "usage: scan_shift_stuck_enable.tcl GOOD.v BAD.v"
  exit 2
}
lassign $argv good_file bad_file
set flop {\u_lane1.sync_ok_q}

set channel [open $good_file]
set text [read $channel]
close $channel

set start [string first " $flop" $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "scan_shift_stuck_enable: no instance $flop in $good_file"
  exit 1
}
set statement [string range $text $start $end]
if {[regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} changed] != 1} {
  puts stderr "scan_shift_stuck_enable: $flop has no SE pin"
  exit 1
}

set channel [open $bad_file w]
puts -nonewline $channel [string replace $text $start $end $changed]
close $channel
puts "tied SE of $flop low"
