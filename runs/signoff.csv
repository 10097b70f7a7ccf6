name,figure,value
tcc,bench_crossing_cycles,22
tcc,bench_latency_cycles,31
tcc,cell_area_um2,13001.5
tcc,core_area_um2,40765.2
tcc,die_area_um2,42553.1
tcc,excepted_endpoints,207
tcc,exceptions,14
tcc,hold_slack_ns,0.008174
tcc,max_delays_ns,9.0684
tcc,period_ns,0.9434
tcc,power_mw,148.607
tcc,setup_slack_ns,0.012105
tcc,synth_cells,66537
tcc,timed_endpoints,62246
tcc,wire_length_um,836213
