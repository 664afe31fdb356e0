# Last SRAM input pins, each with a buffer beside it on the routed chip

set results $::env(RESULTS_DIR)
set corner slow
source flow/chip/corner_libs.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]
remove_fillers

# Sign-off read these two pins over their limits after the four-round ECO
# (run C31f), and the rounds left them as they were. At bank 0's A_DIN[7]
# hold missed by 0.0074 ns at fast, where the ECO's hold repair estimated the
# net again and read +0.05 ns. At bank 1's A_DIN[17] the slew at slow was
# 0.614 ns against the SRAM's 0.595 ns. A cell beside each pin gives the pin
# a short wire of its own. A buf_1 at bank 0's pin gained only 3.8 ps of the
# 7.4, since the shorter wire took back most of its delay (run C31g), so that
# pin gets the shortest delay cell. Its write data have 4.2 ns of setup to
# spare. The resizer appends a number to each cell's name. A pin that is
# already behind its cell keeps it, with the master listed here, so the stage
# can run again on its own result.
set pins {
  {u_core/g_bank[0].u_bank/u_sram/u_macro/A_DIN[7]} sg13g2_dlygate4sd1_1 hold_pin_0
  {u_core/g_bank[1].u_bank/u_sram/u_macro/A_DIN[17]} sg13g2_buf_4 slew_pin_0
}
set added {}
foreach {name cell buffer} $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set present [get_cells -of_objects $driver]
  if {[string match ${buffer}* [get_full_name $present]]} {
    set inst [sta::sta_to_db_inst $present]
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lappend added [get_full_name $present]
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
  lappend added [get_full_name $inserted]
  puts "$name: $cell [get_full_name $inserted] at $x $y"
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
