# Tree branches levelled again on the routed chip, sourced by eco.tcl's clock
# step with sign-off's slow extraction read and shift mode's constraints
# loaded, where every register, the receive domains' included, is on clk.
#
# The tree was levelled after it was built, on the fitted wire estimate
# (flow/chip/clock_balance.tcl, target 2.850 ns from the clk pin on C27).
# Routed and extracted, the branches had drifted apart: the bank taps ended
# at 2.74 to 2.97 ns and the east taps at 2.64 to 2.66 ns, the matcher's
# registers at 2.33 to 2.75 ns and peer A's receive registers at 2.27 to
# 2.31 ns, a skew of 0.643 ns in func and 0.696 ns in shift at the slow
# corner (run C27s). Each branch is measured here as the balancer measures
# it, by its latest register, and every branch short of the latest one gets
# delay cells at its input until it is within the tolerance. The matcher
# counts its own tree by the figure that flat timing reads for it.
#
# Branches are those of the balancer: a tap with one load, or with a clock
# mux or gate below it, is one branch at its input; any other tap has one
# branch a load.

set eco_clock_elements {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.13}
set eco_clock_tolerance 0.03
set eco_clock_match_insertion $::env(KATUN_MATCH_INSERTION_NS)

# A cell that passes the clock on: buffers, inverters, delay cells, the
# receive muxes and the clock gates
proc eco_clock_passes {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} [[$inst getMaster] getName]]
}

proc eco_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register, latch and macro clock pins below an input pin
proc eco_clock_sinks {iterm} {
  set inst [$iterm getInst]
  if {![eco_clock_passes $inst]} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return [list $iterm]
    }
    return {}
  }
  set net [eco_clock_output $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend sinks {*}[eco_clock_sinks $load]
    }
  }
  return $sinks
}

# Latest arrival of the rising edge at a sink, with the matcher's own tree
proc eco_clock_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  if {[[$inst getMaster] getName] eq "katun_match"} {
    set arrival [expr {$arrival + $::eco_clock_match_insertion}]
  }
  return $arrival
}

proc eco_clock_latest {sinks} {
  set latest ""
  foreach iterm $sinks {
    set arrival [eco_clock_arrival $iterm]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc eco_clock_branches {block} {
  set found {}
  foreach net [$block getNets] {
    if {![regexp {^clk_tap_(\w+)_net$} [$net getName] -> region]} continue
    set tap [[$net getFirstOutput] getInst]
    set loads {}
    set muxed 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads $iterm
    }
    set input [$tap findITerm A]
    set all [eco_clock_sinks $input]
    foreach iterm $all {
      if {[eco_clock_passes [$iterm getInst]]} {
        set muxed 1
      }
    }
    foreach iterm $loads {
      if {[regexp {^sg13g2_(mux2|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set muxed 1
      }
    }
    if {$muxed || [llength $loads] == 1} {
      lappend found [list $region $input $all]
      continue
    }
    foreach load $loads {
      set sinks [eco_clock_sinks $load]
      if {[llength $sinks] > 0} {
        lappend found [list $region $load $sinks]
      }
    }
  }
  return $found
}

# Time origin: the rising edge at the clk pad's outside pin
set eco_clock_origin ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set eco_clock_origin [eco_clock_arrival $iterm]
  }
}
if {$eco_clock_origin eq ""} {
  error "eco_clock.tcl: no arrival at the clk pad's pin"
}

# A delay cell can read more at its place than the table gives (the
# receive muxes' dlygate4sd3_1 read 0.69 to 0.71 ns, the matcher's
# dlygate4sd1_1 0.35 ns, in the first trial on C27), so a branch that ends
# over the target by more than the tolerance has its last delay cell made
# one element shorter, or taken out if it is the shortest.
proc eco_clock_estimate {cell} {
  foreach name {A X} {
    set net [[$cell findITerm $name] getNet]
    est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
  }
}

# Every round of the ECO levels the branches again on its own extraction,
# since the routed delay cells and their wires read otherwise than their
# estimate: after E8's rounds the clock-gated branches ended 0.15 ns over
# the target and the matcher 0.06 ns under it, a skew of 0.634 ns at slow
# (run C27t). The delay cells that earlier rounds or passes put in front of
# a branch are found again each pass, so that they can be made shorter too,
# and the target is the latest branch that has none.
proc eco_clock_is_delay {inst} {
  return [string match clk_eco_delay_* [$inst getName]]
}

# The branch's delay cells in signal order: those in front of its load, the
# load itself if it is one, and those that follow it one to one
proc eco_clock_chain {load} {
  set chain {}
  set net [$load getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_clock_is_delay [$driver getInst]]} break
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set inst [$load getInst]
  while {[eco_clock_is_delay $inst]} {
    lappend chain $inst
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  return $chain
}

# A register whose leaf buffer is far away gets a slow clock edge. On C31 the
# south tap's leaf clknet_3_3__leaf_clk_tap_south_net reached u_core/q_hold[7]
# 784 um from its buffer, next to bank 7, and sign-off read a slew of 195 ps
# there at the typical corner, where 150 ps is the limit (run C31s). After
# three rounds that moved q_hold[7] alone, u_core/q_rdata[20], 649 um from its
# buffer, read 151.8 ps (run C31e). Such a register, with the antenna diodes
# beside it on the same net, moves to the nearest leaf buffer of registers
# alone that has room for them within the fanout limit of 8; the levelling
# below then measures it on its new branch.
set eco_clock_far_um 600
set eco_clock_near_um 20
proc eco_clock_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc eco_clock_leaf_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]
}
set eco_clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_leaf_clk_tap_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend eco_clock_leaves $net
}
set eco_clock_moved 0
foreach net $eco_clock_leaves {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    if {[eco_clock_distance $driver $inst] <= $eco_clock_far_um} continue
    set moving [list $iterm]
    foreach diode [$net getITerms] {
      if {[string match sg13g2_antenna* [[[$diode getInst] getMaster] getName]] && [eco_clock_distance [$diode getInst] $inst] <= $eco_clock_near_um} {
        lappend moving $diode
      }
    }
    set best ""
    foreach other $eco_clock_leaves {
      if {$other eq $net || [eco_clock_leaf_loads $other] + [llength $moving] > 8} continue
      set macro 0
      foreach load [$other getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {$macro} continue
      set distance [eco_clock_distance [[$other getFirstOutput] getInst] $inst]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other]
      }
    }
    if {$best eq "" || [lindex $best 0] > $eco_clock_far_um} {
      error "eco_clock.tcl: no leaf within $eco_clock_far_um um has a free load for [$inst getName]"
    }
    set target [lindex $best 1]
    foreach pin $moving {
      $pin disconnect
      $pin connect $target
    }
    puts [format "Clock ECO: %s moved from %s (%.0f um) to %s (%.0f um), with %d diodes" [string map {\\ {}} [$inst getName]] [$net getName] [eco_clock_distance $driver $inst] [$target getName] [lindex $best 0] [expr {[llength $moving] - 1}]]
    foreach changed [list $net $target] {
      est::estimate_parasitic_net [get_nets [string map {\\ {}} [$changed getName]]]
    }
    incr eco_clock_moved
  }
}
puts "Clock ECO: $eco_clock_moved far registers moved to a nearer leaf"

