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
ncm,synth_cells,41531
ncm,timed_endpoints,51405
ncm,wire_length_um,288098
ncm_1200,bench_symbol_cycles,1722
ncm_1200,cell_area_um2,6965.49
ncm_1200,core_area_um2,38070.9
ncm_1200,die_area_um2,38970.7
ncm_1200,excepted_endpoints,5749
ncm_1200,exceptions,18
ncm_1200,hold_slack_ns,0.010702
ncm_1200,max_delays_ns,24.679
ncm_1200,period_ns,0.833
ncm_1200,power_mw,75.2225
ncm_1200,setup_slack_ns,0.034877
ncm_1200,synth_cells,41655
ncm_1200,timed_endpoints,51388
ncm_1200,wire_length_um,286491
ncm_1200_rect,bench_symbol_cycles,1722
ncm_1200_rect,cell_area_um2,6939.07
ncm_1200_rect,core_area_um2,33173.1
ncm_1200_rect,die_area_um2,34013.5
ncm_1200_rect,excepted_endpoints,5819
ncm_1200_rect,exceptions,18
ncm_1200_rect,hold_slack_ns,0.016454
ncm_1200_rect,max_delays_ns,24.679
ncm_1200_rect,period_ns,0.833
ncm_1200_rect,power_mw,75.572
ncm_1200_rect,setup_slack_ns,0.0331
ncm_1200_rect,synth_cells,41655
ncm_1200_rect,timed_endpoints,51556
ncm_1200_rect,wire_length_um,286852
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
ncm_rev2,hold_slack_ns,0.010564
ncm_rev2,max_delays_ns,18.388
ncm_rev2,period_ns,0.888
ncm_rev2,power_mw,72.4649
ncm_rev2,setup_slack_ns,0.032922
ncm_rev2,synth_cells,41551
ncm_rev2,timed_endpoints,51415
ncm_rev2,wire_length_um,288612
