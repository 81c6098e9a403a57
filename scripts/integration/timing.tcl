source flow/settings.tcl
source scripts/integration/ports.tcl

set views_dir [env_or VIEWS_DIR $results_dir/views]
set trial_dir [env_or TRIAL_DIR $results_dir/integration]
set mode [env_or TRIAL_MODE func]
set corner [env_or TRIAL_CORNER slow]
if {![dict exists $spec_budgets $mode] || $corner ni {slow fast}} {
  error "TRIAL_MODE must be func or shift and TRIAL_CORNER slow or fast, not $mode and $corner"
}

# a fault of a kind that repeats is printed four times, then counted
set failures 0
set repeats [dict create]
proc fault {message {kind ""}} {
  incr ::failures
  if {$kind ne ""} {
    dict incr ::repeats $kind
    if {[dict get $::repeats $kind] > 4} {
      return
    }
  }
  puts "FAIL  $message"
}

proc more_faults {kind text} {
  if {[dict exists $::repeats $kind] && [dict get $::repeats $kind] > 4} {
    puts "FAIL  [expr {[dict get $::repeats $kind] - 4}] more $text"
  }
}

proc give_up {message} {
  puts "FAIL  $message"
  puts "timing $::mode $::corner: cannot run"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

set model $views_dir/$design\_$mode\_$corner.lib
set view_sdc $views_dir/$design\_$mode.sdc
set phy_late $views_dir/phy_lanes_late.lib
set phy_early $views_dir/phy_lanes_early.lib
set phy_lef $trial_dir/phy_lanes_standin.lef
set top_netlist $trial_dir/trial_top.v
foreach path [list $views_dir/$design.lef $model $view_sdc $phy_late $phy_early $phy_lef $top_netlist] {
  need_file $path
}

# port bits by group
set kinds {in input out output}
set port_group [dict create]
set port_direction [dict create]
foreach {name bits direction edge group} $block_ports {
  for {set bit 0} {$bit < $bits} {incr bit} {
    set pin [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
    dict set port_group $pin $group
    dict set port_direction $pin $direction
  }
}

# budgets and derates of the block's constraints
# Exceptions are read but not applied, because the model leaves out the block's own bounds. The macro derates are
# inside the model's setup and hold arcs, and no output is launched through a macro, so they are not applied either.
set source [open $view_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set clocks [dict create]
set uncertainty [dict create]
set budgets [dict create]
set loads [dict create]
set cases [dict create]
set derates [dict create]
set clock_line {^create_clock -name (\S+) -period ([0-9.]+)(?: -waveform \{[^\}]*\})? \[get_ports \{(\S+)\}\]$}
set uncertainty_line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$}
set delay_line {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{.*\}\])? \[get_ports \{(\S+)\}\]$}
set load_line {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$}
set case_line {^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$}
set derate_line {^set_timing_derate -(early|late) ([0-9.]+)$}
set macro_derate_line {^set_timing_derate -cell_delay -(early|late) [0-9.]+ \[get_lib_cells \{(fakeram|fakeregfile)\S*\}\]$}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  if {$command in {current_design set_propagated_clock set_max_delay set_min_delay set_false_path}} {
    continue
  }
  if {[regexp $clock_line $line -> clock period port]} {
    dict set clocks $clock [list $period $port]
  } elseif {[regexp $uncertainty_line $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  } elseif {[regexp $delay_line $line -> direction value clock bound reference port]} {
    dict set budgets $port $direction $bound $value
    dict set budgets $port $direction clock $clock
    dict set budgets $port $direction from [expr {$reference eq "" ? "edge" : "mean"}]
  } elseif {[regexp $load_line $line -> value port]} {
    dict set loads $port $value
  } elseif {[regexp $case_line $line -> value port]} {
    dict set cases $port $value
  } elseif {[regexp $derate_line $line -> bound value]} {
    dict set derates $bound $value
  } elseif {![regexp $macro_derate_line $line]} {
    give_up "line of [file tail $view_sdc] not understood: [string range $line 0 120]"
  }
}

