name,figure,value
match,bench_latency_cycles,62
match,bench_slot_cycles,32
match,cell_area_um2,543295
match,core_area_um2,1.02839e+06
match,die_area_um2,1.0603e+06
match,excepted_endpoints,0
match,exceptions,4
match,hold_slack_ns,0.05793
match,period_ns,7.2727
match,power_mw,22.7067
match,setup_slack_ns,-0.258852
match,synth_cells,35823
match,timed_endpoints,19244
match,wire_length_um,2.8537e+06
