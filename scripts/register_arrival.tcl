source flow/settings.tcl

# register arrivals of a routed layout, for the flow's arrival_reference: ARRIVAL_DB and ARRIVAL_SPEF name the
# layout, by default this build's final one
set ::clock_tree_built 1
read_libraries
read_db [env_or ARRIVAL_DB $results_dir/8_final.odb]
read_sdc $sdc_file
read_shift_mode
set spef [env_or ARRIVAL_SPEF $results_dir/8_final.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}
foreach corner $corners {
  puts [format "register arrival %s: func %.2f shift %.2f" $corner [register_arrival $corner CORE_CLK core_clk] \
    [register_arrival shift_$corner SCAN_CLK scan_clk]]
}
