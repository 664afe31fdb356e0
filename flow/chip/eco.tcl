# Timing ECO on the routed chip, one corner a session

# ECO_STEP "slow": setup, recovery and design rules against sign-off's own
# extraction at the slow corner, on 6_final.odb. ECO_STEP "fast": hold at the
# fast corner on the result, on global-route estimates for the nets that the
# first step changed, then the rerouting of every net whose pins changed or
# moved. Both corners in one session would give the divided clocks the slow
# latency up to their dividers at the fast corner too.
set results $::env(RESULTS_DIR)
set step $::env(ECO_STEP)
set corner $step
source flow/chip/corner_libs.tcl
if {$step eq "slow"} {
  read_db $results/6_final.odb
} else {
  read_db $results/6_eco_slow.odb
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Each net's pins, their cells' masters and places on the routed database. A
# resized cell keeps its name and place but not its pin shapes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
  }
  return [lsort $pins]
}

if {$step eq "slow"} {
  read_spef $::env(ECO_SPEF)
  report_worst_slack -max
  report_tns -max

  remove_fillers
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
  }
  set file [open $results/6_eco_pins.tcl w]
  puts $file [list set ::eco_before $before]
  close $file

  # Design rules first, then setup and recovery on what is left
  repair_design -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  detailed_placement
  check_placement -verbose
  write_db $results/6_eco_slow.odb
  exit
}

# Fast corner: the nets of the first step need routes before any estimate
source $results/6_eco_pins.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 12 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

# Late data delays stand in for the slow corner, as in the hold sessions
# after the tree
set_timing_derate -late -data -cell_delay 2.2
set_timing_derate -late -data -net_delay 2.2
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Wires of the nets whose pins changed or moved go, so that they are rerouted
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to reroute: $rerouted"
global_route -end_incremental -allow_congestion

set route_args [list -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break antenna rules again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
