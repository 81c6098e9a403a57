#!/usr/bin/env tclsh
# Copies a placed DEF with one synchronizer flop of the lane 2 read pointer moved 200 um into the core.

if {[llength $argv] != 2} {
  puts stderr "usage: far_sync_flop.tcl GOOD.def BAD.def"
  exit 2
}
lassign $argv good_file bad_file
set flop {u_lane2.u_rd_gray_sync.stage1_q\[3\]}
set distance 200

set channel [open $good_file]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_left die_bottom die_right die_top
set step [expr {$distance * $dbu}]

set moved 0
set lines {}
foreach line [split $text "\n"] {
  if {[string first "- $flop" [string trim $line]] == 0
      && [regexp {^(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set x [expr {$x + $step < $die_right ? $x + $step : $x - $step}]
    set line "$head$x $y$tail"
    incr moved
  }
  lappend lines $line
}
if {$moved != 1} {
  puts stderr "far_sync_flop: found $moved placed instances of $flop"
  exit 1
}

set channel [open $bad_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "moved $flop by $distance um"
