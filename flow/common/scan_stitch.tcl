# Scan chains by location and clock domain, after global placement

# Input pins on a net, looking through buffers that placement put on it
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_center {rect} {
  list [expr {([$rect xMin] + [$rect xMax]) / 2.0}] [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
}

# Clock net of a flop, traced back through clock gates and buffers
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_buf_\d+$} [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Member lists of {x y members} units in an even number of strips, entered
# and left on the side nearest to (x, y)
proc scan_serpentine {units x y strip_height} {
  if {[llength $units] == 0} {
    return {}
  }
  set units [lsort -integer -index 1 $units]
  set low [lindex $units 0 1]
  set high [lindex $units end 1]
  set strips [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $strip_height))))}]
  set per_strip [expr {double([llength $units]) / $strips}]
  set rows {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {int(round($strip * $per_strip))}]
    set last [expr {int(round(($strip + 1) * $per_strip)) - 1}]
    lappend rows [lrange $units $first $last]
  }
  if {$y > ($low + $high) / 2.0} {
    set rows [lreverse $rows]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set eastward [expr {$x <= ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set path {}
  foreach row $rows {
    set row [lsort -integer -index 0 $row]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach unit $row {
      lappend path [lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $path
}

set chains 6
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_height [expr {40 * $dbu}]
set level [$block getName]
if {$level ni {katun_match katun_chip}} {
  error "scan_stitch: no chain plan for the top $level"
}

# Chain ends: the ports at the matcher. At the chip the pa_data pads drive the
# matcher's scan inputs as in the RTL, and the top's flops follow the matcher's
# scan outputs up to the gnt_data test muxes.
set match_inst NULL
if {$level eq "katun_chip"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "katun_match"} {
      set match_inst $inst
    }
  }
  if {$match_inst eq "NULL"} {
    error "scan_stitch: no katun_match instance"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$level eq "katun_match"} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    foreach port [list $in_port $out_port] {
      set pin [lindex [$port getBPins] 0]
      if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
        error "scan_stitch: port [$port getName] is not placed"
      }
    }
    set start_net [$in_port getNet]
    if {$start_net eq "NULL"} {
      set start_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $start_net
    }
    set start_xy [scan_center [[lindex [$in_port getBPins] 0] getBBox]]
    set end_xy [scan_center [[lindex [$out_port getBPins] 0] getBBox]]
    set chain_end($chain) [list $out_port]
  } else {
    set match_pin [$match_inst findITerm "scan_out\[$chain\]"]
    if {$match_pin eq "NULL"} {
      error "scan_stitch: katun_match has no pin scan_out\[$chain\]"
    }
    set start_net [$match_pin getNet]
    if {$start_net eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] of the matcher is not connected"
    }
    set ends {}
    foreach iterm [$start_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ends $iterm
      }
    }
    if {[llength $ends] == 0 || [llength [$start_net getBTerms]] > 0} {
      error "scan_stitch: [$start_net getName] has [llength $ends] loads and [llength [$start_net getBTerms]] ports"
    }
    set start_xy [scan_center [$match_pin getBBox]]
    set end_xy [scan_center [[lindex $ends 0] getBBox]]
    set chain_end($chain) $ends
  }
  set chain_start($chain) $start_net
  set start_x($chain) [lindex $start_xy 0]
  set start_y($chain) [lindex $start_xy 1]
  set end_x($chain) [lindex $end_xy 0]
  set end_y($chain) [lindex $end_xy 1]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    foreach pin {CLK D SCD SCE Q} {
      if {[$inst findITerm $pin] eq "NULL"} {
        error "scan_stitch: [$inst getName] has no pin $pin"
      }
    }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      error "scan_stitch: [$inst getName] has no scan enable"
    }
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    error "scan_stitch: [$inst getName] ($master) is no scan flop"
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops"
}

# A synchronizer's first stage shifts straight into its own second stage, so
# that no chain ends on a first stage.
array set follower {}
array set led {}
foreach inst $flops {
  if {![string match *stage1* [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  set second {}
  if {$q_net ne "NULL"} {
    foreach iterm [scan_loads $q_net] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend second [$iterm getInst]
      }
    }
  }
  if {[llength $second] != 1} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds [llength $second] flops"
  }
  set follower($inst) [lindex $second 0]
  set led([lindex $second 0]) $inst
}

