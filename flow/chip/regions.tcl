# Placement regions for the banks and the east logic

# Each bank's logic goes in front of its SRAM's pin edge, up to the next macro
# in that direction. The outer SRAMs face the bank channel and the inner ones
# face the band beside the matcher, so no bank net has to find its way round
# a strip. The voter, the peer receivers and both transmitters go east of the
# matcher, where its schedule and vote pins are. The SPI registers go there
# too: their event counters count the voter's mismatches, and left free 90 of
# their 393 flops ended in the gaps between the SRAMs, where the counters'
# paths from the voter missed setup by 2.6 ns after the tree (run C14). Members are the registers by
# their RTL names and the gates whose fanout, or else whose fanin, lies in one
# region alone. The regions only steer global placement: they are removed
# after it (flow/chip/post_global_place.tcl), because the legalizer keeps
# every cell outside a group out of a region, clock and repair buffers too.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set match NULL
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "katun_match"} {
    set match $inst
  } elseif {$master eq $sram_master} {
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
    dict set srams $bank $inst
  }
}
if {$match eq "NULL" || [dict size $srams] != 8} {
  error "regions.tcl: expected the matcher and 8 SRAMs"
}
set match_box [$match getBBox]

# Span of a bank's region, in front of its SRAM's pins
set channel_limit [expr {150 * $dbu}]
set side_margin [expr {20 * $dbu}]
set region_boxes {}
dict for {bank sram} $srams {
  set box [$sram getBBox]
  set facing_down [expr {[$sram getOrient] eq "R0"}]

  # Up to the next macro in front of the pins
  if {$facing_down} {
    set y1 [$box yMin]
    set y0 [expr {$y1 - $channel_limit}]
  } else {
    set y0 [$box yMax]
    set y1 [expr {$y0 + $channel_limit}]
  }
  foreach other [concat [dict values $srams] [list $match]] {
    if {$other eq $sram} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {$facing_down && [$other_box yMax] <= $y1 && [$other_box yMax] > $y0} {
      set y0 [$other_box yMax]
    }
    if {!$facing_down && [$other_box yMin] >= $y0 && [$other_box yMin] < $y1} {
      set y1 [$other_box yMin]
    }
  }

  # Sideways to the core edge, or to the SRAM's own edge where the strip's
  # other SRAM lies beyond. The gap between the two is left to the nets that
  # pass between channel and band, and to the buffers that serve them.
  set x0 [expr {[$box xMin] - $side_margin}]
  set x1 [expr {[$box xMax] + $side_margin}]
  foreach other [dict values $srams] {
    if {$other eq $sram} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {[$other_box xMin] >= [$box xMax]} {
      set x1 [$box xMax]
    } elseif {[$other_box xMax] <= [$box xMin]} {
      set x0 [$box xMin]
    }
  }
  if {$x0 - [$core xMin] < 2 * $side_margin} {
    set x0 [$core xMin]
  }
  dict set region_boxes "bank$bank" [list $x0 $y0 $x1 $y1]
}

# East logic in the whole column east of the SRAM strips and the matcher,
# from the core's south edge up to the keep-out. Held to the center band
# alone (55% of its rows), it left the column's north-south nets no room and
# global routing overflowed at 1,532 places (run C13).
set east_x0 [$match_box xMax]
dict for {name box} $region_boxes {
  set east_x0 [expr {max($east_x0, [lindex $box 2])}]
}
set east_y1 [$core yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] > $east_x0 && [$box yMin] > [$core yMin]} {
    set east_y1 [expr {min($east_y1, [$box yMin])}]
  }
}
dict set region_boxes east [list $east_x0 [$core yMin] [$core xMax] $east_y1]

# Registers by their RTL names
source flow/chip/bank_of.tcl
proc region_of_name {name} {
  set bank [bank_of_name $name]
  if {$bank ne ""} {
    return "bank$bank"
  }
  if {[regexp {^u_core\\?/(u_voter|u_xchg_rx_a|u_xchg_rx_b|u_xchg_tx|u_cfg_tx|u_spi_regs)\\?/} $name]} {
    return east
  }
  return ""
}

set member {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst isFixed]} continue
  if {[$master getType] ne "CORE"} continue
  set region [region_of_name [$inst getName]]
  if {$region ne ""} {
    dict set member $inst $region
  } elseif {![$master isSequential]} {
    lappend free $inst
  }
}
dict for {bank sram} $srams {
  dict set member $sram "bank$bank"
}

# Instances on the far side of a gate's outputs (fanout) or inputs (fanin)
proc region_neighbours {inst outputs} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$outputs ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    if {[$net getITermCount] > 40 || [$net getBTermCount] > 0} {
      return ""
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$outputs ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Gates join a region when their whole fanout is in it, then by fanin
foreach outputs {1 0} {
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $free {
      set regions {}
      set known 1
      foreach other [region_neighbours $inst $outputs] {
        if {![dict exists $member $other]} {
          set known 0
          break
        }
        dict set regions [dict get $member $other] 1
      }
      if {$known && [dict size $regions] == 1} {
        dict set member $inst [lindex [dict keys $regions] 0]
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set free $left
  }
}

# Regions and their groups
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block "region_$name"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region "group_$name"
}
set counts {}
dict for {inst name} $member {
  if {[[$inst getMaster] isBlock]} continue
  [$block findGroup "group_$name"] addInst $inst
  dict incr counts $name
}
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [[$block findGroup "group_$name"] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "region %-6s %7.1f %7.1f %7.1f %7.1f um, %5d cells, %5.1f%% of its area" $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [dict get $counts $name] [expr {100 * $area / $box_area}]]
}
