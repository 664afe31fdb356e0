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

# A buffer beside a pad pin, inside the core
proc pad_buffer {pin master name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {5 * [$block getDefUnits]}]
  set box [$pin getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Forwarded-bus data pads get a strong driver in front of them. Driven by
# their latches or the test mux across the core, the data pads took about
# 1.1 ns longer than the clock pads at the slow corner (run L1), and that
# difference moves every beat later in the receivers' window.
set drivers 0
foreach port {gnt_data[0] gnt_data[1] gnt_data[2] gnt_data[3] gnt_data[4] gnt_data[5] gnt_frame
              cfg_data[0] cfg_data[1] cfg_data[2] cfg_data[3] cfg_data[4] cfg_data[5] cfg_frame} {
  set pad [$block findInst "u_pad_[regsub -all {[\[\]]} [string map {[ _} $port] {}]"]
  set load [$pad findITerm c2p]
  set net [$load getNet]
  set driver [pad_buffer $load sg13g2_buf_8 "pad_driver_$drivers"]
  set driven [odb::dbNet_create $block "pad_driver_net_$drivers"]
  $load disconnect
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  $load connect $driven
  incr drivers
}
global_connect
puts "Forwarded-bus pad drivers: $drivers"

# test_mode gets a receiver at its pad and a repair of its nets with the case
# analysis lifted. Held at 0, its nets are constant in the flow and the
# repairs leave them alone: on C20 the pad drove 19 loads across the core
# (4.1 ns of slew at the typical corner) and an inv_1 the reset multiplexers
# of every domain (5.8 ns at slow, 0.74 pF in shift).
set pin [[$block findInst u_pad_test_mode] findITerm p2c]
set net [$pin getNet]
set receiver [pad_buffer $pin sg13g2_buf_16 pad_receiver_test_mode]
set received [odb::dbNet_create $block pad_receiver_test_mode_net]
$pin disconnect
$pin connect $received
[$receiver findITerm A] connect $received
[$receiver findITerm X] connect $net
global_connect
unset_case_analysis [get_ports test_mode]
# The first pass splits the loads over fanout buffers and leaves their long
# wires (3.4 ns at the far loads on C20's placement), the second buffers those
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_design -verbose
}
set_case_analysis 0 [get_ports test_mode]
