name,figure,value
sl_resync,bench_pass_cycles,8768
sl_resync,cell_area_um2,12020.1
sl_resync,core_area_um2,60652.8
sl_resync,die_area_um2,62817.6
sl_resync,excepted_endpoints,170
sl_resync,exceptions,15
sl_resync,hold_slack_ns,0.007611
sl_resync,max_delays_ns,0.7
sl_resync,period_ns,0.8
sl_resync,power_mw,77.3061
sl_resync,setup_slack_ns,0.004236
sl_resync,synth_cells,66366
sl_resync,timed_endpoints,66339
sl_resync,wire_length_um,809913
sl_resync_b8,bench_pass_cycles,8768
sl_resync_b8,cell_area_um2,12096.7
sl_resync_b8,core_area_um2,53943.7
sl_resync_b8,die_area_um2,55987.2
sl_resync_b8,excepted_endpoints,170
sl_resync_b8,exceptions,15
sl_resync_b8,hold_slack_ns,0.00357
sl_resync_b8,max_delays_ns,0.7
sl_resync_b8,period_ns,0.8
sl_resync_b8,power_mw,75.5294
sl_resync_b8,setup_slack_ns,0.010094
sl_resync_b8,synth_cells,65972
sl_resync_b8,timed_endpoints,67329
sl_resync_b8,wire_length_um,843242