# clocks and budgets against the specification
dict for {clock properties} $clocks {
  lassign $properties period port
  set known 0
  if {[dict exists $spec_periods $clock]} {
    foreach spec_period [dict get $spec_periods $clock] {
      if {$period == $spec_period} {
        set known 1
      }
    }
  }
  if {!$known} {
    fault "clock $clock of $period ps, not a clock of the specification's period"
  }
}
set derate_faults 0
foreach bound {early late} {
  if {![dict exists $derates $bound]} {
    fault "no $bound derate in the block's constraints"
    dict set derates $bound 1.0
    incr derate_faults
  } elseif {[dict get $derates $bound] != [dict get $spec_derates $bound]} {
    fault "$bound derate of the block's constraints is [dict get $derates $bound], the specification's is [dict get $spec_derates $bound]"
    incr derate_faults
  }
}
if {$derate_faults == 0} {
  puts [format "ok    derates of %s are the specification's, %.2f early and %.2f late" \
    [file tail $view_sdc] [dict get $derates early] [dict get $derates late]]
}
set timed_groups [dict get $spec_budgets $mode]
set mismatches 0
dict for {port group} $port_group {
  if {![dict exists $timed_groups $group]} {
    continue
  }
  set spec [dict get $timed_groups $group]
  set direction [dict get $kinds [dict get $port_direction $port]]
  if {![dict exists $spec $direction]} {
    continue
  }
  lassign [dict get $spec $direction] latest earliest
  set lane ""
  regexp {^rx(\d)_} $port -> lane
  set clock [string map [list <lane> $lane] [dict get $spec clock]]
  set expected [list $clock $latest $earliest [dict get $spec from]]
  if {[dict exists $budgets $port $direction max] && [dict exists $budgets $port $direction min]} {
    set found [dict get $budgets $port $direction]
    set actual [list [dict get $found clock] [dict get $found max] [dict get $found min] [dict get $found from]]
  } else {
    set actual none
  }
  if {[llength $actual] != 4 || [lindex $actual 0] ne $clock || [lindex $actual 1] != $latest ||
      [lindex $actual 2] != $earliest || [lindex $actual 3] ne [dict get $spec from]} {
    fault "budget of $port in the block's constraints is $actual, the specification's is $expected" budget
    incr mismatches
  }
}
more_faults budget "budgets differ from the specification's"
if {$mismatches == 0} {
  puts "ok    budgets of [file tail $view_sdc] are the specification's"
}

# views of this corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design.lef
read_lef $phy_lef
# the model comes first and sets the time unit, ps
read_liberty $model
if {[sta::unit_scale time] != 1e-12} {
  give_up "the timing model's time unit is not 1 ps"
}
read_liberty -max $phy_late
read_liberty -min $phy_early
set driver_cell BUFx2_ASAP7_75t_R
read_liberty [lsearch -inline $lib_files($corner) *INVBUF_RVT*]
read_verilog $top_netlist
link_design trial_top

# The model's clock-to-output arcs carry no derates, while its setup and hold arcs include them. The block's derates
# go on its delay arcs only, because a derate without -cell_check leaves the check arcs as they are.
set_timing_derate -cell_delay -early [dict get $derates early] [get_cells u_block]
set_timing_derate -cell_delay -late [dict get $derates late] [get_cells u_block]

# the point of the top level that drives or takes a block port: a top port or a PHY pin
proc outside {port} {
  if {[llength [get_ports -quiet $port]] == 1} {
    return [get_ports $port]
  }
  set pin [get_pins -quiet u_phy/$port]
  if {[llength $pin] != 1} {
    give_up "block port $port meets neither a top port nor a PHY pin"
  }
  return $pin
}

# clocks at their sources in the top level
# TRIAL_CORE_PERIOD (ps) times the views in a top level of another speed grade, with the port budgets unchanged.
set trial_period [env_or TRIAL_CORE_PERIOD ""]
dict for {clock properties} $clocks {
  lassign $properties period port
  if {$clock eq "CORE_CLK" && $trial_period ne ""} {
    puts [format "clock CORE_CLK at %.0f ps in the top level, against %.0f ps in the block's constraints" $trial_period $period]
    set period $trial_period
  }
  create_clock -name $clock -period $period [outside $port]
  foreach check {setup hold} {
    if {[dict exists $uncertainty $clock $check]} {
      set_clock_uncertainty -$check [dict get $uncertainty $clock $check] [get_clocks $clock]
    }
  }
}
set_propagated_clock [all_clocks]

# clock arrival at the block's registers, midway between the model's earliest and latest clock tree paths
# The top level's tree must deliver the clock at the far registers at this time, and the budgets count from it. The
# arrival is derated as the block's own clock is, late where it launches and early where it captures.
proc clock_tree_arc {text pin type} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    give_up "no pin $pin in the timing model"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set arc_pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp $arc_pattern $group -> template values]} {
    give_up "no $type clock tree path at pin $pin in the timing model"
  }
  set template_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $template_pattern $text -> slews]} {
    give_up "no template $template in the timing model"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  if {[lindex $slews 0] != 0 || [llength $slews] != [llength $values]} {
    give_up "table of the $type clock tree path at $pin does not start at 0 ps slew"
  }
  # the clock reaches the block's pin with no top-level tree, so its slew is 0
  return [lindex $values 0]
}
set source [open $model]
set model_text [read $source]
close $source
set register_arrival [dict create]
dict for {clock properties} $clocks {
  set port [lindex $properties 1]
  set earliest [clock_tree_arc $model_text $port min]
  set latest [clock_tree_arc $model_text $port max]
  set midway [expr {($earliest + $latest) / 2.0}]
  foreach bound {early late} {
    dict set register_arrival $clock $bound [expr {$midway * [dict get $derates $bound]}]
  }
  puts [format "clock %-8s at the block's registers %.1f ps, midway between %.1f and %.1f ps, derated %.1f to %.1f ps" \
    $clock $midway $earliest $latest [dict get $register_arrival $clock early] [dict get $register_arrival $clock late]]
}

