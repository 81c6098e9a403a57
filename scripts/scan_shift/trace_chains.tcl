source flow/settings.tcl

set netlist [env_or NETLIST_FILE $results_dir/8_final.v]
set chains_file [env_or CHAINS_FILE build/checks/scan_shift/scan_chains.svh]
set chain_count 8

proc give_up {reason} {
  puts "scan_shift: $reason"
  exit 2
}

if {![file readable $netlist]} {
  give_up "cannot read $netlist"
}
read_physical_libraries
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# liberty expressions as Tcl expressions over the array "value"
proc evaluate {expression values} {
  array set value $values
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
  set expression [string map {* && + || & && | ||} $expression]
  return [expr $expression]
}

proc liberty_port {inst pin} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    give_up "no Liberty cell for [[$inst getMaster] getName]"
  }
  return [$cell find_liberty_port $pin]
}

# state function of each scan flop master, read from its Liberty file: {state complement next_state output}
proc flop_model {master} {
  if {[info exists ::flop_models($master)]} {
    return $::flop_models($master)
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
  set vt [dict get {R RVT L LVT SL SLVT} $flavor]
  set path [lsearch -inline -glob $::lib_files(slow) *_SEQ_${vt}_*]
  set channel [open $path]
  set current ""
  set model {}
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> current]} {
      set pin ""
      continue
    }
    if {$current ne $master} {
      continue
    }
    if {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state complement]} {
      dict set model state $state
      dict set model complement $complement
    } elseif {[regexp {^\s*next_state\s*:\s*"([^"]+)"} $line -> next]} {
      dict set model next_state $next
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function] && $pin in {Q QN}} {
      dict set model output $pin
      dict set model function $function
    }
  }
  close $channel
  foreach key {state complement next_state output function} {
    if {![dict exists $model $key]} {
      give_up "$path gives no $key for $master"
    }
  }
  set ::flop_models($master) $model
  return $model
}

# 0 if a scan flop's output repeats SI while SE is high, 1 if it inverts it
proc flop_inverts {master} {
  set model [flop_model $master]
  set results {}
  foreach data {0 1} {
    foreach scan_in {0 1} {
      set state [evaluate [dict get $model next_state] [list D $data SE 1 SI $scan_in]]
      set out [evaluate [dict get $model function] \
        [list [dict get $model state] $state [dict get $model complement] [expr {!$state}]]]
      lappend results [expr {$out != $scan_in}]
    }
  }
  if {[lsort -unique $results] ni {0 1}} {
    give_up "$master does not pass SI to [dict get $model output] while SE is high"
  }
  return [lindex $results 0]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] != 1} {
    give_up "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# value that a net holds in shift mode (scan_mode and scan_en high), or "" if it is not constant there
proc shift_constant {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [expr {[$object getName] in {scan_mode scan_en} ? 1 : ""}]
    }
    set inst [$object getInst]
    set function [[liberty_port $inst [[$object getMTerm] getName]] function]
    if {$function in {0 1}} {
      return $function
    }
    set inputs [inputs_of $inst]
    if {[llength $inputs] != 1 || $function ni {A !A}} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# one chain, walked back from its scan_out bit: {entry flops inversions first_flop last_flop}
proc trace_chain {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no net on scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set last ""
  set first ""
  set seen [dict create]
  while 1 {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list [$object getName] $flops $inversions $first $last]
    }
    set inst [$object getInst]
    if {[dict exists $seen [$inst getName]]} {
      give_up "chain $chain passes [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]

    if {[is_scan_flop $inst]} {
      incr flops
      incr inversions [flop_inverts $master]
      if {$last eq ""} {
        set last [$inst getName]
      }
      set first [$inst getName]
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        give_up "SI of [$inst getName] is unconnected"
      }
      continue
    }

    # a gate on the chain must act as a buffer or an inverter in shift mode
    set function [[liberty_port $inst [[$object getMTerm] getName]] function]
    set values {}
    set through ""
    foreach iterm [inputs_of $inst] {
      set pin [[$iterm getMTerm] getName]
      set constant [shift_constant [$iterm getNet]]
      if {$constant eq ""} {
        if {$through ne ""} {
          give_up "[$inst getName] ($master) on chain $chain has two varying inputs"
        }
        set through $iterm
      } else {
        lappend values $pin $constant
      }
    }
    if {$through eq "" || $function eq ""} {
      give_up "[$inst getName] ($master) on chain $chain passes no chain input"
    }
    set pin [[$through getMTerm] getName]
    set low [evaluate $function [concat $values [list $pin 0]]]
    set high [evaluate $function [concat $values [list $pin 1]]]
    if {$low == $high} {
      give_up "[$inst getName] ($master) holds chain $chain constant in shift mode"
    }
    incr inversions $low
    set net [$through getNet]
  }
}

puts [format "%-5s %-12s %6s %7s  %s" chain "entry" flops inverts "first and last flop"]
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] entry flops inversions first last
  set invert [expr {$inversions % 2}]
  puts [format "%-5d %-12s %6d %7d  %s .. %s" $chain $entry $flops $invert $first $last]
  if {$entry ne "scan_in\[$chain\]"} {
    give_up "chain $chain starts at $entry"
  }
  if {$flops == 0} {
    give_up "chain $chain holds no flop"
  }
  lappend lengths $flops
  lappend inverts $invert
}

file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel "// traced from $netlist by scripts/scan_shift/trace_chains.tcl"
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
close $channel
