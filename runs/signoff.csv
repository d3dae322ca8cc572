name,figure,value
gla_gate,bench_chunk_cycles,48855
gla_gate,cell_area_um2,6889.12
gla_gate,core_area_um2,25402.3
gla_gate,die_area_um2,25776.9
gla_gate,excepted_endpoints,6
gla_gate,exceptions,7
gla_gate,hold_slack_ns,0.003695
gla_gate,max_delays_ns,1.111
gla_gate,period_ns,1.111
gla_gate,power_mw,44.1956
gla_gate,setup_slack_ns,0.015265
gla_gate,synth_cells,40296
gla_gate,timed_endpoints,36742
gla_gate,wire_length_um,365461
gla_lane,bench_chunk_cycles,48855
gla_lane,cell_area_um2,10778.2
gla_lane,core_area_um2,35039.2
gla_lane,die_area_um2,35479
gla_lane,excepted_endpoints,6
gla_lane,exceptions,7
gla_lane,hold_slack_ns,0.003773
gla_lane,max_delays_ns,1.111
gla_lane,period_ns,1.111
gla_lane,power_mw,66.1973
gla_lane,setup_slack_ns,0.02587
gla_lane,synth_cells,61552
gla_lane,timed_endpoints,49154
gla_lane,wire_length_um,565340
gla_top,bench_chunk_cycles,48855
gla_top,cell_area_um2,2618.16
gla_top,core_area_um2,222378
gla_top,die_area_um2,223459
gla_top,excepted_endpoints,434
gla_top,exceptions,15
gla_top,hold_slack_ns,-0.002224
gla_top,max_delays_ns,1.111
gla_top,period_ns,1.111
gla_top,power_mw,313.73
gla_top,setup_slack_ns,-0.003161
gla_top,synth_cells,7895
gla_top,timed_endpoints,14225
gla_top,wire_length_um,555934
