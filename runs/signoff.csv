name,figure,value
bin_slice,bench_prim_rate_mps,890.3
bin_slice,cell_area_um2,3574.01
bin_slice,core_area_um2,12009.5
bin_slice,die_area_um2,12527.5
bin_slice,excepted_endpoints,0
bin_slice,exceptions,1
bin_slice,hold_slack_ns,-0.000615
bin_slice,period_ns,0.943
bin_slice,power_mw,29.8109
bin_slice,setup_slack_ns,-0.015899
bin_slice,synth_cells,21152
bin_slice,timed_endpoints,18140
bin_slice,wire_length_um,132804
