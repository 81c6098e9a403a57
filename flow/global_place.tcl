source flow/settings.tcl

load_stage $results_dir/2_scan.odb

global_placement -timing_driven -density $place_density

# Cells placed by rule move before the scan chains are stitched, which follow the registers' places.
source flow/store_select.tcl
source flow/port_registers.tcl

save_stage 3_gplace
report_stage 3_gplace
