source flow/settings.tcl

# each macro clock pin against the registers that launch into the macro: clock arrival at SS and FF, the worst hold
# slack into the macro's inputs at FF and the worst setup slack from its outputs at SS, on a stage's database
set stage [env_or MACRO_CLOCK_STAGE 5_cts]
set ::clock_tree_built 1
load_stage $results_dir/$stage.odb
if {[file exists $results_dir/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $results_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc mean_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((CORE_CLK|RXCLK[0-3]) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at $pin in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [format %.1f [get_property $path slack]]
}

set report [open $reports_dir/${stage}_macro_clock.txt w]
puts $report [join {macro pin arrival_ss launch_ss arrival_ff launch_ff hold_in_ff setup_out_ss} \t]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach clock_pin {clk rclk wclk} {
    if {[$inst findITerm $clock_pin] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/$clock_pin]
    # launching registers of the pins that this clock pin captures, sampled
    set captured [lsearch -all -inline -not [lmap input $inputs {get_full_name $input}] *clk]
    if {$clock_pin eq "wclk"} {
      set captured [lsearch -all -inline -regexp $captured {/(wen_in|waddr_in|wdata_in)}]
    } elseif {$clock_pin eq "rclk"} {
      set captured [lsearch -all -inline -regexp $captured {/(ren_in|raddr_in)}]
    }
    set launch [lsearch -all -inline -glob [lmap start [get_fanin -to [get_pins [lrange $captured 0 40]] -startpoints_only] \
      {get_full_name $start}] */CLK]
    if {[llength $launch] == 0} {
      error "$name/$clock_pin: no launching register found"
    }
    set row [list $name $clock_pin]
    foreach corner $corners {
      lappend row [format %.1f [mean_arrival $pin $corner]]
      set sum 0.0
      foreach start $launch {
        set sum [expr {$sum + [mean_arrival $start $corner]}]
      }
      lappend row [format %.1f [expr {$sum / [llength $launch]}]]
    }
    lappend row [worst_slack -path_delay min -to [get_pins $captured] -scenes fast]
    lappend row [worst_slack -path_delay max -from $outputs -scenes slow]
    puts $report [join $row \t]
    incr count
  }
}
close $report
puts "macro clock pins: $count, in $reports_dir/${stage}_macro_clock.txt"
