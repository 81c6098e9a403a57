name,figure,value
sl_resync,bench_pass_cycles,8768
sl_resync,cell_area_um2,11271.9
sl_resync,core_area_um2,60652.8
sl_resync,die_area_um2,62817.6
sl_resync,excepted_endpoints,170
sl_resync,exceptions,15
sl_resync,hold_slack_ns,0.007062
sl_resync,max_delays_ns,0.7
sl_resync,period_ns,0.941
sl_resync,power_mw,73.7288
sl_resync,setup_slack_ns,0.046606
sl_resync,synth_cells,61302
sl_resync,timed_endpoints,63559
sl_resync,wire_length_um,785137
