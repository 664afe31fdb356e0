# Supply pins: TopMetal2 stubs at the west and east edges

# Each strap that reaches both edges gets a pin at each end, as long as the
# chip's strap is wide. The rest of the strap stays a plain wire, so that the
# abstract obstructs it and current enters only at the edges, as in the chip.
set stub_length 10.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set length [expr {round($stub_length * $dbu)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # pdngen puts short pins at the edges of straps that reach the boundary
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  set stubs 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      set layer [$box getTechLayer]
      foreach x0 [list [$box xMin] [expr {[$box xMax] - $length}]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 [$box yMin] [expr {$x0 + $length}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr stubs
      }
    }
  }
  if {$stubs == 0} {
    error "no TopMetal2 strap of $name reaches both edges"
  }
  puts "Supply pins: $stubs TopMetal2 stubs on $name"
}
