source flow/settings.tcl

# no constraints here: they would lose every exception on the flops that are replaced
set_thread_count $threads
read_libraries
read_db $results_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no master $name"
  }
  return $master
}

# reset synchronizers keep plain flops: each is found from its asynchronous first stage
set keep_prefixes {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    regexp {^(.*[./])[^./]+$} [$inst getName] -> prefix
    lappend keep_prefixes $prefix
  }
}

set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach prefix $keep_prefixes {
    if {[string first $prefix $name] == 0} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  set region [$inst getRegion]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {[string match DFFHQN* $master_name] ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D] connect $data_net
  if {$output_pin eq "QN"} {
    [$scan findITerm QN] connect $output_net
  } else {
    # the scan flop has QN alone, so a Q flop gets an inverter behind it
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  incr swapped
}

# stage 0 has the asynchronous clear, stages 1 and 2 are plain flops
if {$kept != 2 * [llength $keep_prefixes]} {
  error "reset synchronizers hold $kept plain flops behind their first stage, expected [expr {2 * [llength $keep_prefixes]}]"
}
global_connect

save_stage 2_scan

set report [open $reports_dir/2_scan.txt w]
puts $report "scan flops $swapped, with an output inverter $inverted"
puts $report "reset synchronizers [llength $keep_prefixes], plain flops kept behind their first stage $kept"
close $report
