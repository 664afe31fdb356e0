# Clock trunk round the matcher and one tap per region

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set max_segment [expr {round(400 * $dbu)}]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source flow/chip/free_point.tcl
source flow/chip/bank_of.tcl

proc clock_buffer {block master name x y input} {
  lassign [free_point $block $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return [list $name $x $y $net]
}

# A straight run of trunk buffers from a point to a point, one at least every
# max_segment, the last one at the end point
proc trunk_leg {block master name from_x from_y to_x to_y input max_segment} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / $max_segment)))}]
  set nodes {}
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $i / $count}]
    set node [clock_buffer $block $master ${name}_$i $x $y $input]
    lappend nodes $node
    set input [lindex $node 3]
  }
  return $nodes
}

# Clock root: the net behind the clk pad
set pad_net [[$block findBTerm clk] getNet]
foreach iterm [$pad_net getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad [$iterm getInst]
  }
}
foreach iterm [$pad getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set pad_pin $iterm
  }
}
set root [$pad_pin getNet]

# Floorplan: the matcher is the macro on the root net that belongs to no
# bank, the bands lie between it and the SRAM groups
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && ![regexp {g_bank\W+\d+\W} [$inst getName]]} {
    set match $inst
  }
}
set match_box [$match getBBox]
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $match} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$match_box yMax]} {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
  if {[$box yMax] <= [$match_box yMin]} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  }
}
set north_y [expr {([$match_box yMax] + $north_edge) / 2}]
set south_y [expr {($south_edge + [$match_box yMin]) / 2}]
set west_x [expr {([$core xMin] + [$match_box xMin]) / 2}]
set east_x [expr {([$match_box xMax] + [$core xMax]) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]

# Forwarded-clock gates: a generated clock on a cell's output names the
# clock gate of that bus. Each gate moves to the centre of its divided
# clock's sinks, beside the transmitter's registers, and drives them through
# a strong buffer, since a slow edge there goes straight into the divided
# clock's insertion. The gate's phase flop stays where placement put it.
set gates [dict create]
set gate_points [dict create]
set clock_nets {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} continue
    set name [get_name $clock]
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gate_out [$gate findITerm [get_property $pin lib_pin_name]]
    set out_net [$gate_out getNet]
    set xs {}
    set ys {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [center [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$out_net getBTerms] {
      set found [$bterm getFirstPinLocation]
      if {[lindex $found 0]} {
        lappend xs [lindex $found 1]
        lappend ys [lindex $found 2]
      }
    }
    if {![llength $xs]} {
      error "generated clock $name: no sink on [$out_net getName]"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [free_point $block $x $y] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # The enable cell and the phase flop that drives it go with the gate, or
    # the enable crosses the core on a small cell and eats the gate's setup.
    set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
    if {$enable ne "NULL" && ![[[$enable getInst] getMaster] isSequential]} {
      set enable_cell [$enable getInst]
      $enable_cell setLocation [expr {$x - 10 * $dbu}] $y
      $enable_cell setPlacementStatus PLACED
      foreach input [$enable_cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [[$input getNet] getFirstOutput]
        if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
          [$source getInst] setLocation [expr {$x - 20 * $dbu}] $y
          [$source getInst] setPlacementStatus PLACED
          puts "Phase flop [[$source getInst] getName] moved beside its gate"
        }
      }
    }

    set driven [odb::dbNet_create $block clk_gate_${name}_out]
    $driven setSigType CLOCK
    set buffer [odb::dbInst_create $block $trunk_master clk_gate_${name}_root]
    $buffer setLocation [expr {$x + 10 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    $gate_out disconnect
    $gate_out connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $out_net
    dict set gates [$gate getName] $name
    dict set gate_points $name [list $x $y]
    lappend clock_nets [$out_net getName]
    puts "Clock gate of $name ([$gate getName]) placed beside its transmitter at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
}

# Receive clock muxes move to the centre of their capture flops, so that in
# test mode clk reaches those flops through a short tree
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$iterm eq $pad_pin || [$master isSequential] || [$master isBlock] || [dict exists $gates [$inst getName]]} continue
  set mux_out [$inst findITerm X]
  if {$mux_out eq "NULL" || [$mux_out getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [[$mux_out getNet] getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [center [[$load getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [free_point $block $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "Clock mux [$inst getName] placed beside its [llength $xs] loads at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# Regions. Every sink of the root net goes to exactly one: the matcher,
# each clock gate and each clock mux, each bank with its SRAM, and the rest
# by location west, east, north or south of the matcher.
set regions [dict create]
foreach iterm [$root getITerms] {
  if {$iterm eq $pad_pin} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [center [$inst getBBox]] x y
  if {$inst eq $match} {
    set region match
  } elseif {[dict exists $gates $name]} {
    set region [dict get $gates $name]
  } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set region [regsub {^u_} [lindex [split [string map {\\ {}} $name] /] end-1] {}]
  } elseif {[bank_of_name $name] ne ""} {
    set region bank[bank_of_name $name]
  } elseif {$x < [$match_box xMin]} {
    set region west
  } elseif {$x > [$match_box xMax]} {
    set region east
  } elseif {$y > [$match_box yMax]} {
    set region north
  } else {
    set region south
  }
  dict lappend regions $region $iterm
}

# The east logic is split by height into regions of at most 600 sinks. As
# one region of 1,543 sinks (C17) its tree was six levels deep over the
# whole height of the core, and its sinks spread over 0.42 ns at global route
# where placement estimates had shown 0.21.
if {[dict exists $regions east]} {
  set east_sinks [lsort -integer -index 1 [lmap iterm [dict get $regions east] {
    list $iterm [lindex [center [[$iterm getInst] getBBox]] 1]
  }]]
  set parts [expr {int(ceil([llength $east_sinks] / 600.0))}]
  set size [expr {int(ceil([llength $east_sinks] / double($parts)))}]
  dict unset regions east
  for {set part 0} {$part < $parts} {incr part} {
    set chunk [lrange $east_sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    dict set regions east$part [lmap item $chunk {lindex $item 0}]
  }
}

# Centre of a region's sinks, clear of macros, or the pin for a block
proc region_point {block iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [center [$iterm getBBox]] x y
    } else {
      lassign [center [[$iterm getInst] getBBox]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return [free_point $block $x $y]
}

# Regions east of the matcher, with the divided clocks' gates, hang on the
# express lines below, which carry no other load
set points [dict create]
set express_regions {}
dict for {region iterms} $regions {
  set point [region_point $block $iterms]
  dict set points $region $point
  if {[dict exists $gates [[[lindex $iterms 0] getInst] getName]] || [lindex $point 0] > [$match_box xMax]} {
    lappend express_regions $region
  }
}

# Trunk: a root buffer beside the pad, across to the west band, up it to
# the north band, along that band and down the east logic to the matcher's
# middle, and down the west band and along the south band. The root stands
# on the core edge nearest the pad.
lassign [center [$pad_pin getBBox]] pad_x pad_y
set root_margin [expr {10 * $dbu}]
set root_x [expr {max([$core xMin] + $root_margin, min([$core xMax] - $root_margin, $pad_x))}]
set root_y [expr {max([$core yMin] + $root_margin, min([$core yMax] - $root_margin, $pad_y))}]
set nodes [list [clock_buffer $block $trunk_master clk_trunk_root $root_x $root_y $root]]
lassign [lindex $nodes 0] -> root_x root_y root_net
set fork_y [expr {max($south_y, min($north_y, $root_y))}]
set west_fork [trunk_leg $block $trunk_master clk_trunk_fork $root_x $root_y $west_x $fork_y $root_net $max_segment]
set fork_net [lindex $west_fork end 3]
set north_mouth {}
set north_input $fork_net
if {$fork_y != $north_y} {
  set north_mouth [trunk_leg $block $trunk_master clk_trunk_west $west_x $fork_y $west_x $north_y $fork_net $max_segment]
  set north_input [lindex $north_mouth end 3]
}
set north_band [trunk_leg $block $trunk_master clk_trunk_north $west_x $north_y $east_x $north_y $north_input $max_segment]
set east_band [trunk_leg $block $trunk_master clk_trunk_east $east_x $north_y $east_x $middle_y [lindex $north_band end 3] $max_segment]
set south_mouth {}
set south_input $fork_net
if {$fork_y != $south_y} {
  set south_mouth [trunk_leg $block $trunk_master clk_trunk_spine $west_x $fork_y $west_x $south_y $fork_net $max_segment]
  set south_input [lindex $south_mouth end 3]
}
set south_band [trunk_leg $block $trunk_master clk_trunk_south $west_x $south_y $east_x $south_y $south_input $max_segment]
lappend nodes {*}$west_fork {*}$north_mouth {*}$north_band {*}$east_band {*}$south_mouth {*}$south_band

# Express lines through the north and the south band to the east regions.
# Each region hangs on the line with the shorter path from the root, and
# each line runs along the east logic only as far as its farthest region.
# With no tap on the way their buffers drive one span of wire each, so they
# stand 600 um apart. On C15 the trunk took 0.64 ns a millimetre to the east
# logic and the express line to the gates 0.45. With one line through the
# south band (C19) the peer A mux in the north-east hung 3,128 um of wire
# from the root and the gnt_div gate 2,602 um, and that gate's branch set
# the balance target of 3.156 ns.
set express {}
set express_segment [expr {round(600 * $dbu)}]
set lines [dict create]
foreach region $express_regions {
  lassign [dict get $points $region] x y
  set run [expr {abs($root_x - $west_x) + abs($east_x - $west_x)}]
  set via_north [expr {$run + abs($root_y - $north_y) + abs($north_y - $y)}]
  set via_south [expr {$run + abs($root_y - $south_y) + abs($south_y - $y)}]
  dict lappend lines [expr {$via_north <= $via_south ? $north_y : $south_y}] $y
}
dict for {band_y ys} $lines {
  set input $root_net
  set from [list $root_x $root_y]
  foreach to [list [list $west_x $band_y] [list $east_x $band_y]] {
    set leg [trunk_leg $block $trunk_master clk_express_[llength $express] {*}$from {*}$to $input $express_segment]
    lappend express {*}$leg
    set input [lindex $leg end 3]
    set from $to
  }
  set corner_net $input
  set ends {}
  if {[tcl::mathfunc::max {*}$ys] > $band_y + 50 * $dbu} {
    lappend ends [tcl::mathfunc::max {*}$ys]
  }
  if {[tcl::mathfunc::min {*}$ys] < $band_y - 50 * $dbu} {
    lappend ends [tcl::mathfunc::min {*}$ys]
  }
  foreach end_y $ends {
    set leg [trunk_leg $block $trunk_master clk_express_[llength $express] $east_x $band_y $east_x $end_y $corner_net $express_segment]
    lappend express {*}$leg
  }
  puts [format "Express line through y = %.1f: %d regions" [expr {$band_y / double($dbu)}] [llength $ys]]
}

# Wire length from the root to each trunk buffer
set reach [dict create]
foreach node [concat $nodes $express] {
  lassign $node name x y net
  set driver [[[$net getFirstOutput] getInst] findITerm A]
  set length 0
  set upstream [[$driver getNet] getFirstOutput]
  if {[[$upstream getInst] getName] ne [$pad getName]} {
    lassign [center [[$upstream getInst] getBBox]] up_x up_y
    set length [expr {[dict get $reach [[$upstream getInst] getName]] + abs($x - $up_x) + abs($y - $up_y)}]
  }
  dict set reach $name $length
}
set loads [dict create]
foreach node [concat $nodes $express] {
  dict set loads [lindex $node 0] [llength [[lindex $node 3] getITerms]]
}

# Taps: one buffer a region at its sinks' centre, or beside the pin for the
# matcher. The express regions take the express buffer with the shortest
# wire from the root through it to the tap. The others
# take, among the trunk buffers within one segment, the one with the longest
# wire from the root, so that the trunk's own delay stands in for delay
# cells, which track it poorly across corners. The matcher, whose own tree
# comes on top, takes the one with the shortest. No trunk buffer drives more
# than IHP's fanout limit of 8.
set fanout 8
dict for {region iterms} $regions {
  lassign [dict get $points $region] x y
  set best ""
  set feeds $nodes
  set express_fed [expr {$region in $express_regions && [llength $express]}]
  if {$express_fed} {
    set feeds $express
  }
  set block_tap [[[lindex $iterms 0] getInst] getMaster]
  set block_tap [$block_tap isBlock]
  foreach node $feeds {
    lassign $node name node_x node_y
    if {[dict get $loads $name] >= $fanout} continue
    set spur [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set far [expr {$spur > $max_segment}]
    if {$far} {
      set cost $spur
    } elseif {$express_fed} {
      set cost [expr {[dict get $reach $name] + $spur}]
    } elseif {$block_tap} {
      set cost [dict get $reach $name]
    } else {
      set cost [expr {-[dict get $reach $name]}]
    }
    if {$best eq "" || $far < $best_far || ($far == $best_far && $cost < $best_cost)} {
      set best_far $far
      set best $node
      set best_cost $cost
      set best_spur $spur
      set best_distance [expr {[dict get $reach $name] + $spur}]
    }
  }
  dict incr loads [lindex $best 0]
  set tap [clock_buffer $block $trunk_master clk_tap_$region $x $y [lindex $best 3]]
  set tap_net [lindex $tap 3]

  # A region whose registers are fenced keeps its tap inside the fence, or
  # the legalizer would move it out
  set groups [dict create]
  foreach iterm $iterms {
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict incr groups [$group getName]
    }
  }
  if {[dict size $groups]} {
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    [$block findGroup $group] addInst [$block findInst clk_tap_$region]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![dict exists $gates [[$iterm getInst] getName]]} {
      lappend clock_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
  if {[llength $iterms] > 1} {
    lappend clock_nets [$tap_net getName]
  }
  puts [format "Region %-8s %4d sinks, tap at (%.1f, %.1f) on %s, spur %.0f um, %.0f um from the root" $region [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $best 0] [expr {$best_spur / double($dbu)}] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# Leaf trees only. Without -clk_nets the tree builder would buffer the trunk
# again. cts.tcl reads CTS_ARGS after this hook, so the list goes there, with
# the cluster size and buffer distance repeated as flags.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [lsort -unique $clock_nets] " "]]
puts "Clock trunk: [llength $nodes] buffers and [llength $express] to the clock gates, [dict size $regions] taps, trees on [llength [lsort -unique $clock_nets]] nets"
