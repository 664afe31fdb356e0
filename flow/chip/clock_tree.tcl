# Clock trunk round the matcher and one tap per region

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set max_segment [expr {round(400 * $dbu)}]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a point out of every macro and placement blockage, to the nearest
# side, so that the legalizer finds rows close by
proc free_point {block x y} {
  set margin [expr {10 * [$block getDefUnits]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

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

# Forwarded-clock dividers: a generated clock on a cell's output names the
# clock mux, whose other input comes from the divider register. Both move
# beside the registers of their transmitter.
set dividers [dict create]
set divider_points {}
set clock_nets {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} continue
    set mux [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set out_net [[$mux findITerm [get_property $pin lib_pin_name]] getNet]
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
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [free_point $block $x $y] x y
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        set divider [$driver getInst]
        set divided [$iterm getNet]
      }
    }
    $divider setLocation [expr {$x - 10 * $dbu}] $y
    $divider setPlacementStatus PLACED
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    set name [get_name $clock]

    # The divider drives its mux alone, and the mux a strong buffer, since a
    # slow edge here goes straight into the divided clock's insertion. The
    # register's other loads (the scan chain) move behind a buffer of their own.
    set others [odb::dbNet_create $block clk_divider_${name}_scan]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clk_divider_${name}_scan_buffer]
    $buffer setLocation [expr {$x - 10 * $dbu}] [expr {$y + 4 * $dbu}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$divided getITerms] {
      if {[$iterm getInst] ne $mux && [$iterm getInst] ne $divider} {
        $iterm disconnect
        $iterm connect $others
      }
    }
    [$buffer findITerm A] connect $divided
    [$buffer findITerm X] connect $others
    set mux_out [$mux findITerm [get_property $pin lib_pin_name]]
    set driven [odb::dbNet_create $block clk_divider_${name}_mux]
    $driven setSigType CLOCK
    set buffer [odb::dbInst_create $block $trunk_master clk_divider_${name}_root]
    $buffer setLocation [expr {$x + 10 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    $mux_out disconnect
    $mux_out connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $out_net
    dict set dividers [$mux getName] $name
    dict set dividers [$divider getName] $name
    lappend divider_points [list $x $y]
    lappend clock_nets [$out_net getName]
    puts "Divider of [get_name $clock] ([$divider getName]) placed beside its transmitter at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
}

# Regions. Every sink of the root net goes to exactly one: the matcher,
# each clock mux (dividers on the mux's tap), each bank with its SRAM, and
# the rest by location west, east, north or south of the matcher.
set regions [dict create]
foreach iterm [$root getITerms] {
  if {$iterm eq $pad_pin} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [center [$inst getBBox]] x y
  if {$inst eq $match} {
    set region match
  } elseif {[dict exists $dividers $name]} {
    set region [dict get $dividers $name]
  } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set region [regsub {^u_} [lindex [split [string map {\\ {}} $name] /] end-1] {}]
  } elseif {[regexp {g_bank\W+(\d+)\W} $name -> bank]} {
    set region bank$bank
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

# Trunk: a root buffer beside the pad, to the west end of the north band,
# along that band and down the east logic to the matcher's middle, and from
# the north band's west end down the west band and along the south band
lassign [center [$pad_pin getBBox]] pad_x pad_y
set nodes [list [clock_buffer $block $trunk_master clk_trunk_root [expr {[$core xMin] + 10 * $dbu}] $pad_y $root]]
lassign [lindex $nodes 0] -> root_x root_y root_net
set north_mouth [trunk_leg $block $trunk_master clk_trunk_west $root_x $root_y $west_x $north_y $root_net $max_segment]
set north_band [trunk_leg $block $trunk_master clk_trunk_north $west_x $north_y $east_x $north_y [lindex $north_mouth end 3] $max_segment]
set east_band [trunk_leg $block $trunk_master clk_trunk_east $east_x $north_y $east_x $middle_y [lindex $north_band end 3] $max_segment]
set south_mouth [trunk_leg $block $trunk_master clk_trunk_spine $west_x $north_y $west_x $south_y [lindex $north_mouth end 3] $max_segment]
set south_band [trunk_leg $block $trunk_master clk_trunk_south $west_x $south_y $east_x $south_y [lindex $south_mouth end 3] $max_segment]
lappend nodes {*}$north_mouth {*}$north_band {*}$east_band {*}$south_mouth {*}$south_band

# Express line to the dividers, through the shorter band and down the east
# logic, with no other load on it. The divided clocks come a register and a
# mux later than clk, and their registers must still meet the insertion limit.
set express {}
if {[llength $divider_points]} {
  set divider_y 0
  foreach point $divider_points {
    set divider_y [expr {$divider_y + [lindex $point 1] / [llength $divider_points]}]
  }
  set band_y $north_y
  if {abs($root_y - $south_y) + abs($south_y - $divider_y) < abs($root_y - $north_y) + abs($north_y - $divider_y)} {
    set band_y $south_y
  }
  set input $root_net
  set from [list $root_x $root_y]
  foreach to [list [list $west_x $band_y] [list $east_x $band_y] [list $east_x $divider_y]] {
    set leg [trunk_leg $block $trunk_master clk_express_[llength $express] {*}$from {*}$to $input $max_segment]
    lappend express {*}$leg
    set input [lindex $leg end 3]
    set from $to
  }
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
# matcher. It is fed from the trunk buffer with the shortest wire from the
# root among those within one segment of it, or else from the nearest, and
# no trunk buffer drives more than IHP's fanout limit of 8.
set fanout 8
dict for {region iterms} $regions {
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
  lassign [free_point $block $x $y] x y

  set best ""
  set feeds $nodes
  if {[dict exists $dividers [[[lindex $iterms 0] getInst] getName]] && [llength $express]} {
    set feeds [lrange $express end end]
  }
  foreach node $feeds {
    lassign $node name node_x node_y
    if {[dict get $loads $name] >= $fanout} continue
    set spur [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set far [expr {$spur > $max_segment}]
    set cost [expr {$far ? $spur : [dict get $reach $name]}]
    if {$best eq "" || $far < $best_far || ($far == $best_far && $cost < $best_cost)} {
      set best_far $far
      set best $node
      set best_cost $cost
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
    if {![$master isSequential] && ![$master isBlock] && ![dict exists $dividers [[$iterm getInst] getName]]} {
      lappend clock_nets [[[[$iterm getInst] findITerm X] getNet] getName]
    }
  }
  # A divider's tap drives its register and its mux directly, so that it
  # stays early
  if {[llength $iterms] > 1 && ![dict exists $dividers [[[lindex $iterms 0] getInst] getName]]} {
    lappend clock_nets [$tap_net getName]
  }
  puts [format "Region %-8s %4d sinks, tap at (%.1f, %.1f) on %s, %.0f um from the root" $region [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $best 0] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Leaf trees only. Without -clk_nets the tree builder would buffer the trunk
# again. cts.tcl reads CTS_ARGS after this hook, so the list goes there, with
# the cluster size and buffer distance repeated as flags.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [lsort -unique $clock_nets] " "]]
puts "Clock trunk: [llength $nodes] buffers and [llength $express] to the dividers, [dict size $regions] taps, trees on [llength [lsort -unique $clock_nets]] nets"
