name,figure,value
gla_gate,bench_chunk_cycles,48854
gla_gate,cell_area_um2,6895.38
gla_gate,core_area_um2,25462.6
gla_gate,die_area_um2,25808.4
gla_gate,excepted_endpoints,6
gla_gate,exceptions,7
gla_gate,hold_slack_ns,-0.000788
gla_gate,max_delays_ns,1.111
gla_gate,period_ns,1.111
gla_gate,power_mw,44.0987
gla_gate,setup_slack_ns,-0.001992
gla_gate,synth_cells,40421
gla_gate,timed_endpoints,36766
gla_gate,wire_length_um,356298
