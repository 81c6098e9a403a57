source flow/settings.tcl

# logic levels and cells of the store's bank select, from every bank to every bit of the read register, in a
# synthesized netlist without wires
set netlist [env_or SELECT_NETLIST $netlist_file]
set label [env_or SELECT_LABEL [file tail $netlist]]
if {![file readable $netlist]} {
  puts "select_levels: cannot read $netlist"
  exit 2
}
foreach library $lib_files(slow) {
  read_liberty $library
}
read_verilog $netlist
link_design $design

set select_ends [get_pins u_store.rd_data_q*/D]
set levels [dict create]
set masters [dict create]
set paths 0
foreach bank [get_cells * -filter "ref_name == fakeram_256x128"] {
  set path_ends [find_timing_paths -unconstrained -from [get_pins -of_objects $bank] -to $select_ends \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set count 0
    set previous ""
    foreach point [lrange [get_property $path_end points] 1 end-1] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[get_full_name $cell] eq $previous} {
        incr count
        dict incr masters [regsub {_ASAP7_75t_\w+$} [get_property $cell ref_name] ""]
      }
      set previous [get_full_name $cell]
    }
    dict incr levels $count
    incr paths
  }
}
if {$paths != 16 * 128} {
  puts "select_levels: $paths bank read paths in $netlist, not 2048"
  exit 2
}
set level_text [lmap {count number} [lsort -stride 2 -integer -index 0 $levels] {string cat "$number of $count"}]
set master_text [lmap {master number} [lsort -stride 2 -integer -index 1 -decreasing $masters] {string cat "$master $number"}]
puts "select $label: $paths paths, levels [join $level_text {, }]; cells [join $master_text {, }]"
