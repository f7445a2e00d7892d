name,figure,value
bin_slice,bench_discarded_cycles,141
bin_slice,bench_fullscreen_cycles,509
bin_slice,bench_fullscreen_first_cycles,253
bin_slice,bench_prim_rate_mps,890.3
bin_slice,bench_scattered_rate_mps,361.9
bin_slice,cell_area_um2,3594.89
bin_slice,core_area_um2,12009.5
bin_slice,die_area_um2,12527.5
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.004212
bin_slice,period_ns,0.943
bin_slice,power_mw,29.8364
bin_slice,setup_slack_ns,0.020172
bin_slice,synth_cells,21155
bin_slice,timed_endpoints,18146
bin_slice,wire_length_um,135210
bin_slice_eco,bench_discarded_cycles,141
bin_slice_eco,bench_fullscreen_cycles,509
bin_slice_eco,bench_fullscreen_first_cycles,253
bin_slice_eco,bench_prim_rate_mps,890.3
bin_slice_eco,bench_scattered_rate_mps,361.9
bin_slice_eco,cell_area_um2,3629.9
bin_slice_eco,core_area_um2,12009.5
bin_slice_eco,die_area_um2,12527.5
bin_slice_eco,eco_cells,362
bin_slice_eco,excepted_endpoints,0
bin_slice_eco,exceptions,2
bin_slice_eco,hold_slack_ns,0.004058
bin_slice_eco,period_ns,0.943
bin_slice_eco,power_mw,29.8974
bin_slice_eco,setup_slack_ns,0.004406
bin_slice_eco,synth_cells,20958
bin_slice_eco,timed_endpoints,18254
bin_slice_eco,wire_length_um,141124
binner,bench_discarded_cycles,141
binner,bench_fullscreen_cycles,509
binner,bench_fullscreen_first_cycles,253
binner,bench_prim_rate_mps,890.3
binner,bench_scattered_rate_mps,361.9
binner,cell_area_um2,5815.93
binner,core_area_um2,94951.5
binner,die_area_um2,96369.3
binner,excepted_endpoints,308
binner,exceptions,9
binner,hold_slack_ns,0.005961
binner,max_delays_ns,10.943
binner,period_ns,0.943
binner,power_mw,158.488
binner,setup_slack_ns,0.015404
binner,synth_cells,31259
binner,timed_endpoints,33818
binner,wire_length_um,528776
binner_eco,bench_discarded_cycles,141
binner_eco,bench_fullscreen_cycles,509
binner_eco,bench_fullscreen_first_cycles,253
binner_eco,bench_prim_rate_mps,890.3
binner_eco,bench_scattered_rate_mps,361.9
binner_eco,cell_area_um2,5815.93
binner_eco,core_area_um2,94951.5
binner_eco,die_area_um2,96369.3
binner_eco,excepted_endpoints,308
binner_eco,exceptions,9
binner_eco,hold_slack_ns,0.005961
binner_eco,max_delays_ns,10.943
binner_eco,period_ns,0.943
binner_eco,power_mw,158.744
binner_eco,setup_slack_ns,0.015404
binner_eco,synth_cells,31259
binner_eco,timed_endpoints,33858
binner_eco,wire_length_um,528776
