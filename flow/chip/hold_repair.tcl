# Hold repair in one mode at one corner, between the clock tree and routing.
# Each mode and corner gets a session of its own, because with several
# corners loaded the divided clocks take the slow corner's latency up to their
# source at the fast one too.

set corner $::env(HOLD_CORNER)
source flow/chip/corner_libs.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
estimate_parasitics -placement

# At the fast corner, late data delays stand in for the slow corner, so that
# hold buffers keep off paths that are tight there. The slow corner's cells
# are about 2.2 times as slow as the fast corner's.
if {$corner eq "fast"} {
  set_timing_derate -late -data -cell_delay 2.2
  set_timing_derate -late -data -net_delay 2.2
}

report_tns -min
report_worst_slack -min
set margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $margin -repair_tns 100 -verbose

# Forwarded-bus outputs in mission mode. The resizer leaves the net into an output pad alone,
# so delay cells go in ahead of each pad until hold at the pin has its margin.
set added 0
set pad_ports {}
if {$::env(HOLD_MODE) eq "func"} {
  set pad_ports [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}]
}
foreach port $pad_ports {
  set name [get_full_name $port]
  set pad [get_cells "u_pad_[regsub -all {[\[\]]} [string map {[ _} $name] {}]"]
  for {set round 0} {$round < 8} {incr round} {
    set path [find_timing_paths -path_delay min -to $port]
    if {[get_property $path slack] >= $margin} break
    set load [get_pins [get_full_name $pad]/c2p]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $load]] \
      -load_pins $load -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name "hold_pad_${corner}_$added" -net_name "hold_pad_net_${corner}_$added"
    incr added
    estimate_parasitics -placement
  }
  puts "$name: hold slack [format %.3f [get_property [find_timing_paths -path_delay min -to $port] slack]]"
}
puts "Delay cells ahead of output pads: $added"

report_tns -min
report_worst_slack -min

detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
