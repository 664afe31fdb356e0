# Worst paths into the voter's phase registers, on a synthesis of the voter alone
read_liberty $::env(KATUN_LIB)
read_verilog $::env(KATUN_NETLIST)
link_design voter

create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty 0.22 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.005 [all_outputs]

# Pins of the flops whose Q drives the named nets
proc register_pins {pattern pin_name} {
  set pins {}
  foreach net [get_nets -quiet $pattern] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output" && [get_property $pin lib_pin_name] eq "Q"} {
        set instance [get_full_name [get_cells -of_objects $pin]]
        lappend pins [get_pins $instance/$pin_name]
      }
    }
  }
  return $pins
}

# Cells on a path, buffers and inverters counted apart
proc path_cells {path_end} {
  set logic 0
  set repeaters 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      incr repeaters
    } elseif {![regexp {^sg13g2_df} $cell]} {
      incr logic
    }
  }
  return [list $logic $repeaters]
}

puts [format "%-20s %9s %7s %10s" register "arrival" "logic" "repeaters"]
foreach name {source_pending source_input local_pending undo_pending decrement_pending phase_undo phase_local phase_decrement marked_wait mark mark_any undo_now_any} {
  set ends [register_pins [list $name "${name}\[*\]"] D]
  if {[llength $ends] == 0} {
    puts [format "%-20s %9s" $name "none"]
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $ends] 0]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  lassign [path_cells $path_end] logic repeaters
  puts [format "%-20s %9.3f %7d %10d" $name $arrival $logic $repeaters]
}

set loop [find_timing_paths -path_delay max -from [register_pins {source_pending[*]} CLK] -to [register_pins {source_pending[*]} D]]
lassign [path_cells [lindex $loop 0]] logic repeaters
puts [format "%-20s %9.3f %7d %10d" "pending to pending" [get_property [lindex [get_property [lindex $loop 0] points] end] arrival] $logic $repeaters]

report_checks -path_delay max -to [register_pins {source_pending[*]} D] -fields {fanout net} -digits 3
