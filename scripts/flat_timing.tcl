# Flat setup and hold of one mode at one corner
source [file join [file dirname [info script]] timing_session.tcl]

set out [require TIMING_OUT]
file mkdir $out
set facts [open $out/flat.tsv w]

# Parasitics on every loaded net
# A net between a port, its bond pad and its pad cell carries no routing,
# so it is left out.
proc on_pad {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match sg13g2_IOPad* $cell] || [string match bondpad_* $cell]}]
}

set missing {}
foreach line [split [lindex [unannotated_nets] 1] \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      lappend missing $name
      continue
    }
  } else {
    # The clock tree's dummy loads drive no net, so they have no wire
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] < 2} {
    continue
  }
  set inner 0
  foreach pin $pins {
    if {![on_pad $pin]} {
      incr inner
    }
  }
  if {[llength $ports] && !$inner} {
    continue
  }
  lappend missing $name
}
puts $facts "unannotated\t[llength $missing]"
puts $facts "spef_unmatched\t$::spef_unmatched"
set listing [open $out/unannotated.txt w]
puts $listing [join $missing \n]
close $listing

# Slack per check
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    dict set failing [get_full_name [$end pin]] 1
  }
  puts $facts "${check}_wns_ns\t[format %.4f [expr {$worst * 1e9}]]"
  puts $facts "${check}_tns_ns\t[format %.4f [expr {$total * 1e9}]]"
  puts $facts "${check}_failing\t[dict size $failing]"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$check.rpt
}

# Registers on each level, so that a matcher left out shows
set registers [all_registers -clock_pins]
puts $facts "registers\t[llength $registers]"
if {[info exists ::env(TIMING_BLOCK_PATH)] && $::env(TIMING_BLOCK_PATH) ne ""} {
  set block_registers 0
  foreach pin $registers {
    if {[string match "$::env(TIMING_BLOCK_PATH)/*" [get_full_name $pin]]} {
      incr block_registers
    }
  }
  puts $facts "block_registers\t$block_registers"
}
puts $facts "seconds\t[expr {[clock seconds] - $session_start}]"
puts $facts "complete\t1"
close $facts
