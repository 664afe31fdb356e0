# Delay cells ahead of the forwarded-bus output pads

# The resizer leaves the net into an output pad alone, so delay cells go in
# beside the pad's driver, one at a time, until hold at the pin has its
# margin. Each is named after the session that adds it, which the hold-buffer
# count relies on.
proc pad_hold_delays {ports margin session reestimate} {
  set added 0
  foreach port $ports {
    set name [get_full_name $port]
    set pad [get_cells "u_pad_[regsub -all {[\[\]]} [string map {[ _} $name] {}]"]
    for {set round 0} {$round < 8} {incr round} {
      set path [find_timing_paths -path_delay min -to $port]
      if {[get_property $path slack] >= $margin} break
      set load [get_pins [get_full_name $pad]/c2p]
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $load]] \
        -load_pins $load -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name "hold_pad_${session}_$added" -net_name "hold_pad_net_${session}_$added"
      incr added
      if {$reestimate} {
        estimate_parasitics -placement
      }
    }
    puts "$name: hold slack [format %.3f [get_property [find_timing_paths -path_delay min -to $port] slack]]"
  }
  puts "Delay cells ahead of output pads: $added"
  return $added
}
