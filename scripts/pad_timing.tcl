# Setup and hold slack at every signal pin, and the forwarded clocks' edges, for the pad list
source [file join [file dirname [info script]] timing_session.tcl]

set out [require PAD_TIMING_OUT]
set facts [open $out w]
puts $facts "corner\t[require PAD_TIMING_CORNER]"

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Worst slack of one side through a pin, against one clock
proc worst {side way port clock} {
  foreach end [find_timing_paths $way $port -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_unconstrained]} {
      return [ns [$end slack]]
    }
  }
  return ""
}

# Data pins, a row for each clock that times them. A scan input also reaches
# flops of other clocks through bounded paths, so the pad list picks the row
# of the clock that its budget names.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [sta::port_direction $port]
  set way [expr {$direction eq "input" ? "-from" : "-through"}]
  foreach clock [all_clocks] {
    set setup [worst max $way $port $clock]
    set hold [worst min $way $port $clock]
    if {$setup ne "" || $hold ne ""} {
      puts $facts "port\t$name\t$direction\t[get_name $clock]\t$setup\t$hold"
    }
  }
}

# Forwarded clock pins: both edges at the pin, late and early. The pins are
# where their generated clocks start, so no timed path ends there, and the
# arrivals are read from the clock network's own paths.
sta::worst_slack_cmd max
foreach name [split [require PAD_TIMING_FORWARDED]] {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set edges {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set arrival {}
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} {
          set arrival [ns [$path arrival]]
        }
      }
      $paths finish
      if {$arrival eq ""} {
        error "no propagated $edge edge of $side delay reaches $name"
      }
      lappend edges $arrival
    }
  }
  puts $facts "forwarded\t$name\t[join $edges \t]"
}

# A generated clock has its period once the timing is updated
foreach clock [all_clocks] {
  puts $facts "clock\t[get_name $clock]\t[ns [$clock period]]"
}

puts $facts "complete\t1"
close $facts
