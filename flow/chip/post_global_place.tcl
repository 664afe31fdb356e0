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
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set drivers 0
foreach port {gnt_data[0] gnt_data[1] gnt_data[2] gnt_data[3] gnt_data[4] gnt_data[5] gnt_frame
              cfg_data[0] cfg_data[1] cfg_data[2] cfg_data[3] cfg_data[4] cfg_data[5] cfg_frame} {
  set pad [$block findInst "u_pad_[regsub -all {[\[\]]} [string map {[ _} $port] {}]"]
  set load [$pad findITerm c2p]
  set net [$load getNet]
  set box [$load getBBox]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, ([$box yMin] + [$box yMax]) / 2))}]
  set driver [odb::dbInst_create $block $driver_master "pad_driver_$drivers"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set driven [odb::dbNet_create $block "pad_driver_net_$drivers"]
  $load disconnect
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  $load connect $driven
  incr drivers
}
global_connect
puts "Forwarded-bus pad drivers: $drivers"
