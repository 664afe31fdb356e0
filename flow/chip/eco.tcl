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
  set route_args [list -droute_end_iter 30 -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]

  # A route that does not converge stops the stage. Run E4 stood at 432 to
  # 639 violations from its 10th pass to its 21st.
  proc eco_route {args} {
    detailed_route {*}$args
    set left [detailed_route_num_drvs]
    if {$left > 0} {
      error "eco.tcl: detailed routing ended with $left violations"
    }
  }

  puts "Congested guides: [congested_guides $block]"
  eco_route {*}$route_args

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    puts "Congested guides: [congested_guides $block]"
    eco_route {*}$route_args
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

# Each step reads the database that the step before it wrote (ECO_FROM);
# the first step of a round reads the routed 6_final. The clock step and
# shift mode's hold work on sign-off's constraints of shift mode, where every
# register is on clk; shift's hold is repaired at the fast corner.
set corner [expr {$step eq "shift" ? "fast" : ($step eq "clock" ? "slow" : $step)}]
source flow/chip/corner_libs.tcl
# The wire RC script sets a variable `corner` of its own, so the step's
# corner is kept under another name. In run E8 the fast steps read it after
# that script and so read the slow extraction: their hold repair judged data
# paths slower than they are, and sign-off then read -0.061 ns at fast on
# seven bank 4 SRAM inputs (run C27t).
set eco_corner $corner
read_db $results/$::env(ECO_FROM).odb
set block [ord::get_db_block]

# Names inside the kept idle-join modules came out of the flow with only
# their first slash escaped (u_core\/u_idle_north/_3_), and the session found
# none of them under the name that sign-off's extraction gives
# (u_core/u_idle_north/_3_): on C31 read_spef warned 229 times and left their
# drivers on the estimate, where sign-off's session annotates every net. With
# every slash of such a name escaped, as in all other names below u_core, the
# same session read the extraction with no warning and no partly annotated
# driver, and its worst setup slack and TNS at slow equalled sign-off's
# (-0.43 ns, -6.85 ns; run C31s).
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {[^\\]/} $name] && [string first "\\/" $name] >= 0} {
    $object rename [string map {/ \\/} [string map {\\/ /} $name]]
  }
}

# Fillers go before any estimate: removed after it, they left the estimate's
# state inconsistent, and repair_design stopped on EST-0104 (second round of
# run E7, whose first step read a filled database).
remove_fillers

# Nets whose pins change in this round are compared against the round's first
# database
if {$::env(ECO_FROM) eq "6_final"} {
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
  }
  set file [open $results/6_eco_pins.tcl w]
  puts $file [list set ::eco_before $before]
  close $file
  set ::eco_before $before
} else {
  source $results/6_eco_pins.tcl
}

# The fitted estimate for every net whose pins differ from the round's first
# database, and for every new net
proc eco_estimate_changed {block} {
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [net_pins $net]} continue
    est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
    incr estimated
  }
  return $estimated
}

# Legalizing with every cell free moved the neighbours of each new or resized
# cell, and the trial on C20 then had 4,217 nets to route again, which stalled
# at about 1,500 violations. Cells that the step leaves as they were are
# locked around the legalizer, so only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc legalize_changed {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[info exists ::eco_moved] && [lsearch -exact $::eco_moved $name] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized with [llength $locked] cells locked"
}

set ::clock_tree_built 1
read_sdc [expr {$step in {shift clock} ? $::env(ECO_SHIFT_SDC) : $::env(KATUN_SDC)}]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
# At the fast corner the estimate takes the fast extraction's share of the
# capacitance (fast_scale of the wire RC script), as the extraction does.
if {$eco_corner eq "fast"} {
  foreach {kind values} [list -signal $signal_rc -clock $clock_rc] {
    lassign $values resistance capacitance
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $fast_scale}]
  }
}
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Sign-off's extraction for every net that the step leaves as it was, and the
# fitted wire estimate for every net that it changes or adds. The placement
# estimate made first stays the resizer's source of parasitics, so each net
# that an edit touches is estimated again, while the extraction read after it
# stands for the others. In E6 the extraction alone was read: the nets that
# the repair split or added read no wire at all, its sizing left a buf_1
# (wire10244) on what extraction later read as 294 fF with a 1.86 ns slew,
# and sign-off read -1.418 ns where the ECO had judged -0.548 ns (run C27s).
# The extraction is of the round's first database, so each later step
# estimates again every net whose pins have changed since, and every new net.
suppress_message STA 1651
estimate_parasitics -placement
read_spef $::env(ECO_PARASITICS)/[expr {$eco_corner eq "fast" ? "fast_1p32V_m40C" : "slow_1p08V_125C"}].spef
if {$::env(ECO_FROM) ne "6_final"} {
  puts "Nets estimated again: [eco_estimate_changed $block]"
}

