name,figure,value
chip,bench_latency_cycles,63
chip,bench_slot_cycles,32
chip,cell_area_um2,1.01916e+06
chip,core_area_um2,3.78673e+06
chip,die_area_um2,7.01182e+06
chip,excepted_endpoints,19721
chip,exceptions,28
chip,hold_slack_ns,0.00769
chip,max_delays_ns,32
chip,period_ns,7.2727
chip,power_mw,197.998
chip,setup_slack_ns,0.076606
chip,synth_cells,46812
chip,timed_endpoints,32844
chip,wire_length_um,3.84825e+06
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
