#!/usr/bin/env tclsh

set tolerance_ps 2.0
set tolerance_share 0.01

if {[llength $argv] != 3} {
  puts "usage: view_timing_compare.tcl MODEL.lib FLAT.tsv NAME"
  exit 2
}
lassign $argv model_file figures_file check

proc give_up {reason} {
  puts "$::check: $reason"
  puts "CHECK $::check FAIL error"
  exit 2
}

foreach path [list $model_file $figures_file] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Liberty reader
# A group is a dict of type, name, attributes and groups. Complex attributes
# such as values and index_1 keep their arguments as a list.
proc read_liberty_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set ::tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]
  set ::position 0
  set top [read_statements]
  if {$::position != [llength $::tokens]} {
    give_up "$path: unexpected '[lindex $::tokens $::position]' at token $::position"
  }
  return $top
}

proc next_token {} {
  if {$::position >= [llength $::tokens]} {
    give_up "Liberty file ends inside a group"
  }
  set token [lindex $::tokens $::position]
  incr ::position
  return $token
}

proc unquote {token} {
  if {[string index $token 0] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc read_statements {} {
  set attributes [dict create]
  set groups {}
  while {$::position < [llength $::tokens]} {
    set name [lindex $::tokens $::position]
    if {$name eq "\}"} {
      break
    }
    incr ::position
    set token [next_token]
    if {$token eq ":"} {
      set value {}
      while {[set token [next_token]] ne ";"} {
        lappend value [unquote $token]
      }
      dict set attributes $name [join $value " "]
      continue
    }
    if {$token ne "("} {
      give_up "Liberty statement $name not understood near token $::position"
    }
    set arguments {}
    while {[set token [next_token]] ne ")"} {
      if {$token ne ","} {
        lappend arguments [unquote $token]
      }
    }
    set following [lindex $::tokens $::position]
    if {$following eq "\{"} {
      incr ::position
      set body [read_statements]
      if {[next_token] ne "\}"} {
        give_up "group $name is not closed"
      }
      dict set body type $name
      dict set body name [join $arguments ,]
      lappend groups $body
    } else {
      if {$following eq ";"} {
        incr ::position
      }
      dict set attributes $name $arguments
    }
  }
  return [dict create attributes $attributes groups $groups]
}

proc subgroups {group type} {
  set found {}
  foreach child [dict get $group groups] {
    if {[dict get $child type] eq $type} {
      lappend found $child
    }
  }
  return $found
}

proc attribute {group name {default ""}} {
  if {[dict exists $group attributes $name]} {
    return [dict get $group attributes $name]
  }
  return $default
}

proc numbers {text} {
  set list {}
  foreach item [split [join $text ,] ", "] {
    if {$item ne ""} {
      if {![string is double -strict $item]} {
        give_up "number $item not understood"
      }
      lappend list $item
    }
  }
  return $list
}

# linear interpolation, and extrapolation from the two nearest points
proc interpolate {index values at} {
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set low 0
  while {$low < $count - 2 && $at > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index [expr {$low + 1}]]
  set y0 [lindex $values $low]
  set y1 [lindex $values [expr {$low + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / double($x1 - $x0)}]
}

# a table's value at the given variables, a dict of variable name to value
proc table_value {table templates variables} {
  set template [dict get $table name]
  set values [numbers [attribute $table values]]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  if {![dict exists $templates $template]} {
    give_up "table template $template is not defined"
  }
  set axes {}
  foreach number {1 2} {
    set variable [attribute [dict get $templates $template] variable_$number]
    if {$variable eq ""} {
      continue
    }
    set index [attribute $table index_$number [attribute [dict get $templates $template] index_$number]]
    if {![dict exists $variables $variable]} {
      give_up "table variable $variable has no value to look up"
    }
    lappend axes [numbers $index] [dict get $variables $variable]
  }
  lassign $axes index_1 at_1 index_2 at_2
  if {[llength $axes] == 2} {
    return [interpolate $index_1 $values $at_1]
  }
  set row_length [llength $index_2]
  if {[llength $values] != [llength $index_1] * $row_length} {
    give_up "table of template $template holds [llength $values] values"
  }
  set column {}
  for {set row 0} {$row < [llength $index_1]} {incr row} {
    set first [expr {$row * $row_length}]
    lappend column [interpolate $index_2 [lrange $values $first [expr {$first + $row_length - 1}]] $at_2]
  }
  return [interpolate $index_1 $column $at_1]
}

# flat figures
set channel [open $figures_file]
gets $channel header
if {$header ne "kind\tpin\trelated\tedge\ttransition\tvalue\tload"} {
  give_up "$figures_file has no header line"
}
set flat [dict create]
set loads [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    give_up "$figures_file: line not understood: $line"
  }
  lassign $fields kind pin related edge transition value load
  set key [list $kind $pin $related $edge $transition]
  if {[dict exists $flat $key]} {
    give_up "$figures_file holds $key twice"
  }
  dict set flat $key $value
  dict set loads $key $load
}
close $channel
if {[dict size $flat] == 0} {
  give_up "$figures_file holds no figures"
}

# model arcs at zero slew on the clock and data pins, and at the flat load on outputs
set library [lindex [subgroups [read_liberty_file $model_file] library] 0]
if {$library eq ""} {
  give_up "$model_file holds no library"
}
set templates [dict create]
foreach template [subgroups $library lu_table_template] {
  dict set templates [dict get $template name] $template
}
set cells [subgroups $library cell]
if {[llength $cells] != 1} {
  give_up "$model_file holds [llength $cells] cells, not one"
}
set pins [subgroups [lindex $cells 0] pin]
foreach bus [subgroups [lindex $cells 0] bus] {
  lappend pins {*}[subgroups $bus pin]
}

set arc_kinds {
  setup_rising {setup rising} setup_falling {setup falling}
  recovery_rising {setup rising} recovery_falling {setup falling}
  hold_rising {hold rising} hold_falling {hold falling}
  removal_rising {hold rising} removal_falling {hold falling}
  rising_edge {output rising} falling_edge {output falling}
  min_clock_tree_path {insertion_min rising} max_clock_tree_path {insertion_max rising}
}
set table_transitions {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
set model [dict create]
set not_compared [dict create]
foreach pin $pins {
  set name [dict get $pin name]
  set capacitance [attribute $pin capacitance 0]
  foreach timing [subgroups $pin timing] {
    set type [attribute $timing timing_type combinational]
    if {$type in {min_pulse_width minimum_period}} {
      dict incr not_compared $type
      continue
    }
    if {![dict exists $arc_kinds $type]} {
      give_up "$name has a $type arc, which this check does not compare"
    }
    lassign [dict get $arc_kinds $type] kind edge
    set related [attribute $timing related_pin $name]
    if {$kind eq "output"} {
      # early times stand in the groups with an sdf_cond
      set kind [expr {[dict exists $timing attributes sdf_cond] ? "early" : "late"}]
    }
    foreach table [dict get $timing groups] {
      set table_type [dict get $table type]
      if {![dict exists $table_transitions $table_type]} {
        continue
      }
      set transition [dict get $table_transitions $table_type]
      set key [list $kind $name $related $edge $transition]
      if {[dict exists $model $key]} {
        give_up "$model_file has two $key arcs"
      }
      set load 0.0
      if {[dict exists $loads $key] && [dict get $loads $key] ne ""} {
        set load [expr {[dict get $loads $key] + $capacitance}]
      }
      set variables [dict create input_net_transition 0.0 related_pin_transition 0.0 \
                       constrained_pin_transition 0.0 total_output_net_capacitance $load]
      dict set model $key [table_value $table $templates $variables]
    }
  }
}

# comparison
set kinds {setup hold late early insertion_min insertion_max}
foreach kind $kinds {
  set compared($kind) 0
  set worst($kind) 0.0
  set worst_key($kind) ""
}
set misses {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  set kind [lindex $key 0]
  if {![dict exists $model $key]} {
    lappend misses "[join $key] flat [dict get $flat $key] ps, no model arc"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend misses "[join $key] model [format %.2f [dict get $model $key]] ps, no flat path"
    continue
  }
  set flat_value [dict get $flat $key]
  set model_value [dict get $model $key]
  set difference [expr {$model_value - $flat_value}]
  incr compared($kind)
  if {abs($difference) > abs($worst($kind))} {
    set worst($kind) $difference
    set worst_key($kind) $key
  }
  if {abs($difference) > $tolerance_ps && abs($difference) > $tolerance_share * abs($flat_value)} {
    lappend misses [format "%s flat %.2f ps, model %.2f ps, %+.2f ps" [join $key] $flat_value $model_value $difference]
  }
}

puts [format "%-14s %8s %12s  %s" arcs compared "worst (ps)" "at"]
foreach kind $kinds {
  puts [format "%-14s %8d %12.2f  %s" $kind $compared($kind) $worst($kind) [join [lrange $worst_key($kind) 1 end]]]
}
dict for {type count} $not_compared {
  puts "$type: $count arcs not compared"
}
foreach miss [lrange $misses 0 19] {
  puts "miss: $miss"
}
if {[llength $misses] > 20} {
  puts "miss: [expr {[llength $misses] - 20}] more"
}
puts "limits $tolerance_ps ps or [expr {$tolerance_share * 100}]% of the flat figure"
if {[llength $misses] > 0} {
  puts "CHECK $check FAIL misses=[llength $misses]"
  exit 1
}
puts "CHECK $check PASS"
