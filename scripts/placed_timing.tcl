# Placed timing of one level at the slow corner, for the run records
read_db $::env(KATUN_ODB)
define_corners slow
foreach lib $::env(KATUN_LIBS) {
  read_liberty -corner slow $lib
}
read_sdc $::env(KATUN_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 3 > $::env(KATUN_OUT)/paths.txt

# Failing endpoints
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  incr ends
}
puts "failing endpoints: $ends"
