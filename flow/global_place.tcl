source flow/settings.tcl

load_stage $results_dir/2_scan.odb

global_placement -timing_driven -density $place_density

save_stage 3_gplace
report_stage 3_gplace
