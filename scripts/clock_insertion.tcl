# Clock arrival at every register and SRAM clock pin, one mode at one corner
source [file join [file dirname [info script]] timing_session.tcl]

set out [require TIMING_OUT]
file mkdir $out

# Sinks: flop and latch clock pins, and both SRAM ports. A clock gate is a
# node of the tree, not a sink, so its latch is left out.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_*lgcp_* $cell]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach pin [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Late arrival of the rising edge of each clock at a pin, less the edge
# itself, so that a divided clock counts from the clk pad too
proc rise_latencies {pin} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock } [$path tag] -> clock]} {
        continue
      }
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set table [open $out/sinks.tsv w]
puts $table "pin\tcell\tclock\tlatency_ns"
dict for {name pin} $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set latencies [rise_latencies $pin]
  if {![dict size $latencies]} {
    puts $table "$name\t$cell\t-\t-"
  }
  dict for {clock latency} $latencies {
    puts $table "$name\t$cell\t$clock\t[format %.4f [expr {$latency * 1e9}]]"
  }
}
close $table

# Clocks and the clock each generated one is derived from. The timer keeps
# a generated clock's source pin to itself, so it is read back from the
# constraints as the timer holds them.
write_sdc -no_timestamp $out/effective.sdc
set derived [dict create]
set constraints [open $out/effective.sdc]
foreach line [split [read $constraints] \n] {
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_(?:ports|pins) \{([^\}]+)\}\]} $line -> name pin]} {
    dict set derived $name $pin
  }
}
close $constraints

set clocks [open $out/clocks.tsv w]
puts $clocks "clock\tsource\tmaster"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set master -
  if {[$clock is_generated]} {
    if {![dict exists $derived $name]} {
      error "no source pin found for the generated clock $name"
    }
    foreach other [all_clocks] {
      foreach pin [$other sources] {
        if {[get_full_name $pin] eq [dict get $derived $name]} {
          set master [get_name $other]
        }
      }
    }
  }
  set source [get_full_name [lindex [$clock sources] 0]]
  puts $clocks "$name\t$source\t$master"
}
close $clocks

# The board driver's delay, up to the pad cell's input, is not on the chip.
# It is taken at the port's loads and left out of every sink's figure.
set root [require TIMING_CLOCK_ROOT]
set pad [open $out/root.tsv w]
puts $pad "clock\tpin\tlatency_ns"
set earliest ""
foreach pin [get_pins -quiet -of_objects [get_nets $root] -filter "direction == input"] {
  set latencies [rise_latencies $pin]
  if {[dict exists $latencies $root] && ($earliest eq "" || [dict get $latencies $root] < $earliest)} {
    set earliest [dict get $latencies $root]
    set first [get_full_name $pin]
  }
}
if {$earliest ne ""} {
  puts $pad "$root\t$first\t[format %.4f [expr {$earliest * 1e9}]]"
}
close $pad

# Matcher's clock pin, as the first cell inside the block sees it, so that
# the judge can take the block's own insertion from flat timing
set block_path ""
if {[info exists ::env(TIMING_BLOCK_PATH)]} {
  set block_path $::env(TIMING_BLOCK_PATH)
}
set block_table [open $out/block.tsv w]
puts $block_table "block\tpin\tlatency_ns"
if {$block_path ne ""} {
  set block_net [get_nets -quiet $block_path/clk]
  if {![llength $block_net]} {
    error "no clock net $block_path/clk"
  }
  set earliest ""
  foreach pin [get_pins -quiet -of_objects $block_net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set latencies [rise_latencies $pin]
    if {[dict exists $latencies $root] && ($earliest eq "" || [dict get $latencies $root] < $earliest)} {
      set earliest [dict get $latencies $root]
      set first [get_full_name $pin]
    }
  }
  if {$earliest eq ""} {
    error "no clock arrival inside $block_path"
  }
  puts $block_table "$block_path\t$first\t[format %.4f [expr {$earliest * 1e9}]]"
}
close $block_table

# Forwarded clock pins, for the record
set ports [open $out/ports.tsv w]
puts $ports "port\tclock\tlatency_ns"
foreach name [split [require TIMING_FORWARDED] " "] {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    continue
  }
  dict for {clock latency} [rise_latencies [sta::get_port_pin_error port $port]] {
    puts $ports "$name\t$clock\t[format %.4f [expr {$latency * 1e9}]]"
  }
}
close $ports

set facts [open $out/session.tsv w]
puts $facts "sinks\t[dict size $sinks]"
puts $facts "seconds\t[expr {[clock seconds] - $session_start}]"
puts $facts "complete\t1"
close $facts
