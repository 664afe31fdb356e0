# After the repair at global route

# Second setup repair, on every failing endpoint, with the forwarded-bus
# outputs set aside. With both corners loaded their generated clocks mix the
# corners' latencies, and the step's repair spent itself on those pins
# (cfg_data[1] at -2.495 ns, +1.39 ns at the slow corner alone), repairing 7 of
# 76 endpoints. On C20 that left -1.12 ns at the slow corner on the voter's
# source_pending, behind a buf_1 with 0.39 pF and 2.45 ns of slew. Sign-off
# times those outputs one corner at a time, and the false path goes again
# before the constraints are written.
set forwarded [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}]
set_false_path -to $forwarded
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
set ::env(TNS_END_PERCENT) 100
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
reset_path -to $forwarded
write_guides $::env(RESULTS_DIR)/route.guide

source flow/common/supplies.tcl
