name,figure,value
stresa_mfnr,bench_tile_cycles,128
stresa_mfnr,cell_area_um2,13674.8
stresa_mfnr,core_area_um2,49403.7
stresa_mfnr,die_area_um2,50395.1
stresa_mfnr,excepted_endpoints,318
stresa_mfnr,exceptions,20
stresa_mfnr,hold_slack_ns,0.008333
stresa_mfnr,max_delays_ns,12.159
stresa_mfnr,period_ns,0.909
stresa_mfnr,power_mw,101.411
stresa_mfnr,setup_slack_ns,0.020036
stresa_mfnr,synth_cells,96003
stresa_mfnr,timed_endpoints,55054
stresa_mfnr,wire_length_um,615310
stresa_mfnr_1200,bench_tile_cycles,128
stresa_mfnr_1200,cell_area_um2,13746
stresa_mfnr_1200,core_area_um2,49403.7
stresa_mfnr_1200,die_area_um2,50395.1
stresa_mfnr_1200,excepted_endpoints,318
stresa_mfnr_1200,exceptions,20
stresa_mfnr_1200,hold_slack_ns,0.004174
stresa_mfnr_1200,max_delays_ns,12.083
stresa_mfnr_1200,period_ns,0.833
stresa_mfnr_1200,power_mw,112.055
stresa_mfnr_1200,setup_slack_ns,0.021486
stresa_mfnr_1200,synth_cells,96003
stresa_mfnr_1200,timed_endpoints,55054
stresa_mfnr_1200,wire_length_um,624685
stresa_mfnr_drill,bench_tile_cycles,128
stresa_mfnr_drill,cell_area_um2,13602.3
stresa_mfnr_drill,core_area_um2,49403.7
stresa_mfnr_drill,die_area_um2,50395.1
stresa_mfnr_drill,excepted_endpoints,318
stresa_mfnr_drill,exceptions,20
stresa_mfnr_drill,hold_slack_ns,0.00649
stresa_mfnr_drill,max_delays_ns,12.159
stresa_mfnr_drill,period_ns,0.909
stresa_mfnr_drill,power_mw,100.782
stresa_mfnr_drill,setup_slack_ns,0.01246
stresa_mfnr_drill,synth_cells,95502
stresa_mfnr_drill,timed_endpoints,54492
stresa_mfnr_drill,wire_length_um,613343