set eco_clock_added 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_eco_delay_(\d+)$} [$inst getName] -> number] && $number >= $eco_clock_added} {
    set eco_clock_added [expr {$number + 1}]
  }
}
set eco_clock_target ""
for {set round 1} {$round <= 12} {incr round} {
  sta::worst_slack_cmd max
  set measured {}
  set latest_all ""
  foreach branch [eco_clock_branches $block] {
    lassign $branch region load sinks
    set arrival [eco_clock_latest $sinks]
    if {$arrival eq ""} {
      error "eco_clock.tcl: no arrival below [[$load getInst] getName] ($region)"
    }
    set chain [eco_clock_chain $load]
    lappend measured [list $region $load $arrival $chain]
    if {$round == 1} {
      if {$latest_all eq "" || $arrival > $latest_all} {
        set latest_all $arrival
      }
      if {[llength $chain] == 0 && ($eco_clock_target eq "" || $arrival > $eco_clock_target)} {
        set eco_clock_target $arrival
      }
    }
  }
  if {$eco_clock_target eq ""} {
    set eco_clock_target $latest_all
  }
  set changed 0
  foreach entry $measured {
    lassign $entry region load arrival chain
    puts [format "Round %d branch %-8s %-40s %.3f ns, %d delay cells" $round $region [string map {\\ {}} [[$load getInst] getName]] [expr {$arrival - $eco_clock_origin}] [llength $chain]]
    set deficit [expr {$eco_clock_target - $arrival}]
    if {$deficit < -$eco_clock_tolerance && [llength $chain] > 0} {
      set cell [lindex $chain end]
      set index [lsearch -exact $eco_clock_elements [[$cell getMaster] getName]]
      if {$index >= 0 && $index + 2 < [llength $eco_clock_elements]} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $eco_clock_elements [expr {$index + 2}]]]
        eco_clock_estimate $cell
      } else {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $cell} continue
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        est::estimate_parasitic_net [get_nets [string map {\\ {}} [$input getName]]]
      }
      incr changed
      continue
    }
    foreach {master delay} $eco_clock_elements {
      if {$delay <= $deficit + $eco_clock_tolerance} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_eco_delay_$eco_clock_added]
        $cell setLocation {*}[[$load getInst] getLocation]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block clk_eco_delay_${eco_clock_added}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect [$load getNet]
        $load disconnect
        $load connect $net
        [$cell findITerm X] connect $net
        global_connect
        eco_clock_estimate $cell
        incr eco_clock_added
        incr changed
        break
      }
    }
  }
  puts [format "Clock ECO round %d: target %.3f ns from the clk pin, %d delay cells added or changed" $round [expr {$eco_clock_target - $eco_clock_origin}] $changed]
  if {!$changed} break
}
set left 0
foreach inst [$block getInsts] {
  if {[eco_clock_is_delay $inst]} {
    incr left
  }
}
puts [format "Clock ECO: %d delay cells in the tree, target %.3f ns from the clk pin" $left [expr {$eco_clock_target - $eco_clock_origin}]]
