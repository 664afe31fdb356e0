# Repeaters along the way round the matcher, sourced by eco.tcl's slow step
# ahead of the repair.
#
# The matcher is a hard block across the middle of the core (535 to 1,879 um
# in x, 861 to 1,648 um in y on C27), and no signal wire crosses it. A net
# between the banks north and south of it is routed round it through the
# west or the east column, but the resizer estimates every wire as its
# Steiner tree, straight over the block. In the first round of run E7 the
# repair put the repeaters of such nets where the straight line runs, and the
# legalizer moved them to the block's edges. The wire between them was then
# routed round the block: wire6809 to wire10381, 816 um apart across the
# block, read 498 fF and 0.67 ns on sign-off's extraction where the repair
# had counted 120 fF, and the path from bank 0's read_valid to the matcher's
# loc_start read -0.89 ns where the repair had judged it met.
#
# Here each net with one driver and one load whose straight line crosses the
# block gets repeaters on the shortest way round it: along its own row to a
# line in the column beside the block, along that line, and along the load's
# row, with a repeater at each corner and at most eco_detour_spacing apart.
# Nets with more loads are counted and left to the repair.

set eco_detour_spacing 600.0
set eco_detour_least 800.0
set eco_detour_offset 30.0
set eco_detour_cell sg13g2_buf_8

proc eco_detour_center {iterm} {
  set box [$iterm getBBox]
  set u [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $u}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $u}]]
}

# Whether the segment from a to b passes through the box's inside
proc eco_detour_crosses {a b box} {
  lassign $a ax ay
  lassign $b bx by
  lassign $box x0 y0 x1 y1
  set length [expr {hypot($bx - $ax, $by - $ay)}]
  set steps [expr {max(1, int($length / 5.0))}]
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {$ax + ($bx - $ax) * $i / double($steps)}]
    set y [expr {$ay + ($by - $ay) * $i / double($steps)}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc eco_detour_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The shortest way round the box from a to b, as a list of points
proc eco_detour_way {a b box offset} {
  lassign $a ax ay
  lassign $b bx by
  lassign $box x0 y0 x1 y1
  set west [expr {$x0 - $offset}]
  set east [expr {$x1 + $offset}]
  set south [expr {$y0 - $offset}]
  set north [expr {$y1 + $offset}]
  set best ""
  foreach way [list \
      [list $a [list $west $ay] [list $west $by] $b] \
      [list $a [list $east $ay] [list $east $by] $b] \
      [list $a [list $ax $south] [list $bx $south] $b] \
      [list $a [list $ax $north] [list $bx $north] $b]] {
    set clear 1
    foreach p [lrange $way 0 end-1] q [lrange $way 1 end] {
      if {[eco_detour_crosses $p $q $box]} {
        set clear 0
      }
    }
    if {!$clear} continue
    if {$best eq "" || [eco_detour_length $way] < [eco_detour_length $best]} {
      set best $way
    }
  }
  return $best
}

# Repeater places from the load back to the driver: each corner, and points
# at most the spacing apart on each leg
proc eco_detour_places {way spacing} {
  set places {}
  set legs [lreverse [lmap p [lrange $way 0 end-1] q [lrange $way 1 end] {list $p $q}]]
  foreach leg $legs {
    lassign $leg p q
    set length [expr {abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
    if {$length < 1.0} continue
    set pieces [expr {max(1, int(ceil($length / $spacing)))}]
    # From q back towards p; q itself is the load or the corner placed last
    for {set i 1} {$i <= $pieces} {incr i} {
      set f [expr {1.0 - $i / double($pieces)}]
      set point [list [expr {[lindex $p 0] + ([lindex $q 0] - [lindex $p 0]) * $f}] [expr {[lindex $p 1] + ([lindex $q 1] - [lindex $p 1]) * $f}]]
      if {$i == $pieces && $leg eq [lindex $legs end]} break
      lappend places $point
    }
  }
  return $places
}

set block [ord::get_db_block]
set eco_detour_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "katun_match"} {
    set u [$block getDefUnits]
    set b [$inst getBBox]
    set eco_detour_box [list [expr {[$b xMin] / double($u) + 2}] [expr {[$b yMin] / double($u) + 2}] \
      [expr {[$b xMax] / double($u) - 2}] [expr {[$b yMax] / double($u) - 2}]]
  }
}
if {$eco_detour_box eq ""} {
  error "eco_detour.tcl: no matcher instance"
}

# Cells on the wrong side. A cell south of the block whose critical input
# comes from the north and whose output goes back north costs two ways round
# the block; on C27 the nor4 _61739_ that takes bank 0's read_valid (north)
# sat south with the other banks' inputs, and the path on to the matcher's
# loc_start and to the slot controller's hold crossed twice. Each logic cell
# on a failing path whose path neighbours (the logic cells before and after
# it, buffers skipped) both lie on the other side goes beside the one after
# it, and the single-load buffers between them are taken out, for the repair
# and the repeaters below to buffer its nets again.
proc eco_detour_side {inst box} {
  set u [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($u)}]
  set y [expr {$y / double($u)}]
  lassign $box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1} {
    return ""
  }
  if {$y > $y1} {
    return north
  }
  if {$y < $y0} {
    return south
  }
  return ""
}

