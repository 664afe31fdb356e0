# Last pins of the routed chip, each with a cell of its own beside it

set results $::env(RESULTS_DIR)
set corner slow
source flow/chip/corner_libs.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]
remove_fillers

# The layout's own list (ECO_PINS_LIST) sets pins, each a load pin with the
# cell put beside it and the cell's name, drivers, each a net with a buffer
# beside its driver that takes every load, and repeaters, each a net and one
# of its load pins with a buffer at the place given that takes that load.
# The resizer appends a number to each cell's name, and a cell put into a
# kept module carries the module's path in front of it. A pin or net that is
# already behind its cell keeps it, with the master listed, so the stage can
# run again on its own result.
set pins {}
set drivers {}
set repeaters {}
source $::env(ECO_PINS_LIST)

set added {}
foreach {name cell buffer} $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set present [get_cells -of_objects $driver]
  if {[string match *${buffer}* [get_full_name $present]]} {
    set inst [sta::sta_to_db_inst $present]
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lappend added [[sta::sta_to_db_inst $present] getName]
    }
    puts "$name: behind [get_full_name $present] already, now $cell"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMin] / 1000.0 - 5.0}]
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net
  set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  lappend added [[sta::sta_to_db_inst $inserted] getName]
  puts "$name: $cell [get_full_name $inserted] at $x $y"
}

foreach {name cell buffer} $drivers {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set present [concat [get_cells -of_objects $driver] [get_cells -of_objects $loads]]
  set done 0
  foreach inst $present {
    if {[string match *${buffer}* [get_full_name $inst]]} {
      set done 1
    }
  }
  if {$done} {
    puts "$name: behind its buffer already"
    continue
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set x [expr {[$box xMax] / 1000.0 + 2.0}]
  set y [expr {[$box yMin] / 1000.0}]
  insert_buffer -buffer_cell $cell -net $name -load_pins $loads -location [list $x $y] -buffer_name $buffer
  set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]]
  lappend added [[sta::sta_to_db_inst $inserted] getName]
  puts "$name: $cell [get_full_name $inserted] at $x $y"
}

# Repeaters on nets that cross the matcher's rows, each at the side of the
# matcher that the route takes and driving the loads across it
foreach {name load cell buffer x y} $repeaters {
  set pin [get_pins $load]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[string match *${buffer}* [get_full_name [get_cells -of_objects $driver]]]} {
    puts "$load: behind its repeater already"
    continue
  }
  insert_buffer -buffer_cell $cell -net $name -load_pins $pin -location [list $x $y] -buffer_name $buffer
  set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  lappend added [[sta::sta_to_db_inst $inserted] getName]
  puts "$load: $cell [get_full_name $inserted] at $x $y"
}

# Only the new buffers move into legal places
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Both nets of each buffer are routed again
set changed {}
foreach buffer $added {
  foreach iterm [[$block findInst $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend changed $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "Nets to reroute: [llength $changed]"
source flow/common/fastroute.tcl
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -congestion_iterations 30 -allow_congestion -verbose
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
write_db $results/6_eco_grt.odb
