# Timing ECO on the routed matcher, with sign-off's extracted parasitics

# Placement and global-route estimates read the matcher's long wires about
# 0.9 ns short of its extraction at maximum RC. This stage repairs against
# sign-off's own parasitics, then reroutes the nets that the repair touched.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $results/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(KATUN_SDC)
source flow/common/wire_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

report_worst_slack -max
report_tns -max
report_worst_slack -min

# Each net's pins and places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}

# Scan ports, which the stitch joined straight to flops
set buffer_1 [[ord::get_db] findMaster sg13g2_buf_1]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set name "port_buffer_[regsub -all {\W} [$bterm getName] _]"
  if {[$block findInst $name] ne "NULL"} continue
  set inst [odb::dbInst_create $block $buffer_1 $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$core xMin], [$box xMin])}] [expr {min(max([$core yMin], [$box yMin]), [$core yMax] - 4000)}]
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    $driver disconnect
    $driver connect $inner
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
}

# Clock buffers over the fanout limit of 8 share their loads with a twin
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "[$out_net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "Split [$inst getName]: [llength $loads] loads"
}
global_connect

# Global routes of every net first. Without them the router's callbacks stop
# on the first change the repair makes.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30
global_route -start_incremental

# The resizer stops on a net whose global route it cannot rebuild (RSZ-0074,
# all pins in one routing cell). Such a net is left alone and the step runs
# again.
proc repair_around {command} {
  for {set round 0} {$round < 20} {incr round} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command}]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074[^\n]* net '([^']+)'} $log -> bad_net]} {
      error "[lindex $command 0] stopped"
    }
    puts "Left alone: $bad_net"
    set_dont_touch [get_nets $bad_net]
  }
  error "[lindex $command 0] stopped on 20 nets"
}

# The largest buffer over its capacitance limit shares its loads with a copy
# on the same input, placed among the half of the loads that it takes over
proc split_buffer {block inst} {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
  set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr x_sum $x
    incr y_sum $y
  }
  $copy setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
  $copy setPlacementStatus PLACED
  puts "Split [$inst getName]: [llength $loads] loads to a copy"
}

# Drivers over their capacitance limit go up one size. The resizer's design
# repair would buffer them instead, and its buffers on long nets read far
# faster on estimates than once extracted.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} continue
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]} inst]} continue
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} continue
  set stronger [[ord::get_db] findMaster "$family[expr {$drive * 2}]"]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    puts "Upsized $inst_name to [$stronger getName]"
  } elseif {$family eq "sg13g2_buf_"} {
    split_buffer $block $inst
  }
}
repair_around {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose}
repair_around {repair_timing -hold -hold_margin 0.03 -verbose}
detailed_placement
check_placement -verbose

# Wires of the nets whose pins changed or moved go, so that they are rerouted
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to reroute: $rerouted"
global_route -end_incremental

set route_args [list -droute_end_iter 64 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break antenna rules again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
