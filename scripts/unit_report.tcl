#!/usr/bin/env tclsh

set units {
  u_lane0 u_lane1 u_lane2 u_lane3 u_ebuf0 u_ebuf1 u_ebuf2 u_ebuf3
  u_deskew u_agc u_store u_corr u_est u_peer u_pkt_rx u_sched u_report
}

proc fail {message} {
  puts stderr "unit_report: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

# liberty: area, output pins, clock pins and storage of each cell
proc read_liberty {path is_macro} {
  global area outputs clocks sequential macro
  set cell ""
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
      set outputs($cell) {}
      set clocks($cell) {}
      set sequential($cell) 0
      set macro($cell) $is_macro
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin eq ""} {
      set area($cell) $value
    } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind name]} {
      set pin $name
    } elseif {[regexp {^\s*direction\s*:\s*"?output} $line] && $pin ne ""} {
      lappend outputs($cell) $pin
    } elseif {[regexp {^\s*clock\s*:\s*"?true} $line] && $pin ne ""} {
      lappend clocks($cell) $pin
    } elseif {[regexp {^\s*(ff|latch)\s*\(} $line]} {
      set sequential($cell) 1
    }
  }
}

proc net_names {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set text [string range $text 1 end-1]
  }
  set names {}
  foreach part [split $text ","] {
    set part [string trim $part]
    if {$part eq "" || [regexp {^[0-9]+'[bhd]} $part]} {
      continue
    }
    lappend names [string trimleft $part "\\"]
  }
  return $names
}

set netlist ""
set top ""
set report ""
set mode ""
foreach word $argv {
  switch -- $word {
    -lib { set mode lib }
    -macro_lib { set mode macro }
    -o { set mode out }
    default {
      switch -- $mode {
        lib { read_liberty $word 0 }
        macro { read_liberty $word 1 }
        out { set report $word }
        default {
          if {$netlist eq ""} {
            set netlist $word
          } elseif {$top eq ""} {
            set top $word
          } else {
            fail "unexpected word $word"
          }
        }
      }
    }
  }
}
if {$netlist eq "" || $top eq "" || ![array exists area]} {
  fail "usage: unit_report.tcl NETLIST TOP -lib FILE.. \[-macro_lib FILE..\] \[-o REPORT\]"
}

# netlist: the top module's instances, their nets, and each net's driver
set text [read_text $netlist]
if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} {
  fail "module $top not found in $netlist"
}
set text [string range $text [lindex $found 0] end]
set text [string range $text 0 [string first endmodule $text]]
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text

set instances {}
set physical 0
foreach statement [lrange [split $text ";"] 1 end] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set alias([string trimleft $left "\\"]) [string trimleft $right "\\"]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  if {$cell in {module input output inout wire reg}} {
    continue
  }
  set name [string trimleft $name "\\"]
  if {![info exists area($cell)]} {
    # taps and fill have no timing view and no connections
    if {[string trim $body] ne ""} {
      fail "cell $cell of $name is in no library"
    }
    incr physical
    continue
  }
  lappend instances $name
  set master($name) $cell
  set fanin($name) {}
  foreach {- pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)} $body] {
    set nets [net_names $connection]
    if {$pin in $outputs($cell)} {
      foreach net $nets {
        set driver($net) $name
      }
    } elseif {$pin ni $clocks($cell)} {
      lappend fanin($name) {*}$nets
    }
  }
}
if {[llength $instances] == 0} {
  fail "no instances in $top"
}

proc driver_of {net} {
  global driver alias
  set seen 0
  while {![info exists driver($net)] && [info exists alias($net)] && $seen < 100} {
    set net $alias($net)
    incr seen
  }
  if {[info exists driver($net)]} {
    return $driver($net)
  }
  return ""
}

# named instances belong to their unit; other logic goes to the unit whose
# registers and macros it feeds, the nearest first
set frontier {}
foreach name $instances {
  foreach unit $units {
    if {[string match "$unit.*" $name]} {
      set owner($name) $unit
      break
    }
  }
  if {![info exists owner($name)] && [string first . $name] > 0} {
    set owner($name) top
  }
  if {[info exists owner($name)]} {
    lappend frontier $name
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    foreach net $fanin($name) {
      set source [driver_of $net]
      if {$source ne "" && ![info exists owner($source)]} {
        set owner($source) $owner($name)
        lappend next $source
      }
    }
  }
  set frontier $next
}

foreach group [concat $units top] {
  set count($group) 0
  set flops($group) 0
  set macros($group) 0
  set logic_area($group) 0.0
  set macro_area($group) 0.0
}
array set flavour {L 0 R 0 SL 0 other 0}
set total_cells 0
foreach name $instances {
  set cell $master($name)
  set group top
  if {[info exists owner($name)]} {
    set group $owner($name)
  }
  if {$macro($cell)} {
    incr macros($group)
    set macro_area($group) [expr {$macro_area($group) + $area($cell)}]
    continue
  }
  incr count($group)
  incr total_cells
  if {$sequential($cell)} {
    incr flops($group)
  }
  set logic_area($group) [expr {$logic_area($group) + $area($cell)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> tag]} {
    incr flavour($tag)
  } else {
    incr flavour(other)
  }
}

set lines {}
lappend lines [format "%-10s %8s %8s %8s %12s %12s %7s" unit cells flops macros "cell um2" "macro um2" "cells %"]
set sum_flops 0
set sum_macros 0
set sum_logic 0.0
set sum_macro 0.0
foreach group [concat $units top] {
  lappend lines [format "%-10s %8d %8d %8d %12.1f %12.1f %7.1f" $group $count($group) $flops($group) \
    $macros($group) $logic_area($group) $macro_area($group) [expr {100.0 * $count($group) / max(1, $total_cells)}]]
  incr sum_flops $flops($group)
  incr sum_macros $macros($group)
  set sum_logic [expr {$sum_logic + $logic_area($group)}]
  set sum_macro [expr {$sum_macro + $macro_area($group)}]
}
lappend lines [format "%-10s %8d %8d %8d %12.1f %12.1f %7.1f" total $total_cells $sum_flops $sum_macros $sum_logic $sum_macro 100.0]
lappend lines ""
lappend lines [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f %% of cells), other %d" \
  $flavour(L) $flavour(R) $flavour(SL) [expr {100.0 * $flavour(SL) / max(1, $total_cells)}] $flavour(other)]
if {$physical > 0} {
  lappend lines "$physical tap and fill cells without connections are left out"
}
lappend lines "logic is counted in the unit whose registers or macros it feeds, the nearest first"
lappend lines "top holds the clock muxes, reset synchronizers, port gating and logic that feeds only ports"

set output [join $lines "\n"]
if {$report eq ""} {
  puts $output
} else {
  set handle [open $report w]
  puts $handle $output
  close $handle
}