# Tree branches against sign-off's slow extraction
if {$step eq "clock"} {
  source flow/chip/eco_clock.tcl
  legalize_changed $block $masters
  check_placement -verbose
  write_db $results/6_eco_clock.odb
  exit
}

# Setup, recovery and design rules against sign-off's slow extraction
if {$step eq "slow"} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min

  # Design rules first, then setup and recovery on what is left, sizing in
  # place before any buffer goes in, then hold at this corner, where the
  # resizer's own setup check guards it. A resized cell keeps its place, so
  # its nets keep their routes. Run E4 added 99 buffers and resized 921
  # cells in one pass, changed about 1,000 nets, and its route stalled.
  # test_mode's nets are repaired with its case analysis lifted, as in the
  # flow.
  # Changed nets read their estimate, and short ones read 1.23 to 1.74 times
  # more on the extraction (C27's estimate against extraction): in run E8
  # endpoints that the second round had sized to +0.05 ns read down to
  # -0.32 ns on sign-off's extraction of its result (C27t). With 0.1 ns,
  # after three rounds, 18 endpoints besides loc_start still read down to
  # -0.32 ns on the nets that the rounds had rerouted (C27u), so each round
  # now aims 0.2 ns past zero.
  set eco_setup_margin 0.2

  # A margin on slew and capacitance, since the rerouted nets read more wire
  # than their estimate: in run C27s one capacitance pin (305.2 fF against
  # 300 fF) and one SRAM input's slew (0.628 ns against 0.595 ns) were over.
  # Wires over 800 um get repeaters. The path from bank 0's read_valid to
  # the matcher's loc_start crosses the die in single wires of up to 465 fF,
  # one of them 0.85 ns long, which sizing cannot shorten: it stalled at
  # -0.49 ns on the extraction. In trials on C27 after the clock step (run
  # E7t), 800 um gave 337 repeaters and -0.06 ns after sizing, 1,200 um gave
  # 54 and -0.35 ns.
  source flow/chip/eco_detour.tcl
  unset_case_analysis [get_ports test_mode]
  repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
  report_worst_slack -max
  report_tns -max
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max
  report_tns -max

  # The buffering pass can string rebuffer cells one after another along a
  # side path. In the first round of C29's ECO it put 22 in a row on the way
  # to read_entry[15], 2.3 ns of delay that the estimate did not show: the
  # round ended at -0.21 ns on it and the extraction of its result read
  # -1.40 ns there. Each rebuffer that this step added and that feeds only
  # another such cell is taken out, and the step sizes once more without
  # buffering. The flow's own chains are left to flow/common/rebuffer_chains.tcl.
  set chained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $masters $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] != 1} continue
      set load [[[lindex $loads 0] getInst] getName]
      if {[string match rebuffer* $load] && ![dict exists $masters $load]} {
        lappend chained $name
      }
    }
  }
  puts "Rebuffer chain cells removed: [llength $chained]"
  # An empty list would make remove_buffers strip every buffer
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    puts "Nets estimated again: [eco_estimate_changed $block]"
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
    report_worst_slack -max
    report_tns -max
  }
  report_worst_slack -min
  report_tns -min
  repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose
  report_worst_slack -min
  report_tns -min
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -fields {cap slew fanout} -digits 3
  report_checks -path_delay max -group_path_count 10 -format end

  legalize_changed $block $masters
  check_placement -verbose
  write_db $results/6_eco_slow.odb
  exit
}

# Hold at the fast corner against sign-off's fast extraction, in mission mode
# and then in shift. The nets that the steps before split or created read
# the fitted estimate.
report_worst_slack -min
report_tns -min