# Units of one flop or one synchronizer, by clock domain
array set domain_units {}
foreach inst $flops {
  if {[info exists led($inst)]} continue
  set members [list $inst]
  set place $inst
  if {[info exists follower($inst)]} {
    lappend members $follower($inst)
    set place $follower($inst)
  }
  lassign [$place getLocation] x y
  lappend domain_units([scan_domain $inst]) [list $x $y $members]
}
set domains {}
foreach domain [array names domain_units] {
  lappend domains [list $domain [llength $domain_units($domain)]]
}
set domains [lsort -integer -decreasing -index 1 [lsort -index 0 $domains]]
set main_domain [lindex $domains 0 0]

# Chains by the height of their ends, lowest first, with equal lengths
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend order [list $chain [expr {($start_y($chain) + $end_y($chain)) / 2.0}]]
}
set order [lsort -real -index 1 $order]
set total [llength $flops]
for {set rank 0} {$rank < $chains} {incr rank} {
  set room($rank) [expr {round(($rank + 1) * $total / double($chains)) - round($rank * $total / double($chains))}]
  set tail($rank) {}
}

# The other domains' flops sit on short trees beside their pads. They close
# the chains of the lowest ranks, each domain in one piece where it fits. A
# chain then changes clock only a few times, and each change is one path that
# may need a hold fix in shift, where every tree carries clk.
set rank 0
foreach entry [lrange $domains 1 end] {
  set units $domain_units([lindex $entry 0])
  lassign [lindex $units 0] x y
  foreach members [scan_serpentine $units $x $y $strip_height] {
    while {$room($rank) <= 0} {
      incr rank
    }
    lappend tail($rank) {*}$members
    incr room($rank) -[llength $members]
  }
}

# The main domain in bands by height, each band a serpentine from its
# chain's scan input
set units [lsort -integer -index 1 $domain_units($main_domain)]
set rank 0
set band($rank) {}
foreach unit $units {
  while {$rank < $chains - 1 && $room($rank) <= 0} {
    incr rank
    set band($rank) {}
  }
  lappend band($rank) $unit
  incr room($rank) -[llength [lindex $unit 2]]
}
for {incr rank} {$rank < $chains} {incr rank} {
  set band($rank) {}
}

# Stitch
set stitched 0
set old_nets {}
set crossings 0
for {set rank 0} {$rank < $chains} {incr rank} {
  set chain [lindex $order $rank 0]
  set path [concat {*}[scan_serpentine $band($rank) $start_x($chain) $start_y($chain) $strip_height] $tail($rank)]
  if {[llength $path] == 0} {
    error "scan_stitch: chain $chain is empty"
  }

  set net $chain_start($chain)
  set previous ""
  foreach inst $path {
    set shift [$inst findITerm SCD]
    set old [$shift getNet]
    if {$old ne "NULL"} {
      $shift disconnect
      lappend old_nets [$old getName]
    }
    $shift connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
    set domain [scan_domain $inst]
    if {$previous ne "" && $domain ne $previous} {
      incr crossings
    }
    set previous $domain
  }

  foreach end $chain_end($chain) {
    set old [$end getNet]
    if {$old ne "NULL"} {
      $end disconnect
      if {$level eq "katun_match"} {
        lappend old_nets [$old getName]
      }
    }
    $end connect $net
  }
  set last($chain) [lindex $path end]
  set length($chain) [llength $path]
  incr stitched [llength $path]
}

# Buffers and tie cells that drove only the old shift inputs or scan outputs
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf_\d+|tielo)$} [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend old_nets [[$input getNet] getName]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# Every scan flop on exactly one chain
if {$stitched != [llength $flops]} {
  error "scan_stitch: $stitched of [llength $flops] scan flops stitched"
}
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    error "scan_stitch: [$inst getName] still shifts its own output"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[info exists follower($last($chain))]} {
    error "scan_stitch: chain $chain ends on the first synchronizer stage [$last($chain) getName]"
  }
  puts "Scan chain $chain: $length($chain) flops from [$chain_start($chain) getName]"
}

# The matcher's scan inputs stay on the pads' nets, which no scan flop drives
if {$level eq "katun_chip"} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$match_inst findITerm "scan_in\[$chain\]"] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      error "scan_stitch: scan_in\[$chain\] of the matcher is not on its pad's net"
    }
  }
}
puts "Scan flops stitched: $stitched on $chains chains, [llength $domains] clock domains,\
  $crossings domain changes, [array size follower] synchronizers kept in order, $removed cells removed"

source [file join [file dirname [info script]] supplies.tcl]
