name,figure,value
tess_out,bench_first_beat_cycles,21
tess_out,bench_lanes,3
tess_out,bench_quad16_cycles,149
tess_out,cell_area_um2,10463.5
tess_out,core_area_um2,28226.9
tess_out,die_area_um2,29262.6
tess_out,excepted_endpoints,204
tess_out,exceptions,6
tess_out,hold_slack_ns,0.002667
tess_out,multicycles,3
tess_out,period_ns,1
tess_out,power_mw,65.559
tess_out,quad16_cycles_x_lanes,447
tess_out,setup_slack_ns,0.015691
tess_out,synth_cells,55214
tess_out,timed_endpoints,51628
tess_out,wire_length_um,479319
tess_out-eco,bench_first_beat_cycles,21
tess_out-eco,bench_lanes,3
tess_out-eco,bench_quad16_cycles,149
tess_out-eco,cell_area_um2,10463.5
tess_out-eco,core_area_um2,28226.9
tess_out-eco,die_area_um2,29262.6
tess_out-eco,excepted_endpoints,204
tess_out-eco,exceptions,6
tess_out-eco,hold_slack_ns,0.002667
tess_out-eco,multicycles,3
tess_out-eco,period_ns,0.962
tess_out-eco,power_mw,66.9869
tess_out-eco,quad16_cycles_x_lanes,447
tess_out-eco,setup_slack_ns,0.009115
tess_out-eco,synth_cells,55214
tess_out-eco,timed_endpoints,51628
tess_out-eco,wire_length_um,479319
