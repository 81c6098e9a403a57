source flow/settings.tcl

# timing through the nets of a metal-only change, on one layout: ECO_PATHS_DB and ECO_PATHS_SPEF name it,
# ECO_PATHS_NETS the change's net list, ECO_PATHS_OUT the table
set db_file [env_or ECO_PATHS_DB $results_dir/8_final.odb]
set spef_file [env_or ECO_PATHS_SPEF $results_dir/8_final.spef]
set net_file [env_or ECO_PATHS_NETS $results_dir/9_eco_nets.txt]
set out_file [env_or ECO_PATHS_OUT $reports_dir/eco_paths.tsv]

set ::clock_tree_built 1
load_stage $db_file
read_shift_mode
foreach corner $corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $spef_file
  }
}

set channel [open $net_file]
set names [split [string trim [read $channel]] \n]
close $channel

proc worst {net scene delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}

set out [open $out_file w]
puts $out "net\tfunc setup SS\tfunc hold FF\tshift setup SS\tshift hold FF\tworst setup endpoint (func SS)"
foreach name [lsort $names] {
  if {[string match spare_*_low_* $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $out "$name\tabsent\tabsent\tabsent\tabsent\t-"
    continue
  }
  lassign [worst $net slow max] func_setup endpoint
  lassign [worst $net fast min] func_hold -
  lassign [worst $net shift_slow max] shift_setup -
  lassign [worst $net shift_fast min] shift_hold -
  puts $out "$name\t$func_setup\t$func_hold\t$shift_setup\t$shift_hold\t$endpoint"
}
close $out
puts "eco paths: $out_file"
