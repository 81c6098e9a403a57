source scripts/check_corners.tcl

# one mode and corner of a routed layout with its extracted parasitics, at the core period of TIMING_PERIOD (ps) or
# at the constraints' own where it is empty
set check period_timing
set mode [env_or TIMING_MODE func]
set corner [env_or TIMING_CORNER SS]
set period [env_or TIMING_PERIOD ""]
set layout [env_or TIMING_LAYOUT $results_dir/8_final.def]
set spef [env_or TIMING_SPEF ""]
set out_dir [env_or TIMING_OUT $results_dir/timing]
if {$mode ni {func shift} || ![dict exists $check_corners [string tolower $corner]]} {
  check_abort $check "TIMING_MODE must be func or shift and TIMING_CORNER SS, TT or FF, not $mode and $corner"
}
# TIMING_SPEF=placement times a stage's DEF on estimated wires, with ideal clocks before the tree
set estimated [expr {$spef eq "placement"}]
set ideal [expr {$estimated && [regexp {/[1-4]_[a-z]+\.def$} $layout]}]
foreach path [expr {$estimated ? [list $layout] : [list $layout $spef]}] {
  if {![file readable $path]} {
    check_abort $check "cannot read [expr {$path eq "" ? "TIMING_SPEF, which is not set" : $path}]"
  }
}
set liberty_dir $out_dir/liberty/[pid]
file mkdir $liberty_dir

# libraries of the corner
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so shift mode would leave every gated
# register untimed. The ICGs' clock arcs lose that condition in a copy of each sequential library, made for this
# session alone because sessions of one corner run side by side.
set libraries [string map [list _SS_ _${corner}_] $lib_files(slow)]
set gate_condition {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$}
set dropped_conditions 0
foreach library $libraries {
  if {![string match *_SEQ_* $library]} {
    continue
  }
  set source [open $library]
  set lines [split [read $source] \n]
  close $source
  set dropped [lsearch -all -regexp $lines $gate_condition]
  if {[llength $dropped] == 0} {
    check_abort $check "no ICG clock arc condition in $library"
  }
  set copy $liberty_dir/[file tail $library]
  set target [open $copy w]
  puts -nonewline $target [join [lsearch -all -inline -not -regexp $lines $gate_condition] \n]
  close $target
  set libraries [lreplace $libraries [lsearch -exact $libraries $library] [lsearch -exact $libraries $library] $copy]
  incr dropped_conditions [llength $dropped]
}
puts "ICG clock arc conditions dropped: $dropped_conditions"

set_thread_count $threads
read_physical_libraries
foreach library $libraries {
  read_liberty $library
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# The port budgets take the register nearest the mean clock arrival as the constraints are read, so the parasitics
# come first. They are read again after the constraints, whose port loads are otherwise timed wrongly.
if {$estimated} {
  set_parasitics
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built [expr {!$ideal}]
if {$period ne ""} {
  set ::CORE_PERIOD_PS $period
}
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
if {$estimated} {
  estimate_parasitics -placement
} else {
  read_spef $spef
  set missing [unannotated_loads]
  if {[llength $missing] > 0} {
    check_abort $check "$spef has no parasitics for [llength $missing] loaded nets, such as [lrange $missing 0 2]"
  }
}

if {$mode eq "func"} {
  set core_period [get_property [get_clocks CORE_CLK] period]
  set tag ${mode}_${corner}_[format %.0f $core_period]
} else {
  set tag ${mode}_$corner
}
puts "timing $tag: $layout, $spef"
set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# names
proc unit_of {name} {
  if {[regexp {^(u_[^.\[/]+)[.\[]} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
    return reset
  }
  return register
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# clock pin of the cell that launches a path; none for a port
proc launch_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clock_pins [dict create]
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    dict set clock_pins [get_property $cell_pin lib_pin_name] $cell_pin
  }
  foreach name {CLK clk rclk wclk} {
    if {[dict exists $clock_pins $name]} {
      return [dict get $clock_pins $name]
    }
  }
  return ""
}

# rising-edge clock arrival at a pin, kept for the pins that many paths share
set arrivals [dict create]
proc clock_arrival {pin bound} {
  if {$pin eq ""} {
    return ""
  }
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set early ""
      set late ""
    }
    dict set ::arrivals $name [list $early $late]
  }
  return [lindex [dict get $::arrivals $name] [expr {$bound eq "early" ? 0 : 1}]]
}

proc ps {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f $value]
}

proc ps_or_untimed {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.1f $value]
}