# Late data delays stand in for the slow corner, as in the hold sessions
# after the tree, so that no buffer lands on a path that misses setup there.
# Run E2 repaired on global-route estimates of every net instead. Its worst
# endpoint was the gnt_data[5] pin, whose net into the pad the resizer leaves
# alone, and no buffer was kept.
set_timing_derate -late -data -cell_delay 2.2
set_timing_derate -late -data -net_delay 2.2
# Only the shortest delay cell, as in the fast hold sessions after the tree
# (flow/chip/hold_repair.tcl): a dlygate4sd3_1 is 2.6 to 2.8 times slower at
# the slow corner than at fast, beyond the derate (run H2).
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
report_worst_slack -max
report_tns -max
set hold_cells [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.05 -repair_tns 100 -verbose

# Forwarded-bus outputs, as in the hold sessions after the tree
if {$step eq "fast"} {
  source flow/chip/pad_hold.tcl
  pad_hold_delays [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}] 0.05 eco 0
}
puts "Hold cells added: [expr {[llength [get_cells -quiet hold*]] - $hold_cells}]"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

legalize_changed $block $masters
check_placement -verbose
if {$step eq "fast"} {
  write_db $results/6_eco_fast.odb
  exit
}

# Nets whose pins changed or moved in any step
source $results/6_eco_pins.tcl
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [net_pins $net]} continue
  lappend changed $net
}

# A changed net whose pins all stay where they were (a cell resized in place)
# keeps the guides of the flow's global route, which placed it among all the
# others. Any other changed net is routed globally again: in runs E3 and E4
# old guides kept within a routing cell of moved pins led detailed routing
# into crowded regions and across the power straps, where it stalled.
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
  }
  return [lsort $places]
}
proc places_of {pins} {
  return [lsort [lmap pin $pins {regsub {/[^/@]+/([^/@]+)@} $pin {/\1@}}]]
}

# The global router routes just the nets without wires
set routed {}
foreach net $changed {
  set name [$net getName]
  if {[dict exists $::eco_before $name] && [places_of [dict get $::eco_before $name]] eq [pin_places $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $net
}
puts "Changed nets routed globally: [llength $routed]"

# Every net that keeps its wire blocks its own tracks here (Metal2 offers
# 439,571 track crossings against the flow's 688,151), so the capacity that
# the flow's global route holds back for detailed routing is not held back a
# second time. With the flow's 25% on Metal2 and 15% above, the band east of
# the matcher had no vertical track left between y = 1,100 and 1,300 um, and
# after 12 passes 15 nets went round it through the east pad ring, where the
# pads' obstructions leave no capacity either. Detailed routing on those
# guides stopped at 1,062 shorts with the pads, all of them in the ring (C20
# trial). Without the margin, 30 passes leave no overflow, and detailed
# routing of the same nets reached 0 violations in its 7th pass.
source flow/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion -verbose

# Stop on a guide into the pad ring, ahead of the detailed route. The depth
# of a guide is measured from the core-facing edge of each ring cell that it
# overlaps. The flow's own global route leaves guides one routing cell inside
# the pads (7.4 um on the east side, nets net7229 and net9900 on C20), which
# detailed routing resolves beside the ring, so only deeper guides count.
set core [$block getCoreArea]
set die [$block getDieArea]
set grid_x [[$block getGCellGrid] getGridX]
set limit [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set ring {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] && $type ne "COVER"} continue
  set outline [$inst getBBox]
  lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] x0 y0 x1 y1
  set gaps [list [expr {$x0 - [$die xMin]}] west [expr {[$die xMax] - $x1}] east [expr {$y0 - [$die yMin]}] south [expr {[$die yMax] - $y1}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  lappend ring $inst $side $x0 $y0 $x1 $y1
}
set crossing {}
foreach net $routed {
  set own [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} continue
    foreach {inst side x0 y0 x1 y1} $ring {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      switch $side {
        west {set depth [expr {$x1 - max($x0, [$box xMin])}]}
        east {set depth [expr {min($x1, [$box xMax]) - $x0}]}
        south {set depth [expr {$y1 - max($y0, [$box yMin])}]}
        north {set depth [expr {min($y1, [$box yMax]) - $y0}]}
      }
      if {$depth <= $limit || [lsearch -exact $own $inst] >= 0} continue
      lappend crossing "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    }
  }
}
if {[llength $crossing] > 0} {
  puts [join [lrange $crossing 0 19] \n]
  error "eco.tcl: [llength $crossing] guides enter pad ring cells of other nets"
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to reroute: [llength $changed]"
global_connect
write_db $results/6_eco_grt.odb
