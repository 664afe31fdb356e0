# Reset distribution as a placed buffer tree

# Placement buffering leaves each large reset net as a tree of small buffers
# that follows no plan, and the core reset missed recovery by 2.3 ns on it
# (run C11). Every reset net that reaches more than 64 flops is rebuilt here:
# its loads are split by location into clusters of at most eight (the
# Liberty's fanout limit), each cluster gets a buffer at its center, and the
# buffers are clustered again until one buffer beside the driver is left.
# On C15 the upper levels drove their children across the core in one star
# (1.38 pF extracted on one net, 5.3 ns of slew, recovery -2.18 ns), so every
# edge of the tree longer than a repeater span gets repeaters along it. The
# tree is not held from the repairs that follow.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/chip/free_point.tcl

# Loads of a net, looking through the buffers that placement put on it
proc reset_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[reset_loads $out buffers]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clusters of at most eight by halving along the longer side
proc reset_clusters {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [reset_clusters [lrange $sorted $half end]]]
}

# The matcher's reset pin takes 2.7 ns of recovery in its own timing view,
# for the tree inside it, and sits on its west edge while the synchronizer is
# east of it. As one leaf of the cluster tree it missed recovery by 0.8 ns
# after the tree (run C15). It gets a chain of buffers round the nearer of the
# block's north and south edges, one every 300 um.
proc reset_chain {net pin tree} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  set clearance [expr {10 * $dbu}]
  set north [expr {[$box yMax] + $clearance}]
  set south [expr {[$box yMin] - $clearance}]
  if {abs($dy - $north) + abs($py - $north) <= abs($dy - $south) + abs($py - $south)} {
    set side $north
  } else {
    set side $south
  }
  set xs [expr {$px < [$box xMin] + $clearance ? [$box xMin] - $clearance : ($px > [$box xMax] - $clearance ? [$box xMax] + $clearance : $px)}]
  set corners [list [list $dx $dy] [list $dx $side] [list $xs $side] [list $xs $py] [list $px $py]]

  # Points every 300 um along the path, from the driver
  set step [expr {300 * $dbu}]
  set points [list [list $dx $dy]]
  set travelled 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$travelled + $step < $length} {
      set travelled [expr {$travelled + $step}]
      set fraction [expr {double($travelled) / $length}]
      lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set travelled [expr {$travelled - $length}]
  }

  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set objects {}
  set input $net
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master "reset_${tree}_chain_$index"]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "reset_net_${tree}_chain_$index"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lappend objects $buffer $output
    set input $output
    incr index
  }
  $pin connect $input
  puts "Reset chain to [[$pin getInst] getName]/[[$pin getMTerm] getName]: $index buffers"
  return $objects
}

# Repeaters every reset_span along an edge of the tree, x first, so that no
# buffer drives more than one span of wire. At the fitted wire RC a span of
# 400 um loads a sg13g2_buf_8 with about 90 fF.
set ::reset_span [expr {400 * $dbu}]
proc reset_spoke {load from_x from_y name} {
  set block [ord::get_db_block]
  set net [$load getNet]
  lassign [reset_center $load] -> to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil(double($length) / $::reset_span)) - 1}]
  if {$count < 1} {
    return {}
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set objects {}
  set input $net
  $load disconnect
  for {set i 1} {$i <= $count} {incr i} {
    set travelled [expr {double($length) * $i / ($count + 1)}]
    set run [expr {abs($to_x - $from_x)}]
    if {$travelled <= $run} {
      set x [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * $travelled)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {round($from_y + ($to_y > $from_y ? 1 : -1) * ($travelled - $run))}]
    }
    lassign [free_point $block $x $y] x y
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "reset_net_[string range $name 6 end]_$i"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lappend objects $buffer
    set input $output
  }
  $load connect $input
  return $objects
}

proc reset_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Reset nets: driven by a gate other than a buffer, reaching over 64 reset
# pins. They are found first, since the rebuild destroys nets.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} continue
  set buffers {}
  set reset_pins 0
  foreach iterm [reset_loads $net buffers] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }
  if {$reset_pins > 64} {
    lappend roots [$net getName]
  }
}

set rebuilt 0
foreach name $roots {
  set net [$block findNet $name]
  set buffers {}
  set loads [reset_loads $net buffers]
  set reset_pins 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }
  if {$reset_pins <= 64} continue

  # Old buffers out, every load straight on the driver's net for now
  foreach iterm $loads {
    $iterm disconnect
  }
  set block_pins {}
  set cell_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_pins $iterm
    } else {
      lappend cell_loads $iterm
    }
  }
  set loads $cell_loads
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$out ne "NULL" && $out ne $net} {
      odb::dbNet_destroy $out
    }
  }

  # Levels of buffers, leaves first
  set tree_buffers {}
  set items [lmap iterm $loads {reset_center $iterm}]
  set level 0
  while {[llength $items] > 1 || $level == 0} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : ($level == 1 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]]
    set next {}
    set index 0
    foreach cluster [reset_clusters $items] {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]] / [llength $cluster])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]]] / [llength $cluster])}]
      set buffer [odb::dbInst_create $block $master "reset_${rebuilt}_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "reset_net_${rebuilt}_${level}_$index"]
      lappend tree_buffers $buffer
      [$buffer findITerm X] connect $leaf_net
      foreach item $cluster {
        [lindex $item 0] connect $leaf_net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set items $next
    incr level
  }
  # The last buffer goes beside the driver, so that the long wire to the
  # tree's middle has a strong driver
  set top [[lindex $items 0 0] getInst]
  set driver_inst [[$net getFirstOutput] getInst]
  $top setLocation {*}[$driver_inst getLocation]
  [lindex $items 0 0] connect $net

  # A block's reset pin gets a repeater chain of its own round the block
  foreach pin $block_pins {
    reset_chain $net $pin $rebuilt
  }
  # Long edges get repeaters, from the top down
  set repeaters 0
  foreach object $tree_buffers {
    set output [[$object findITerm X] getNet]
    lassign [reset_center [$object findITerm X]] -> from_x from_y
    set index 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      incr repeaters [llength [reset_spoke $load $from_x $from_y "[$object getName]_span_$index"]]
      incr index
    }
  }
  puts "Reset net $name: $reset_pins reset pins of [llength $loads] loads, [llength $buffers] buffers replaced by a tree of $level levels and $repeaters repeaters"
  incr rebuilt
}
if {$rebuilt == 0} {
  error "reset_tree.tcl: no reset net over 64 reset pins"
}
global_connect
