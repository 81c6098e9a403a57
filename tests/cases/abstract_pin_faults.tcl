#!/usr/bin/env tclsh
# Copies an abstract with one fault, on rx0_data[0] and its neighbour, the M4 obstruction or the macro's name, that a
# comparison on a new outline must find.

if {[llength $argv] != 3} {
  puts stderr "usage: abstract_pin_faults.tcl other_side|swapped|other_layer|wider|obs_short|renamed GOOD.lef BAD.lef"
  exit 2
}
lassign $argv kind source target
set first {rx0_data[0]}
set second {rx0_data[1]}

set input [open $source]
set lines [split [read $input] \n]
close $input

# the lines of each statement group that a fault changes
set width ""
set group ""
set rects [dict create]
set layers [dict create]
set macro ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s} $line -> width]} {
    continue
  }
  if {[regexp {^MACRO\s+(\S+)$} $line -> macro]} {
    continue
  }
  if {[regexp {^PIN\s+(\S+)$} $line -> name]} {
    set group $name
  } elseif {$line eq "OBS"} {
    set group OBS
  } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $group} {
    set group ""
  } elseif {[string match OBS* $group] && [regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set group OBS:$layer
  } elseif {[string match OBS* $group] && $line eq "END"} {
    set group ""
  }
  if {$group eq ""} {
    continue
  }
  if {[string match RECT* $line]} {
    dict lappend rects $group $index
  } elseif {[string match LAYER* $line]} {
    dict lappend layers $group $index
  }
}
if {$width eq "" || ![dict exists $rects $first] || ![dict exists $rects $second] || ![dict exists $rects OBS:M4]} {
  puts "abstract_pin_faults: $source has no size, no pins $first and $second or no obstruction on M4"
  exit 2
}

proc rect_of {line} {
  if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    puts "abstract_pin_faults: rectangle not understood: $line"
    exit 2
  }
  return [list $head $x1 $y1 $x2 $y2 $tail]
}

proc rect_line {head x1 y1 x2 y2 tail} {
  return [format "%s%s %s %s %s%s" $head $x1 $y1 $x2 $y2 $tail]
}

set original $lines
switch $kind {
  other_side {
    foreach index [dict get $rects $first] {
      lassign [rect_of [lindex $lines $index]] head x1 y1 x2 y2 tail
      set depth [expr {$x2 - $x1}]
      lset lines $index [rect_line $head [format %.3f [expr {$width - $depth}]] $y1 $width $y2 $tail]
    }
  }
  swapped {
    if {[llength [dict get $rects $first]] != 1 || [llength [dict get $rects $second]] != 1} {
      puts "abstract_pin_faults: $first and $second must have one rectangle each"
      exit 2
    }
    set one [dict get $rects $first]
    set two [dict get $rects $second]
    set line [lindex $lines $one]
    lset lines $one [lindex $lines $two]
    lset lines $two $line
  }
  other_layer {
    foreach index [dict get $layers $first] {
      lset lines $index [regsub {LAYER\s+M4\y} [lindex $lines $index] {LAYER M6}]
    }
  }
  wider {
    foreach index [dict get $rects $first] {
      lassign [rect_of [lindex $lines $index]] head x1 y1 x2 y2 tail
      lset lines $index [rect_line $head $x1 $y1 $x2 [format %.3f [expr {$y2 + 0.024}]] $tail]
    }
  }
  obs_short {
    foreach index [dict get $rects OBS:M4] {
      lassign [rect_of [lindex $lines $index]] head x1 y1 x2 y2 tail
      lset lines $index [rect_line $head $x1 $y1 $x2 [format %.3f [expr {$y2 / 2.0}]] $tail]
    }
  }
  renamed {
    set lines [lmap line $lines {
      regsub "^(\\s*(MACRO|FOREIGN|END)\\s+)$macro\\y" $line "\\1${macro}_other"
    }]
  }
  default {
    puts stderr "abstract_pin_faults: no fault $kind"
    exit 2
  }
}

if {$lines eq $original} {
  puts "abstract_pin_faults: $kind changes nothing in $source"
  exit 2
}

set output [open $target w]
puts -nonewline $output [join $lines \n]
close $output
puts "abstract_pin_faults: $kind written to $target"
