# Port budgets against the built tree, then the repair that the stock step skipped

source flow/common/rebuffer_chains.tcl

set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
estimate_parasitics -placement

repair_timing_helper

# Buffer chains out, then sizing alone on what they held up
remove_rebuffer_chains
repair_timing_helper -setup -skip_buffering

detailed_placement
check_placement -verbose
global_connect