proc um {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# odb keeps the brackets of a name escaped
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set shape [[ord::get_db_block] findBTerm [get_full_name $pin]]
  } else {
    set inst [db_inst [instance_of $pin]]
    if {$inst eq "NULL"} {
      return {}
    }
    set shape [$inst findITerm [get_property $pin lib_pin_name]]
  }
  if {$shape eq "NULL"} {
    return {}
  }
  set box [$shape getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a path cut into launch clock, clock to output, cells, wires and capture clock, with the Manhattan length of its
# wires from pin to pin, its widest fanout and its cells (name, master and place)
# Every figure of the path end is read before the clock arrivals, because report_arrival lets the timer free the path
# ends that find_timing_paths returned, and openroad then crashes on them.
proc path_parts {path_end} {
  return [path_finish [path_data $path_end]]
}

proc path_data {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set data_arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set data_required [sta::time_sta_ui [$path_end data_required_time]]
  # only a register's check has a capture clock pin; asking an output or a delay bound for one crashes the timer
  set capture_pin ""
  if {[$path_end is_check]} {
    set capture_pin [get_property $path_end endpoint_clock_pin]
  }
  set points [lmap point [get_property $path_end points] {
    list [get_property $point pin] [get_property $point arrival]
  }]
  return [list $start $end $slack $data_arrival $data_required $capture_pin $points]
}

proc path_finish {data} {
  lassign $data start end slack data_arrival data_required capture_pin points
  set first [lindex $points 0 1]
  set cells 0.0
  set wires 0.0
  set count 0
  set reach 0
  set fanout 0
  set previous $first
  set previous_pin $start
  set previous_instance [instance_of $start]
  set described {}
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    set instance [instance_of $pin]
    set delay [expr {$arrival - $previous}]
    if {$instance eq $previous_instance} {
      set cells [expr {$cells + $delay}]
      incr count
      lassign [pin_location $pin] x y
      lappend described [format "%s:%s@%s,%s" $instance [get_property [get_cells -of_objects $pin] ref_name] [um $x] [um $y]]
    } else {
      set wires [expr {$wires + $delay}]
      set from [pin_location $previous_pin]
      set to [pin_location $pin]
      if {[llength $from] == 2 && [llength $to] == 2} {
        incr reach [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} {
          set fanout $loads
        }
      }
    }
    set previous $arrival
    set previous_pin $pin
    set previous_instance $instance
  }
  lassign [pin_location $end] x y
  lappend described [format "%s:%s@%s,%s" [instance_of $end] \
    [expr {[get_property $end is_port] ? "port" : [get_property [get_cells -of_objects $end] ref_name]}] [um $x] [um $y]]

  set launch [clock_arrival [launch_clock_pin $start] late]
  set capture [clock_arrival $capture_pin early]
  set to_output [expr {$launch eq "" ? "" : $first - $launch}]
  return [list [get_full_name $start] [get_full_name $end] [ps $slack] [ps $launch] [ps $to_output] [ps $cells] \
    [ps $wires] $count [um $reach] $fanout [ps $capture] [ps $data_arrival] [ps $data_required] [join $described " "]]
}
set part_columns {start end slack launch_clock clock_to_output cells wires cell_count reach_um max_fanout capture_clock
  arrival required path_cells}

# every endpoint, setup and hold
set endpoint_file [open $out_dir/endpoints_$tag.tsv w]
puts $endpoint_file [join {check endpoint startpoint end_kind start_kind end_unit start_unit launch capture slack failing} \t]
set summary [dict create]
set units [dict create]
foreach kind {setup hold} bound {max min} {
  set ends [find_timing_paths -path_delay $bound -group_path_count 100000000 -endpoint_path_count 1]
  set failing 0
  set total 0.0
  set worst ""
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    set end_kind [pin_kind $end]
    puts $endpoint_file [join [list $kind [get_full_name $end] [get_full_name $start] $end_kind [pin_kind $start] \
      [unit_of [instance_of $end]] [unit_of [instance_of $start]] \
      [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}] \
      [format %.2f $slack] [expr {$slack < 0}]] \t]
    if {$kind eq "setup" && $end_kind ne "port"} {
      dict lappend units [unit_of [instance_of $end]] [list $slack $end]
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  dict set summary $kind [list [llength $ends] $failing [format %.1f $worst] [format %.1f $total]]
  puts [format "%s %s: %d endpoints, %d failing, worst %.1f ps, total %.1f ps, %s" $tag $kind [llength $ends] $failing \
    $worst $total [elapsed]]
}
close $endpoint_file

