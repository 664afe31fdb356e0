name,figure,value
chip,bench_latency_cycles,62
chip,bench_slot_cycles,32
chip,cell_area_um2,730347
chip,core_area_um2,3.48597e+06
chip,die_area_um2,6.59171e+06
chip,excepted_endpoints,652
chip,exceptions,25
chip,hold_slack_ns,-3.30454
chip,max_delays_ns,12
chip,period_ns,7.2727
chip,power_mw,199.243
chip,setup_slack_ns,-8.25016
chip,synth_cells,41084
chip,timed_endpoints,35117
chip,wire_length_um,3.53182e+06
match,bench_latency_cycles,62
match,bench_slot_cycles,32
match,cell_area_um2,564547
match,core_area_um2,1.02417e+06
match,die_area_um2,1.05633e+06
match,excepted_endpoints,0
match,exceptions,4
match,hold_slack_ns,0.033994
match,period_ns,7.2727
match,power_mw,21.8793
match,setup_slack_ns,0.040869
match,synth_cells,36103
match,timed_endpoints,19244
match,wire_length_um,2.92728e+06
