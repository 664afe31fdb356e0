# Scan stitch, then the placement regions go

source flow/common/scan_stitch.tcl

# The legalizer keeps cells outside a group out of every region, so the
# regions would push clock and repair buffers away from the logic they serve
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Forwarded-bus data pads get a strong driver in front of them. Driven by
# their latches or the test mux across the core, the data pads took about
# 1.1 ns longer than the clock pads at the slow corner (run L1), and that
# difference moves every beat later in the receivers' window.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set margin [expr {5 * $dbu}]
set drivers 0
foreach port [get_ports {gnt_data[*] gnt_frame cfg_data[*] cfg_frame}] {
  set name [get_full_name $port]
  set pad [get_cells "u_pad_[regsub -all {[\[\]]} [string map {[ _} $name] {}]"]
  set load [get_pins [get_full_name $pad]/c2p]
  set box [[sta::sta_to_db_pin $load] getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "pad_driver_$drivers" -net_name "pad_driver_net_$drivers"
  incr drivers
}
puts "Forwarded-bus pad drivers: $drivers"
