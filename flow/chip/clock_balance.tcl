# Tap delays: every region's latest sink brought to the latest region's

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Tree buffers over the fanout limit get a level below them, as in the
# matcher. On C20 the root buffers of the peer A receive tree and of the south
# tap drove 32 and 16 loads, and peer A's flops spread over 0.4 ns.
source flow/match/clock_fanout.tcl

# Clock gate roots back beside their gates. The tree builder moves the driver
# of every net that it builds to that tree's root point, which put the
# gnt_div gate's buffer 272 um from the gate (C19), on a wire that the gate's
# own small output drove (0.49 ns and 0.53 ns of slew).
foreach inst [$block getInsts] {
  if {![regexp {^clk_gate_(\w+)_root$} [$inst getName] -> name]} continue
  set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  lassign [$gate getLocation] x y
  $inst setLocation [expr {$x + 10 * [$block getDefUnits]}] $y
  puts "Clock gate root of $name back beside [$gate getName]"
}
estimate_parasitics -placement

# Latest arrival of the rising edge at a clock pin, over the loaded corners.
# Each pin here sees one clock, and every clock rises at time zero.
proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# A cell with one signal input and one output passes the clock on
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins below a net, through the tree's buffers. The tree builder's
# dummy loads are buffers with no output net.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      if {[output_net $inst] ne "NULL"} {
        lappend sinks {*}[tree_sinks [output_net $inst]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock tree insertion of a hard block, from its slow timing view, unless
# the flow gives the figure that flat timing reads for it
proc block_insertion {master} {
  if {[info exists ::env(KATUN_MATCH_INSERTION_NS)] && $master eq "katun_match"} {
    return $::env(KATUN_MATCH_INSERTION_NS)
  }
  foreach file $::env(SLOW_LIB_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} {
      set start [string first "cell ($master)" $text]
    }
    if {$start < 0} continue
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} \
        [string range $text $start end] -> value]} {
      return $value
    }
  }
  return 0.0
}

# Arrival of one clock pin as the tree must see it. A hard block adds its
# own tree. A clock gate or mux stands for the domain behind it: a divided
# clock is read at its registers, a receive clock as it arrives in test mode,
# where the mux passes clk.
proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set arrival [rise_arrival [sta_pin $iterm]]
  if {$arrival ne "" && [$master isBlock]} {
    return [expr {$arrival + [block_insertion [$master getName]]}]
  }
  if {$arrival eq "" || ([$master isSequential] && ![clock_gate $inst])} {
    return $arrival
  }
  set out [output_net $inst]
  set source [get_full_name [sta_pin [$out getFirstOutput]]]
  set generated 0
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      if {[get_full_name $pin] eq $source} {
        set generated 1
      }
    }
  }
  set at_input ""
  foreach other [$inst getITerms] {
    if {[$other getIoType] eq "INPUT" && $other ne $iterm && [$other getNet] ne "NULL" && ![clock_gate $inst]} {
      set value [rise_arrival [sta_pin $other]]
      if {$value ne ""} {
        set at_input $value
      }
    }
  }
  set domain ""
  foreach sink [tree_sinks $out] {
    set value [rise_arrival [sta_pin $sink]]
    if {$value eq ""} continue
    if {!$generated} {
      set value [expr {$arrival + $value - $at_input}]
    }
    if {$domain eq "" || $value > $domain} {
      set domain $value
    }
  }
  return $domain
}

