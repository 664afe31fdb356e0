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
set_false_path -setup -to $forwarded
set ::env(TNS_END_PERCENT) 100

# The repair aims 0.3 ns past zero. On C20 the routed chip read -0.82 ns in
# sign-off's slow extraction where this step's estimate had left -0.18 ns,
# both on the voter's source_pending.
set ::env(SETUP_SLACK_MARGIN) 0.3

# The reroute of the repaired nets moved the estimates by up to 0.44 ns on
# C20, so a second round follows when the first leaves a miss
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
  repair_timing_helper -setup
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
  estimate_parasitics -global_routing
  puts "Setup repair round $round"
  report_worst_slack -max
  if {[sta::worst_slack_cmd max] >= 0.0} break
}
report_tns -max
unset_path_exceptions -setup -to $forwarded

# Antennas are repaired on the global route, with the ratio held 30% under
# the rule's, so that detailed routing starts with the diodes in place. The
# flow's repair after detailed routing is skipped (chip-route): on C25 it
# found 214 violations, inserted 401 diodes, and the detailed route that
# followed started again from 15,694 violations, a route of hours. What the
# check after detailed routing still finds, the ECO's route step repairs
# with an incremental route of those nets.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
write_guides $::env(RESULTS_DIR)/route.guide

source flow/common/supplies.tcl
