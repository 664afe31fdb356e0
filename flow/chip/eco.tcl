# Timing ECO on the routed chip, one session a step (ECO_STEP)

set results $::env(RESULTS_DIR)
set step $::env(ECO_STEP)

# Each net's pins, their cells' masters and places. A resized cell keeps its
# name and place but not its pin shapes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
  }
  return [lsort $pins]
}

proc congested_guides {block} {
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        incr count
      }
    }
  }
  return $count
}

# Detailed routing, antennas and fill
#
# This step has a session of its own, as the flow's route stage has. The
# antenna repair gives each net a diode and then reroutes it globally on the
# grid that the global router holds in memory. In run E2 that grid held the
# whole chip's global routes, with their overflow, and the new guides came
# out marked congested, which detailed_route then refused (DRT-0352). Read
# from the database, the grid holds only the repaired nets.
if {$step eq "route"} {
  read_db $results/6_eco_grt.odb
  set block [ord::get_db_block]
  set route_args [list -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]

  puts "Congested guides: [congested_guides $block]"
  detailed_route {*}$route_args

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    puts "Congested guides: [congested_guides $block]"
    detailed_route {*}$route_args
    incr rounds
  }
  puts "Antenna rounds: $rounds"
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if {![design_is_routed]} {
    error "Nets left unrouted"
  }

  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  write_db $results/6_1_fill.odb
  exit
}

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
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Setup, recovery and design rules against sign-off's slow extraction
if {$step eq "slow"} {
  read_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min

  remove_fillers
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
  }
  set file [open $results/6_eco_pins.tcl w]
  puts $file [list set ::eco_before $before]
  close $file

  # Design rules first, then setup and recovery on what is left, then hold at
  # this corner, where the resizer's own setup check guards it
  repair_design -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose
  report_worst_slack -min
  report_tns -min
  report_worst_slack -max
  report_tns -max

  detailed_placement
  check_placement -verbose
  write_db $results/6_eco_slow.odb
  exit
}

# Hold at the fast corner against sign-off's fast extraction. The nets that
# the slow step split or created differ from it: those pins read no wire,
# which makes their hold slack smaller, not larger.
suppress_message STA 1651
read_spef $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -min
report_tns -min

# Late data delays stand in for the slow corner, as in the hold sessions
# after the tree, so that no buffer lands on a path that misses setup there.
# Run E2 repaired on global-route estimates of every net instead. Its worst
# endpoint was the gnt_data[5] pin, whose net into the pad the resizer leaves
# alone, and no buffer was kept.
set_timing_derate -late -data -cell_delay 2.2
set_timing_derate -late -data -net_delay 2.2
report_worst_slack -max
report_tns -max
set hold_cells [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose

# Forwarded-bus outputs, as in the hold sessions after the tree
source flow/chip/pad_hold.tcl
pad_hold_delays [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}] 0.05 eco 0
puts "Hold cells added: [expr {[llength [get_cells -quiet hold*]] - $hold_cells}]"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

detailed_placement
check_placement -verbose

# Nets whose pins changed or moved in either step
source $results/6_eco_pins.tcl
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [net_pins $net]} continue
  lappend changed $net
}

# A changed net keeps the guides of the flow's global route, which placed it
# among all the others, as long as they come within a routing cell of each
# of its pins. Detailed routing bridges that much, as it did for the moved
# and resized cells of run E2. The global router of a session that reads the
# database counts no usage for nets that keep their wires (189 new nets took
# 0.37% of the tracks), so its own routes for all 3,538 changed nets of run E3
# crossed crowded regions, and detailed routing stalled at 320 to 400 shorts.
# A net that gained a pin far from its old guides, as a long net does from a
# hold buffer placed halfway along it, is routed globally again: the old
# guides led its wires across the power straps (17 shorts in E3).
set grid_x [[$block getGCellGrid] getGridX]
set reach [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc guides_reach_pins {net reach} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set inside 0
    foreach box $boxes {
      if {[$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach
          && [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# The global router routes just the nets without wires
set routed 0
foreach net $changed {
  if {[guides_reach_pins $net $reach]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "Changed nets routed globally: $routed"
source flow/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 12 -allow_congestion -verbose

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to reroute: [llength $changed]"
global_connect
write_db $results/6_eco_grt.odb
