name,figure,value
ncm,bench_symbol_cycles,1722
ncm,cell_area_um2,7252.08
ncm,core_area_um2,38070.9
ncm,die_area_um2,38970.7
ncm,excepted_endpoints,5532
ncm,exceptions,16
ncm,hold_slack_ns,0.009548
ncm,max_delays_ns,18.388
ncm,period_ns,0.888
ncm,power_mw,78.6303
ncm,setup_slack_ns,0.046917
ncm,synth_cells,42674
ncm,timed_endpoints,51360
ncm,wire_length_um,299707
