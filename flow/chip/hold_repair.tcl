# Hold repair in one mode at one corner, between the clock tree and routing.
# Each mode and corner gets a session of its own, because with several
# corners loaded the divided clocks take the slow corner's latency up to their
# source at the fast one too.

set corner $::env(HOLD_CORNER)
source flow/chip/corner_libs.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
# Shift's constraints never call the port-budget helper that propagates the
# clocks, so without this its sessions saw an ideal tree
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
# Set again, because the wire RC script's loop overwrites corner
set corner $::env(HOLD_CORNER)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
estimate_parasitics -placement

# At the fast corner, late data delays stand in for the slow corner, so that
# hold buffers keep off paths that are tight there. The slow corner's cells
# are about 2.2 times as slow as the fast corner's.
if {$corner eq "fast"} {
  set_timing_derate -late -data -cell_delay 2.2
  set_timing_derate -late -data -net_delay 2.2
}

# At the fast corner no endpoint lacks more than about 0.15 ns of hold, but a
# dlygate4sd3 adds 0.25 ns there and 0.65 to 0.9 ns at the slow corner, more
# than the derate allows for. On C24 one took the path out of the matcher's
# loc_done from +0.41 to -0.22 ns at the slow corner while the derated view
# still read +0.77 ns. The shortest delay cell is used here instead.
if {$corner eq "fast"} {
  set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

report_tns -min
report_worst_slack -min
set margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $margin -repair_tns 100 -verbose

# Forwarded-bus outputs in mission mode
source flow/chip/pad_hold.tcl
if {$::env(HOLD_MODE) eq "func"} {
  pad_hold_delays [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}] $margin $corner 1
}

report_tns -min
report_worst_slack -min

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
