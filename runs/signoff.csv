name,figure,value
sl_resync,bench_pass_cycles,8768
sl_resync,cell_area_um2,11207.9
sl_resync,core_area_um2,60652.8
sl_resync,die_area_um2,62817.6
sl_resync,excepted_endpoints,170
sl_resync,exceptions,15
sl_resync,hold_slack_ns,0.006043
sl_resync,max_delays_ns,0.7
sl_resync,period_ns,0.941
sl_resync,power_mw,142.144
sl_resync,setup_slack_ns,0.047366
sl_resync,synth_cells,61363
sl_resync,timed_endpoints,63501
sl_resync,wire_length_um,784250
