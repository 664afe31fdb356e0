# The flow's wire estimate against sign-off's extraction, on the chip at the
# slow corner in mission mode, one session for each (EVE_SOURCE):
#   extraction  the routed database (EVE_ODB) with sign-off's SPEF (EVE_SPEF);
#               picks the nets (the EVE_LONGEST longest routed signal nets,
#               and those of the worst setup path with 100 um of wire or
#               more) and writes them to EVE_NETS
#   estimate    the global-routed database (EVE_ODB) with the flow's own
#               estimate, as the repair at global route saw it, on the nets
#               of EVE_NETS
# Each session writes EVE_OUT: one line a net with its wire and total
# capacitance in pF, and lines for the worst setup slack and for the slack
# at the worst path's endpoint. scripts/estimate_vs_extraction.py joins them.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate_vs_extraction.tcl: variable $name is not set"
  }
  return $::env($name)
}

set source [require EVE_SOURCE]
if {$source ni {extraction estimate}} {
  error "estimate_vs_extraction.tcl: EVE_SOURCE is $source"
}
set corner slow
source flow/chip/corner_libs.tcl
read_db [require EVE_ODB]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [require EVE_SDC]
set_propagated_clock [all_clocks]

if {$source eq "extraction"} {
  sta::redirect_string_begin
  read_spef [require EVE_SPEF]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -all -line {^Warning \d+: .* not found\.$} $text] > 0} {
    error "estimate_vs_extraction.tcl: SPEF names missing from the database"
  }

  # The longest routed signal nets
  set lengths_file [file rootname [require EVE_NETS]].lengths.csv
  report_wire_length -net [get_nets *] -detailed_route -file $lengths_file
  set file [open $lengths_file r]
  gets $file
  set lengths {}
  set length_of [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^drt: (\S+) ([\d.]+) \d+\s*$} $line -> name length]} {
      error "estimate_vs_extraction.tcl: $lengths_file: unparsed line: $line"
    }
    # The file escapes the hierarchy divider as the database does; the
    # timer's names do not
    set sta_name [string map {\\ {}} $name]
    dict set length_of $sta_name $length
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend lengths [list $sta_name $length]
  }
  close $file
  set count [require EVE_LONGEST]
  set picked {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 [expr {$count - 1}]] {
    lappend picked [list [lindex $entry 0] long [lindex $entry 1]]
  }

  # Nets of the worst setup path
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "estimate_vs_extraction.tcl: no setup path"
  }
  set endpoint [get_full_name [$path pin]]
  foreach pin [[$path path] pins] {
    if {![$pin is_driver]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [get_full_name $net]
    if {![dict exists $length_of $name]} {
      error "estimate_vs_extraction.tcl: net $name of the worst path has no routed length"
    }
    # Short nets carry little wire to compare
    if {[dict get $length_of $name] < 100.0} continue
    lappend picked [list $name path [dict get $length_of $name]]
  }
  set file [open [require EVE_NETS] w]
  puts $file [list endpoint $endpoint]
  foreach entry $picked {
    puts $file $entry
  }
  close $file
} else {
  source flow/common/wire_rc.tcl
  estimate_parasitics -global_routing
}

# The list is read back in both sessions, so both report the same nets
set endpoint ""
set picked {}
set file [open [require EVE_NETS] r]
foreach line [split [string trim [read $file]] \n] {
  if {[lindex $line 0] eq "endpoint"} {
    set endpoint [lindex $line 1]
  } else {
    lappend picked $line
  }
}
close $file
if {$endpoint eq "" || [llength $picked] == 0} {
  error "estimate_vs_extraction.tcl: empty net list"
}

set out [open [require EVE_OUT] w]
foreach entry $picked {
  lassign $entry name kind length
  if {[get_nets -quiet $name] eq ""} {
    error "estimate_vs_extraction.tcl: net $name not found"
  }
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  # A capacitance is one figure, or rise and fall joined by a dash
  foreach {label var} {Wire wire Total total} {
    if {![regexp "\n $label capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?\n" $text -> low high]} {
      error "estimate_vs_extraction.tcl: report_net of $name unparsed:\n$text"
    }
    set $var [expr {$high eq "" ? $low : max($low, $high)}]
  }
  puts $out [join [list net $name $kind $wire $total $length] \t]
}
# The timer's own figure is in seconds
puts $out [join [list worst_slack [expr {[sta::worst_slack_cmd max] * 1e9}]] \t]
set endpoint_pin [get_pins -quiet $endpoint]
if {$endpoint_pin eq ""} {
  set endpoint_pin [get_ports -quiet $endpoint]
}
if {$endpoint_pin eq ""} {
  error "estimate_vs_extraction.tcl: endpoint $endpoint not found"
}
puts $out [join [list endpoint_slack $endpoint [get_property $endpoint_pin slack_max]] \t]
close $out
