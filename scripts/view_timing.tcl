source scripts/check_corners.tcl

set corner [env_or VIEW_CORNER slow]
set mode [env_or VIEW_MODE func]
set check view_timing_${mode}_$corner
set kit_tags {slow SS typical TT fast FF}
if {![dict exists $kit_tags $corner]} {
  check_abort $check "VIEW_CORNER must be one of [dict keys $kit_tags], not $corner"
}

# flat inputs of the hand-off
# The constraints are the copy that the model was written from, without driving cells.
set views_dir $results_dir/views
set netlist $views_dir/$design.v
set spef $views_dir/${design}_$corner.spef
set model_sdc $views_dir/work/$mode.sdc
foreach path [list $netlist $spef $model_sdc] {
  if {![file readable $path]} {
    check_abort $check "cannot read $path"
  }
}
set figures_dir [env_or CHECK_DIR $results_dir/checks]/views
file mkdir $figures_dir
set figures_file [env_or FIGURES_FILE $figures_dir/flat_${mode}_$corner.tsv]

set_thread_count $threads
read_physical_libraries
foreach lib [string map [list _SS_ _[dict get $kit_tags $corner]_] $lib_files(slow)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef
set missing [unannotated_loads]
if {[llength $missing] > 0} {
  check_abort $check "$spef has no parasitics for [llength $missing] loaded nets, such as [lrange $missing 0 2]"
}

# port delays as the model counts them
# Every arc of the model counts from the clock edge at the clock port, without
# uncertainty, so the constraints' port delays and uncertainty are replaced.
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
    continue
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    check_abort $check "clock [get_name $clock] has no single port as its source"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
  set_clock_uncertainty 0 $clock
}
if {[dict size $clock_ports] == 0} {
  check_abort $check "$model_sdc defines no clock"
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni [dict values $clock_ports]} {
    lappend data_inputs $port
  }
}
foreach clock [dict keys $clock_ports] {
  unset_input_delay -clock [get_clocks $clock] $data_inputs
}

set figures [open $figures_file w]
puts $figures "kind\tpin\trelated\tedge\ttransition\tvalue\tload"
set rows 0
proc figure {kind pin related edge transition value {load ""}} {
  puts $::figures [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%s" $kind $pin $related $edge $transition $value $load]
  incr ::rows
}

# setup and hold at the inputs, derates included
# setup = data arrival + setup time - capture clock latency
# hold = capture clock latency + hold time - data arrival
# A path under a -ignore_clock_latency bound reports no capture latency, so
# that is read at the capture clock pin. The model leaves such bounds out.
proc capture_latency {end delay} {
  if {![$end is_path_delay]} {
    return [expr {[$end target_clk_delay] * 1e12}]
  }
  set pin [get_property $end endpoint_clock_pin]
  if {$delay eq "max"} {
    return [get_property $pin arrival_min_rise]
  }
  return [get_property $pin arrival_max_rise]
}

set through {}
dict for {clock clock_port} $clock_ports {
  set_input_delay 0 -clock [get_clocks $clock] $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach delay {max min} {
      set kind [dict get {max setup min hold} $delay]
      foreach transition {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000 \
                       -endpoint_path_count 1] {
          set endpoint [get_property $end endpoint]
          if {[get_property $endpoint is_port]} {
            lappend through "$name -> [get_full_name $endpoint]"
            continue
          }
          set capture [get_property $end endpoint_clock]
          if {$capture eq "" || [get_name $capture] ne $clock} {
            continue
          }
          set latency [capture_latency $end $delay]
          set margin [expr {[$end margin] * 1e12}]
          set arrival [get_property $end arrival]
          if {$delay eq "max"} {
            set value [expr {$arrival + $margin - $latency}]
          } else {
            set value [expr {$latency + $margin - $arrival}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          figure $kind $name $clock_port rising $transition $worst
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $data_inputs
}
if {[llength $through] > 0} {
  close $figures
  set examples [lrange [lsort -unique $through] 0 4]
  check_abort $check "paths from input to output ports, which this check does not compare: $examples"
}

# clock to output and clock tree, without derates
# The model leaves the derating of its delay arcs and clock tree arcs to the
# top level, which applies its own. Its setup and hold arcs include the derates.
unset_timing_derate

# An output is measured at the load of the constraints. The model's tables
# count the port's own wire in their load, as its pin capacitance.
set output_load 10.0
set outputs [get_ports -filter "direction == output"]
set_load $output_load $outputs
foreach port $outputs {
  set name [get_full_name $port]
  with_output_to_variable report [list report_arrival -digits 3 $port]
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)$} $line \
            -> clock edge rise_early rise_late fall_early fall_late]} {
      check_abort $check "arrival at $name not understood: $line"
    }
    if {![dict exists $clock_ports $clock]} {
      continue
    }
    set edge [dict get {^ rising v falling} $edge]
    set related [dict get $clock_ports $clock]
    figure late $name $related $edge rise $rise_late $output_load
    figure late $name $related $edge fall $fall_late $output_load
    figure early $name $related $edge rise $rise_early $output_load
    figure early $name $related $edge fall $fall_early $output_load
  }
}

# earliest and latest arrival at the register clock pins
with_output_to_variable report {report_clock_latency -digits 3}
set clock ""
set transition ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> transition]} {
    continue
  }
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
    if {![dict exists $clock_ports $clock] || $transition eq ""} {
      check_abort $check "clock latency report not understood near: $line"
    }
    set related [dict get $clock_ports $clock]
    figure insertion_min $related $related rising $transition $earliest
    figure insertion_max $related $related rising $transition $latest
    set transition ""
  }
}
close $figures
puts "$check: $rows figures in $figures_file"
