#!/usr/bin/env tclsh
# usage: clock_arrival.tcl VIEWS_DIR REFERENCE_DIR [LIMIT_PS|report]
# The top level balanced its clocks to the register arrival of the reference release, taken midway between the
# min_clock_tree_path and max_clock_tree_path arcs at 0 ps slew, as the integration trial reads it. A new layout
# for the same top level must keep that arrival for core_clk and scan_clk at the slow and fast corners (5 ps by
# default). With 'report', for a speed grade whose top level is closed anew, the arrival is reported against the
# reference and not held.

set check clock_arrival
set limit_ps 5.0
set top sl_resync

proc give_up {reason} {
  global check
  puts "$check: $reason"
  puts "CHECK $check FAIL error"
  exit 2
}

if {[llength $argv] < 2 || [llength $argv] > 3} {
  give_up "usage: clock_arrival.tcl VIEWS_DIR REFERENCE_DIR \[LIMIT_PS|report\]"
}
lassign $argv views_dir reference_dir limit_arg
set held 1
if {$limit_arg eq "report"} {
  set held 0
} elseif {$limit_arg ne ""} {
  if {![string is double -strict $limit_arg] || $limit_arg <= 0} {
    give_up "limit '$limit_arg' is neither a positive number of ps nor 'report'"
  }
  set limit_ps $limit_arg
}

# index of the brace that closes the one at start
proc closing_brace {text start} {
  set depth 0
  set position $start
  while {[regexp -indices -start $position {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    set position [expr {$index + 1}]
  }
  return -1
}

# body of the one group that the pattern opens
proc group {text pattern what file} {
  set found [regexp -all -indices -inline $pattern $text]
  if {[llength $found] != 1} {
    give_up "$file: [llength $found] groups $what, not one"
  }
  set open [lindex $found 0 1]
  set close [closing_brace $text $open]
  if {$close < 0} {
    give_up "$file: group $what is not closed"
  }
  return [string range $text [expr {$open + 1}] [expr {$close - 1}]]
}

set models [dict create]
proc model {path} {
  global models
  if {[dict exists $models $path]} {
    return [dict get $models $path]
  }
  if {[catch {open $path} source]} {
    give_up "cannot read $path: $source"
  }
  set text [read $source]
  close $source
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"\s*;} $text -> unit]} {
    give_up "$path: no time_unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  dict set models $path [list $text $scale]
  return [list $text $scale]
}

# earliest and latest clock tree path at the pin, in ps, at 0 ps slew on the rising edge
proc clock_tree_arcs {path pin} {
  lassign [model $path] text scale
  set body [group $text "pin\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" "of pin $pin" $path]
  set arcs [dict create]
  set position 0
  while {[regexp -indices -start $position {timing\s*\(\s*\)\s*\{} $body match]} {
    set open [lindex $match 1]
    set close [closing_brace $body $open]
    if {$close < 0} {
      give_up "$path: a timing group of pin $pin is not closed"
    }
    set arc [string range $body $open $close]
    set position [expr {$close + 1}]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $arc -> type]} {
      continue
    }
    if {[dict exists $arcs $type]} {
      give_up "$path: pin $pin has two ${type}_clock_tree_path arcs"
    }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)} $arc -> template values]} {
      give_up "$path: the ${type}_clock_tree_path arc of pin $pin has no cell_rise table"
    }
    set table [group $text "lu_table_template\\(\\s*$template\\s*\\)\\s*\\\{" "of template $template" $path]
    if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $table]
        || ![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $table -> slews]} {
      give_up "$path: template $template is not indexed by input slew"
    }
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $values] || ![string is double -strict [lindex $slews 0]]
        || [lindex $slews 0] != 0 || ![string is double -strict [lindex $values 0]]} {
      give_up "$path: the ${type}_clock_tree_path table of pin $pin is not understood or does not start at 0 ps slew"
    }
    dict set arcs $type [expr {[lindex $values 0] * $scale}]
  }
  foreach type {min max} {
    if {![dict exists $arcs $type]} {
      give_up "$path: pin $pin has no ${type}_clock_tree_path arc"
    }
  }
  return [list [dict get $arcs min] [dict get $arcs max]]
}

# judged pins first, then the typical corner and the lane clocks for information
set rows {}
foreach corner {slow fast} {
  lappend rows [list func $corner core_clk judged] [list shift $corner scan_clk judged]
}
lappend rows [list func typical core_clk info] [list shift typical scan_clk info]
foreach corner {slow typical fast} {
  foreach lane {0 1 2 3} {
    lappend rows [list func $corner rx${lane}_clk info]
  }
}

# a Tcl error is a check that could not run, never a miss
if {[catch {
  if {$held} {
    puts "$check: $views_dir against $reference_dir, midway limit $limit_ps ps at the judged pins"
  } else {
    puts "$check: $views_dir against $reference_dir, reported and not held"
  }
  puts [format "%-6s %-8s %-9s %8s %8s %8s   %8s %8s %8s   %8s %8s %8s  %s" mode corner pin \
    min max midway ref_min ref_max ref_mid diff_min diff_max diff_mid result]
  set misses 0
  set worst 0.0
  foreach row $rows {
    lassign $row mode corner pin kind
    set file ${top}_${mode}_${corner}.lib
    lassign [clock_tree_arcs [file join $views_dir $file] $pin] earliest latest
    lassign [clock_tree_arcs [file join $reference_dir $file] $pin] reference_earliest reference_latest
    set midway [expr {($earliest + $latest) / 2.0}]
    set reference_midway [expr {($reference_earliest + $reference_latest) / 2.0}]
    set shift [expr {$midway - $reference_midway}]
    if {$kind eq "info" || !$held} {
      set result info
    } elseif {abs($shift) > $limit_ps} {
      set result FAIL
      incr misses
    } else {
      set result ok
    }
    if {$kind eq "judged" && abs($shift) > abs($worst)} {
      set worst $shift
    }
    puts [format "%-6s %-8s %-9s %8.2f %8.2f %8.2f   %8.2f %8.2f %8.2f   %+8.2f %+8.2f %+8.2f  %s" $mode $corner $pin \
      $earliest $latest $midway $reference_earliest $reference_latest $reference_midway \
      [expr {$earliest - $reference_earliest}] [expr {$latest - $reference_latest}] $shift $result]
  }
} message]} {
  give_up $message
}
if {$misses} {
  puts [format "CHECK %s FAIL misses=%d worst=%+.2fps limit=%.1fps" $check $misses $worst $limit_ps]
  exit 1
}
if {!$held} {
  puts [format "CHECK %s PASS report-only worst=%+.2fps" $check $worst]
  exit 0
}
puts [format "CHECK %s PASS worst=%+.2fps limit=%.1fps" $check $worst $limit_ps]
