name,figure,value
tcc,bench_crossing_cycles,22
tcc,bench_latency_cycles,31
tcc,cell_area_um2,13147.7
tcc,core_area_um2,40765.2
tcc,die_area_um2,42553.1
tcc,excepted_endpoints,207
tcc,exceptions,14
tcc,hold_slack_ns,0.00825
tcc,max_delays_ns,9.0684
tcc,period_ns,0.9434
tcc,power_mw,148.42
tcc,setup_slack_ns,0.010883
tcc,synth_cells,66537
tcc,timed_endpoints,62222
tcc,wire_length_um,871028