proc eco_detour_repeater {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Instances along a path, each once, in order
proc eco_detour_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
    if {[llength $insts] == 0 || [lindex $insts end] ne $inst} {
      lappend insts $inst
    }
  }
  return $insts
}

proc eco_detour_fanout {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr count
        }
      }
    }
  }
  return $count
}

set ::eco_moved {}
set eco_detour_removed {}
set eco_detour_failing [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
foreach path $eco_detour_failing {
  set insts [eco_detour_path_insts $path]
  set logic {}
  foreach inst $insts {
    if {![eco_detour_repeater $inst]} {
      lappend logic $inst
    }
  }
  foreach before [lrange $logic 0 end-2] cell [lrange $logic 1 end-1] after [lrange $logic 2 end] {
    if {[[$cell getMaster] isSequential] || [lsearch -exact $::eco_moved [$cell getName]] >= 0} continue
    set side [eco_detour_side $cell $eco_detour_box]
    set other [dict get {north south south north} [expr {$side eq "" ? "north" : $side}]]
    if {$side eq "" || [eco_detour_side $before $eco_detour_box] ne $other || [eco_detour_side $after $eco_detour_box] ne $other} continue
    # The single-load buffers between the three cells on the path
    set first [lsearch -exact $insts $before]
    set last [lsearch -exact $insts $after]
    set chain {}
    foreach inst [lrange $insts [expr {$first + 1}] [expr {$last - 1}]] {
      if {$inst ne $cell && [eco_detour_repeater $inst] && [eco_detour_fanout $inst] == 1} {
        lappend chain [$inst getName]
      }
    }
    # Every other cell on the cell's nets must lie away from its own side,
    # the buffers taken out aside. In the first round of C29's ECO the nor2
    # _61955_ moved north beside _61956_ while its other input came from the
    # south and its output drove a south buffer of two loads on the way to
    # _61956_: the net then crossed the die three times and sign-off read
    # -1.75 ns at inc_addr[11], where the estimate, blind to the way round
    # the matcher, read -0.21 ns.
    set stays 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || [lsearch -exact $chain [$inst getName]] >= 0} continue
        if {[eco_detour_side $inst $eco_detour_box] eq $side} {
          set stays 1
        }
      }
    }
    if {$stays} {
      puts "Kept [$cell getName] $side of the matcher: a cell on its nets lies there too"
      continue
    }
    lassign [$after getLocation] x y
    $cell setLocation $x $y
    lappend ::eco_moved [$cell getName]
    lappend eco_detour_removed {*}$chain
    puts "Moved [$cell getName] beside [$after getName] (its path from [$before getName], both $other of the matcher); [llength $chain] buffers between them taken out"
  }
}
set eco_detour_removed [lsort -unique $eco_detour_removed]
if {[llength $eco_detour_removed] > 0} {
  remove_buffers {*}[lmap name $eco_detour_removed {get_cells [string map {\\ {}} $name]}]
}
puts "Cells moved across the matcher: [llength $::eco_moved], buffers taken out: [llength $eco_detour_removed]"
if {[llength $::eco_moved] > 0} {
  puts "Nets estimated again: [eco_estimate_changed $block]"
  report_worst_slack -max
}

set eco_detour_nets 0
set eco_detour_buffers 0
set eco_detour_multi 0
set eco_detour_index 0
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set a [eco_detour_center $driver]
  set crossing 0
  foreach load $loads {
    if {[eco_detour_crosses $a [eco_detour_center $load] $eco_detour_box]} {
      set crossing 1
    }
  }
  if {!$crossing} continue
  if {[llength $loads] > 1} {
    incr eco_detour_multi
    continue
  }
  lappend candidates [list $net $driver [lindex $loads 0]]
}

foreach candidate $candidates {
  lassign $candidate net driver load
  set way [eco_detour_way [eco_detour_center $driver] [eco_detour_center $load] $eco_detour_box $eco_detour_offset]
  if {$way eq "" || [eco_detour_length $way] < $eco_detour_least} continue
  foreach place [eco_detour_places $way $eco_detour_spacing] {
    set name [[$driver getNet] getName]
    insert_buffer -buffer_cell $eco_detour_cell -net [get_nets [string map {\\ {}} $name]] \
      -location [list [format %.2f [lindex $place 0]] [format %.2f [lindex $place 1]]] \
      -buffer_name detour_$eco_detour_index -net_name detour_${eco_detour_index}_net
    incr eco_detour_index
    incr eco_detour_buffers
  }
  incr eco_detour_nets
}
puts "Detour repeaters: $eco_detour_buffers on $eco_detour_nets nets round the matcher; $eco_detour_multi crossing nets with more than one load left to the repair"
