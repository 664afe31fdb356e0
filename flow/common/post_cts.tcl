# Port budgets against the built tree, then the repair that the stock step skipped

source flow/common/rebuffer_chains.tcl

if {[[ord::get_db_block] getName] ne "katun_chip"} {
  source flow/match/clock_fanout.tcl
}

set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
estimate_parasitics -placement

if {[[ord::get_db_block] getName] eq "katun_chip"} {
  source flow/chip/clock_balance.tcl

  # Sizing across footprints, as in the repair after placement
  set ::env(MATCH_CELL_FOOTPRINT) 0
}

# At the chip, both corners in one session give the divided clocks the slow
# latency up to their source at the fast corner too, so hold is repaired
# in sessions of one mode and corner each (flow/chip/hold_repair.tcl).
if {[info exists ::env(KATUN_HOLD_SESSION)]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

# Buffer chains out, then sizing alone on what they held up
remove_rebuffer_chains
repair_timing_helper -setup -skip_buffering

detailed_placement
check_placement -verbose
global_connect