proc latest {iterms} {
  set latest ""
  foreach iterm $iterms {
    set arrival [sink_arrival $iterm]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc clock_mux {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[clock_gate $inst]} {
    return 1
  }
  return [expr {![$master isSequential] && ![$master isBlock] && ![repeater $inst]}]
}

# Branches to balance: a tap with one load or with a clock mux below it is
# one branch at its input, any other tap has one branch a load, so that the
# tree builder's separate SRAM and register trees are levelled too
proc branches {block} {
  set found {}
  foreach net [$block getNets] {
    if {![regexp {^clk_tap_(\w+)_net$} [$net getName] -> region]} continue
    set tap [[$net getFirstOutput] getInst]
    set sinks [tree_sinks $net]
    set muxed 0
    foreach iterm $sinks {
      if {[clock_mux $iterm]} {
        set muxed 1
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {$muxed || [llength $loads] == 1} {
      lappend found [list $region [$tap findITerm A] $sinks $muxed]
      continue
    }
    foreach load $loads {
      if {[repeater [$load getInst]]} {
        if {[output_net [$load getInst]] eq "NULL"} continue
        lappend found [list $region $load [tree_sinks [output_net [$load getInst]]] 0]
      } else {
        lappend found [list $region $load [list $load] 0]
      }
    }
  }
  return $found
}

# Delay elements, longest first, with their delay at the slow corner when
# they drive one tree buffer
set elements {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.13}
set tolerance 0.03
set added 0

# Time origin: the rising edge at the die's clk pin, the pad cell's outside
# pin. The board driver's delay up to it is taken off every figure printed.
set origin ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set origin [rise_arrival [sta_pin $iterm]]
  }
}
if {$origin eq ""} {
  error "no arrival at the clk pad's pin"
}

# The target is the latest branch before any delay is added, whatever it
# clocks. A branch behind a clock gate or a receive mux can only be delayed,
# so it must be able to set the target too, or shift mode misses the skew
# limit where a receive tree ends late.
set target ""
for {set round 1} {$round <= 12} {incr round} {
  sta::worst_slack_cmd max
  set measured {}
  foreach branch [branches $block] {
    lassign $branch region load sinks muxed
    set arrival [latest $sinks]
    if {$arrival eq ""} continue
    lappend measured [list $region $load $arrival $muxed]
    if {$round == 1 && ($target eq "" || $arrival > $target)} {
      set target $arrival
    }
  }

  set inserted 0
  foreach entry $measured {
    lassign $entry region load arrival muxed
    if {$round == 1} {
      puts [format "Branch %-8s %-40s %.3f ns" $region [string map {\\ {}} [[$load getInst] getName]] [expr {$arrival - $origin}]]
    }
    set deficit [expr {$target - $arrival}]
    foreach {master delay} $elements {
      if {$delay <= $deficit + $tolerance} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_delay_$added]
        $cell setLocation {*}[[$load getInst] getLocation]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block clk_delay_${added}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect [$load getNet]
        $load disconnect
        $load connect $net
        [$cell findITerm X] connect $net
        incr added
        incr inserted
        break
      }
    }
  }
  puts [format "Balance round %d: target %.3f ns from the clk pin, %d delay cells added" $round [expr {$target - $origin}] $inserted]
  if {!$inserted} break
  global_connect
  estimate_parasitics -placement
}

sta::worst_slack_cmd max
foreach branch [branches $block] {
  lassign $branch region load sinks muxed
  set arrival [latest $sinks]
  if {$arrival eq ""} continue
  puts [format "Branch %-8s %-40s %.3f ns" $region [string map {\\ {}} [[$load getInst] getName]] [expr {$arrival - $origin}]]
}
puts [format "Clock balance: %d delay cells, the clk pin at %.3f ns behind the board driver" $added $origin]

# Tree buffers and delay cells below a fenced tap join its fence, since the
# tree builder leaves them in no group
proc join_group {net group} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![repeater [$iterm getInst]]} continue
    if {[[$iterm getInst] getGroup] eq "NULL"} {
      $group addInst [$iterm getInst]
    }
    if {[output_net [$iterm getInst]] ne "NULL"} {
      join_group [output_net [$iterm getInst]] $group
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^clk_tap_\w+_net$} [$net getName]]} continue
  set group [[[$net getFirstOutput] getInst] getGroup]
  if {$group ne "NULL"} {
    join_group $net $group
    puts "Tree below [[[$net getFirstOutput] getInst] getName] kept in [$group getName]"
  }
}

detailed_placement
estimate_parasitics -placement
