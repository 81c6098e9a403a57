source flow/settings.tcl

# Each session loads one corner and one mode. With several corners loaded,
# the fast model would take the slow clock-to-output and hide hold misses
# at the modem top level.
set corner [env_or VIEW_CORNER slow]
set mode [env_or VIEW_MODE func]
set kit_tags {slow SS typical TT fast FF}
if {![dict exists $kit_tags $corner]} {
  error "VIEW_CORNER must be one of [dict keys $kit_tags], not $corner"
}
set views_dir $results_dir/views
set work_dir $views_dir/work
file mkdir $work_dir

set_thread_count $threads
foreach lib [string map [list _SS_ _[dict get $kit_tags $corner]_] $lib_files(slow)] {
  read_liberty $lib
}
read_db $results_dir/8_final.odb

# constraints without drivers
# The model would count the driving cell of each clock port into every arc,
# so the top level would see hold some 25 ps better than it is.
set source [open constraints/$mode.sdc]
set model_sdc $work_dir/$mode.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_parasitics

# parasitics
# The kit has one set of extraction rules, so the SPEF differs between
# corners only by name. Modes other than func read a scratch copy.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$mode eq "func"} {
  set spef $views_dir/$design\_$corner.spef
} else {
  set spef $work_dir/$mode\_$corner.spef
}
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
  file delete $spef
}

write_timing_model -library_name $design\_$mode\_$corner -cell_name $design $views_dir/$design\_$mode\_$corner.lib

if {$corner eq "slow"} {
  write_sdc $views_dir/$design\_$mode.sdc
}

if {$corner eq "slow" && $mode eq "func"} {
  file copy -force $results_dir/8_final.v $views_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