# budgets in the top level
# An input budget counts from the far register's clock, which the top level's tree delivers at the block's register
# arrival, so that arrival is added to it. An output budget is the share of the period before that clock.
dict for {port directions} $budgets {
  set point [outside $port]
  set on_phy [string match u_phy/* [get_full_name $point]]
  dict for {direction budget} $directions {
    set clock [dict get $budget clock]
    if {$on_phy && $mode eq "func"} {
      # the PHY view launches the lane data from the lane clock at its own pin
      continue
    }
    foreach bound {max min} {
      set value [dict get $budget $bound]
      set shift 0.0
      if {[dict get $budget from] eq "mean"} {
        set late [expr {($direction eq "input") == ($bound eq "max")}]
        set shift [dict get $register_arrival $clock [expr {$late ? "late" : "early"}]]
      }
      if {$direction eq "input"} {
        set_input_delay -clock $clock -$bound -add_delay [expr {$value + $shift}] $point
      } else {
        set_output_delay -clock $clock -$bound -add_delay [expr {$value - $shift}] $point
      }
    }
  }
}
dict for {port value} $cases {
  set_case_analysis $value [outside $port]
}
dict for {port value} $loads {
  set point [outside $port]
  if {![string match u_phy/* [get_full_name $point]]} {
    set_load $value $point
  }
}

# data inputs get the driver that the block's own constraints assume
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $cases [get_name $port]] && [get_name $port] ni [lmap {clock properties} $clocks {lindex $properties 1}]} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell $driver_cell -pin Y $data_inputs

# worst setup and hold slack at every block port
set slack [dict create]
set arrival [dict create]
foreach bound {max min} {
  foreach path_end [find_timing_paths -path_delay $bound -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    regsub {^u_(block|phy)/} $endpoint {} port
    set value [get_property $path_end slack]
    if {![dict exists $slack $port $bound] || $value < [dict get $slack $port $bound]} {
      dict set slack $port $bound $value
      dict set arrival $port $bound [sta::time_sta_ui [sta::PathEnd_data_arrival_time $path_end]]
    }
  }
}

# the PHY view against the specification's lane window
if {$mode eq "func"} {
  lassign [dict get $spec_budgets func lanes input] valid held
  set window_faults 0
  dict for {port group} $port_group {
    if {$group ne "lanes"} {
      continue
    }
    foreach {bound limit} [list max $valid min $held] {
      if {[dict exists $arrival $port $bound] && abs([dict get $arrival $port $bound] - $limit) > 0.5} {
        fault [format "lane data %s arrive at %.1f ps after the PHY's clock, the specification's window has %d ps" \
          $port [dict get $arrival $port $bound] $limit] window
        incr window_faults
      }
    }
  }
  more_faults window "lane data off the specification's window"
  if {$window_faults == 0} {
    puts "ok    lane data reach the block $valid ps and $held ps after the PHY's clock, the specification's window"
  }
}

# table by interface and direction
set members [dict create]
set untimed [dict create]
set unread_untimed 0
dict for {port group} $port_group {
  set direction [dict get $port_direction $port]
  if {![dict exists $timed_groups $group] || ![dict exists [dict get $timed_groups $group] [dict get $kinds $direction]]} {
    continue
  }
  if {[dict exists $slack $port max] && [dict exists $slack $port min]} {
    dict lappend members "$group $direction" $port
  } elseif {$port in $unread_ports} {
    incr unread_untimed
  } else {
    dict lappend untimed "$group $direction" $port
  }
}

puts [format "%-5s %-6s %-9s %5s %10s  %-16s %10s  %-16s" mode corner interface ports "setup, ps" "at" "hold, ps" "at"]
foreach key [lsort [dict keys $members]] {
  set row [list $mode $corner $key [llength [dict get $members $key]]]
  foreach bound {max min} label {setup hold} {
    set worst ""
    foreach port [dict get $members $key] {
      set value [dict get $slack $port $bound]
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set at $port
      }
    }
    lappend row $worst $at
    if {$worst < 0} {
      fault [format "%s slack of %s %.1f ps at %s" $label $key $worst $at]
    }
  }
  puts [format "%-5s %-6s %-9s %5d %10.1f  %-16s %10.1f  %-16s" {*}$row]
}
dict for {key ports} $untimed {
  fault "$key: [llength $ports] ports not timed ([lrange $ports 0 5])"
}
foreach key [dict keys $timed_groups] {
  foreach direction {in out} {
    if {[dict exists [dict get $timed_groups $key] [dict get $kinds $direction]] &&
        ![dict exists $members "$key $direction"] && ![dict exists $untimed "$key $direction"]} {
      fault "$key $direction: no port"
    }
  }
}
if {$unread_untimed > 0} {
  puts "not timed: $unread_untimed inputs that no logic reads"
}
dict for {group reason} [dict get $untimed_groups $mode] {
  puts "not timed: $group ports, $reason"
}

if {$failures > 0} {
  puts "timing $mode $corner: $failures faults"
  exit 1
}
puts "timing $mode $corner: no faults"
