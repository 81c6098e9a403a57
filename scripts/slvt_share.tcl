#!/usr/bin/env tclsh

set limit 35.0

proc give_up {reason} {
  puts "slvt_share: $reason"
  puts "CHECK slvt_share FAIL error"
  exit 2
}

if {[llength $argv] != 1} {
  give_up "usage: slvt_share.tcl LAYOUT.def|NETLIST.v"
}
set layout [lindex $argv 0]
if {![file readable $layout]} {
  give_up "cannot read $layout"
}

# masters of every instance
proc def_masters {path} {
  set channel [open $path]
  set masters {}
  set declared -1
  set inside 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+(\d+)\s*;$} $text -> declared]} {
        set inside 1
      }
      continue
    }
    if {$text eq "END COMPONENTS"} {
      close $channel
      if {[llength $masters] != $declared} {
        give_up "$path declares $declared components and lists [llength $masters]"
      }
      return $masters
    }
    if {[regexp {^-\s+(\S+)\s+(\S+)} $text -> name master]} {
      lappend masters $master
    } elseif {$text ne "" && [string index $text 0] ne "+"} {
      close $channel
      give_up "$path line $number not understood: $text"
    }
  }
  close $channel
  give_up "$path has no complete COMPONENTS section"
}

proc verilog_masters {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  if {[regexp -all {\mmodule\s} $text] != 1} {
    give_up "$path is not a flat netlist of one module"
  }
  set masters {}
  set first 1
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$first} {
      # the module header ends at the first semicolon
      set first 0
      continue
    }
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} {
      continue
    }
    set keyword [lindex [split $statement " \t\n("] 0]
    if {$keyword in {input output inout wire tri supply0 supply1 assign}} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master name]} {
      give_up "$path statement not understood: [string range $statement 0 79]"
    }
    lappend masters $master
  }
  return $masters
}

switch -glob -- $layout {
  *.def {set masters [def_masters $layout]}
  *.v {set masters [verilog_masters $layout]}
  default {give_up "$layout is neither DEF nor Verilog"}
}

# count by threshold voltage
# Taps, fillers and decaps carry no logic, so they are left out of the share.
array set count {R 0 L 0 SL 0 SRAM 0 physical 0 macro 0}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor]} {
    incr count($flavor)
  } else {
    incr count(macro)
  }
}
set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
  give_up "no standard cells in $layout"
}

puts [format "%-28s %8s %8s" "standard cells" count share]
foreach {flavor label} {R RVT L LVT SL SLVT SRAM SRAM} {
  puts [format "%-28s %8d %7.2f%%" $label $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "%-28s %8d" total $cells]
puts [format "%-28s %8d" "taps, fillers, decaps (out)" $count(physical)]
puts [format "%-28s %8d" "macros (out)" $count(macro)]

set share [expr {100.0 * $count(SL) / $cells}]
set figure [format "%.2f%%" $share]
puts "SLVT share $figure, limit $limit%"
if {$share > $limit} {
  puts "CHECK slvt_share FAIL $figure"
  exit 1
}
puts "CHECK slvt_share PASS"