# worst setup paths of each unit: the worst endpoint of each of its five worst register groups (a register name
# without its bit indices), each with its parts and full report
set parts_file [open $out_dir/unit_paths_$tag.tsv w]
puts $parts_file [join [concat unit rank $part_columns] \t]
set report_file $out_dir/unit_paths_$tag.rpt
file delete $report_file
foreach unit [lsort [dict keys $units]] {
  set rank 0
  set groups {}
  foreach entry [lsort -real -index 0 [dict get $units $unit]] {
    set end [lindex $entry 1]
    set group [regsub -all {\[\d+\]} [instance_of $end] {}]
    if {$group in $groups} {
      continue
    }
    lappend groups $group
    if {[llength $groups] > 5} {
      break
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
    puts $parts_file [join [concat $unit [incr rank] [path_parts $path_end]] \t]
    report_checks -path_delay max -to $end -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
      >> $report_file
  }
}
close $parts_file
puts "unit paths written, [elapsed]"

# ports: the worst setup and hold slack of each, and the worst path of the handshake and gain ports and of the worst
# port of each direction in parts
set port_file [open $out_dir/ports_$tag.tsv w]
puts $port_file [join {port direction setup hold} \t]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set detailed {}
set worst_port [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  # an input that no logic reads, or that case analysis holds, has no path, whatever slack the timer gives its pin
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$direction eq "input" && ($net eq "NULL" || [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      $iterm isInputSignal}] 0]] == 0 || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1})} {
    set setup untimed
    set hold untimed
  }
  puts $port_file [join [list $name $direction [ps_or_untimed $setup] [ps_or_untimed $hold]] \t]
  if {[regexp {^(agc_|dmrs_in_ready|dmrs_in_valid|fft_out_ready|fft_out_valid|pkt_\w+_(ready|valid|last)$)} $name]} {
    lappend detailed $port
  }
  if {[string is double -strict $setup] && (![dict exists $worst_port $direction] ||
      $setup < [lindex [dict get $worst_port $direction] 0])} {
    dict set worst_port $direction [list $setup $port]
  }
}
close $port_file
dict for {direction entry} $worst_port {
  if {[lindex $entry 1] ni $detailed} {
    lappend detailed [lindex $entry 1]
  }
}
set port_file [open $out_dir/port_paths_$tag.tsv w]
puts $port_file [join [concat port direction check $part_columns] \t]
file delete $out_dir/port_paths_$tag.rpt
foreach port $detailed {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach kind {setup hold} bound {max min} {
    set path_end [lindex [find_timing_paths $side $port -path_delay $bound -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    puts $port_file [join [concat [get_full_name $port] [get_property $port direction] $kind [path_parts $path_end]] \t]
  }
  report_checks -path_delay max $side $port -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    >> $out_dir/port_paths_$tag.rpt
}
close $port_file
puts "port paths written, [elapsed]"

# port registers: the core registers that the core clock's ports reach or are reached from, with the clock arrival
# at each against the mean of them all, which the port budgets count from, and the interface of its ports
set port_registers [port_registers {pkt_in pkt_out fft_out dmrs_in agc}]
set port_register_file [open $out_dir/port_registers_$tag.tsv w]
puts $port_register_file [join {register interfaces arrival} \t]
set arrival_clock [expr {$mode eq "func" ? "CORE_CLK" : "SCAN_CLK"}]
set counted 0
dict for {cell interfaces} $port_registers {
  with_output_to_variable text [list report_arrival -digits 3 $cell/CLK]
  if {![regexp "\\($arrival_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    check_abort $check "no $arrival_clock arrival at $cell/CLK"
  }
  puts $port_register_file [join [list $cell [join [lsort -unique $interfaces] ,] [ps [expr {($early + $late) / 2}]]] \t]
  incr counted
}
close $port_register_file
if {$counted == 0} {
  check_abort $check "no port registers found"
}
puts "port registers written: $counted, [elapsed]"

# store read path of each bank half to every bit of the registered select, and the clock gate ahead of the bank
# A bank of release 3.0 holds one 128-bit word a row, one of the derivative two (half 0 in bits 0 to 127).
if {$mode eq "func"} {
  set bank_file [open $out_dir/store_read_$tag.tsv w]
  set bit_file [open $out_dir/store_bits_$tag.tsv w]
  puts $bank_file [join [concat bank half gate_input gate_output $part_columns] \t]
  puts $bit_file [join [concat bank half bit $part_columns] \t]
  file delete $out_dir/store_read_$tag.rpt
  set select_ends [get_pins u_store.rd_data_q*/D]
  set bank_halves {}
  foreach bank [get_cells -quiet * -filter "ref_name == $store_master"] {
    set by_half [dict create]
    foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
      if {[regexp {\[(\d+)\]$} [get_name $pin] -> bit]} {
        dict lappend by_half [expr {$bit / 128}] $pin
      }
    }
    dict for {half pins} $by_half {
      lappend bank_halves [list $bank $half $pins]
    }
  }
  if {[llength $bank_halves] == 0} {
    check_abort $check "no $store_master bank in the layout"
  }
  foreach entry $bank_halves {
    lassign $entry bank half half_pins
    set name [get_full_name $bank]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
      check_abort $check "bank $name has no index"
    }
    set path_ends [find_timing_paths -from $half_pins -to $select_ends -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $path_ends] != 128} {
      check_abort $check "[llength $path_ends] read paths from $name half $half to the select register, not 128"
    }
    set worst ""
    foreach data [lmap path_end $path_ends {path_data $path_end}] {
      set parts [path_finish $data]
      if {![regexp {rd_data_q\[(\d+)\]} [lindex $parts 1] -> bit]} {
        check_abort $check "read path of $name ends at [lindex $parts 1]"
      }
      puts $bit_file [join [concat $index $half $bit $parts] \t]
      if {$worst eq "" || [lindex $parts 2] < $worst} {
        set worst [lindex $parts 2]
        set worst_parts $parts
      }
    }
    set gate [get_cells -quiet [string map {u_macro u_clock_gate.u_icg} $name]]
    set gate_input ""
    set gate_output ""
    if {[llength $gate] == 1} {
      set gate_input [ps [clock_arrival [get_pins [get_full_name $gate]/CLK] late]]
      set gate_output [ps [clock_arrival [get_pins [get_full_name $gate]/GCLK] late]]
    }
    puts $bank_file [join [list $index $half $gate_input $gate_output {*}$worst_parts] \t]
    report_checks -path_delay max -from $half_pins -to $select_ends -format full_clock_expanded \
      -fields {fanout capacitance slew input_pin} -digits 1 >> $out_dir/store_read_$tag.rpt
  }
  close $bank_file
  close $bit_file
  puts "store read paths written, [elapsed]"

  # macro clock gates: the enable at the gate's latch
  set gate_file [open $out_dir/macro_gates_$tag.tsv w]
  puts $gate_file [join {gate cell setup_slack setup_start hold_slack hold_start} \t]
  set gates 0
  set enables {}
  foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {![regexp $macro_gate_pattern $name]} {
      continue
    }
    set row [list $name [get_property $gate ref_name]]
    foreach bound {max min} {
      set path_end [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay $bound -group_path_count 1] 0]
      if {$path_end eq ""} {
        check_abort $check "the enable of $name is not timed"
      }
      lappend row [ps [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]]
    }
    puts $gate_file [join $row \t]
    lappend enables [get_pins $name/ENA]
    incr gates
  }
  close $gate_file
  # a gate for each bank, each peer-state word's two clocks and each elastic buffer's two clocks
  set expected_gates [env_or TIMING_MACRO_GATES [expr {[llength [get_cells * -filter "ref_name == $store_master"]] + 12}]]
  if {$gates != $expected_gates} {
    check_abort $check "$gates macro clock gates found, not $expected_gates"
  }
  if {$gates > 0} {
    report_checks -path_delay max -to $enables -group_path_count 3 -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1 > $out_dir/macro_gates_$tag.rpt
  }
}

set summary_file [open $out_dir/summary_$tag.tsv w]
puts $summary_file [join {tag check endpoints failing worst total} \t]
dict for {kind figures} $summary {
  puts $summary_file [join [concat $tag $kind $figures] \t]
}
close $summary_file
puts "timing $tag: written to $out_dir"
