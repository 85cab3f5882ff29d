name,figure,value
ncm,bench_symbol_cycles,1722
ncm,cell_area_um2,6951.03
ncm,core_area_um2,38070.9
ncm,die_area_um2,38970.7
ncm,excepted_endpoints,5746
ncm,exceptions,16
ncm,hold_slack_ns,0.010594
ncm,max_delays_ns,18.388
ncm,period_ns,0.888
ncm,power_mw,72.461
ncm,setup_slack_ns,0.032923
ncm,synth_cells,40498
ncm,timed_endpoints,51405
ncm,wire_length_um,288099
ncm_1200,bench_symbol_cycles,1722
ncm_1200,cell_area_um2,7275.33
ncm_1200,core_area_um2,38070.9
ncm_1200,die_area_um2,38970.7
ncm_1200,excepted_endpoints,5735
ncm_1200,exceptions,18
ncm_1200,hold_slack_ns,0.019767
ncm_1200,max_delays_ns,24.679
ncm_1200,period_ns,0.833
ncm_1200,power_mw,75.4991
ncm_1200,setup_slack_ns,0.030511
ncm_1200,synth_cells,40253
ncm_1200,timed_endpoints,51358
ncm_1200,wire_length_um,279714
ncm_1200_rect,bench_symbol_cycles,1722
ncm_1200_rect,cell_area_um2,6868.57
ncm_1200_rect,core_area_um2,33173.1
ncm_1200_rect,die_area_um2,34013.5
ncm_1200_rect,excepted_endpoints,5803
ncm_1200_rect,exceptions,18
ncm_1200_rect,hold_slack_ns,0.016082
ncm_1200_rect,max_delays_ns,24.679
ncm_1200_rect,period_ns,0.833
ncm_1200_rect,power_mw,75.0438
ncm_1200_rect,setup_slack_ns,0.032511
ncm_1200_rect,synth_cells,40253
ncm_1200_rect,timed_endpoints,51532
ncm_1200_rect,wire_length_um,277954
ncm_eco_trial,bench_symbol_cycles,1722
ncm_eco_trial,cell_area_um2,6951.03
ncm_eco_trial,core_area_um2,38070.9
ncm_eco_trial,die_area_um2,38970.7
ncm_eco_trial,excepted_endpoints,5746
ncm_eco_trial,exceptions,16
ncm_eco_trial,hold_slack_ns,0.010596
ncm_eco_trial,max_delays_ns,18.388
ncm_eco_trial,period_ns,0.888
ncm_eco_trial,power_mw,72.4675
ncm_eco_trial,setup_slack_ns,0.030607
ncm_eco_trial,synth_cells,41531
ncm_eco_trial,timed_endpoints,51405
ncm_eco_trial,wire_length_um,288366
ncm_rev2,bench_symbol_cycles,1722
ncm_rev2,cell_area_um2,6951.03
ncm_rev2,core_area_um2,38070.9
ncm_rev2,die_area_um2,38970.7
ncm_rev2,excepted_endpoints,5758
ncm_rev2,exceptions,16
ncm_rev2,hold_slack_ns,0.010565
ncm_rev2,max_delays_ns,18.388
ncm_rev2,period_ns,0.888
ncm_rev2,power_mw,72.465
ncm_rev2,setup_slack_ns,0.032922
ncm_rev2,synth_cells,40181
ncm_rev2,timed_endpoints,51415
ncm_rev2,wire_length_um,288615
