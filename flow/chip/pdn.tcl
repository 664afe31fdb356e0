# Chip power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Matcher's supply stubs in chip coordinates
proc matcher_stubs {block} {
  set stubs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "katun_match"} continue
    if {[$inst getOrient] ne "R0"} {
      error "matcher [$inst getName] is [$inst getOrient], its stubs are read for R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach net {VDD VSS} {
      foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
          lappend stubs [list $net $inst \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  if {$stubs eq ""} {
    error "no TopMetal2 supply stub of the matcher found"
  }
  return $stubs
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stubs [matcher_stubs $block]

# Core ring and mesh, fed by the core supply pads. The ring's TopMetal2 sides
# are 8 um wide, so they stand 5 um apart (TM2.bR), and the ring sits 6 um off
# the core so that no mesh strap runs within 5 um of it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {8.0 8.0} -spacings {5.0 5.0} \
  -core_offsets {6.0 6.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -spacing 19.0 -offset 12.0 \
  -extend_to_core_ring

# The TopMetal2 straps take their offset from the matcher's lowest VSS stub,
# so that each strap that meets the matcher meets a stub of its own net. The
# floorplan keeps the matcher on the 0.42 um routing tracks, which a fixed
# offset would not allow, since they meet the 50 um pitch only every 1050 um.
set strap_pitch 50.0
set lowest [lindex [lsort -real -index 3 [lsearch -all -inline -index 0 $stubs VSS]] 0]
set stub_center [expr {([lindex $lowest 3] + [lindex $lowest 5]) / 2.0 / $dbu}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_offset [expr {round(fmod($stub_center - $core_y0, $strap_pitch) / 0.005) * 0.005}]
puts [format "TopMetal2 straps: offset %.3f um, on the VSS stub at %.3f um" $strap_offset $stub_center]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch $strap_pitch -spacing 20.2 -offset $strap_offset \
  -starts_with GROUND -extend_to_core_ring

# The rail-to-strap stacks are held to four cuts across. At the strap's full
# width (14 cuts) their pads on Metal2 to Metal5 were 5.62 um wide at every
# row under both straps of each 50 um, which closed 22% of the vertical
# tracks on Metal2 and Metal4. The east column beside the matcher ran out of
# exactly those: C26's global route sent nets round the matcher (gnt_data[4]:
# 4.4 mm routed for 1.18 mm between its pins), and its ECO's reroute of 1,388
# nets overflowed into the pad ring. The rails carry a few microamperes a
# stack, so four cuts hold the drop and the current density.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps cross
# them and join the TopMetal1 mesh above.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# pdngen stops every strap 4 um short of a block and then trims it back to
# its last via, so no strap reaches a stub. We build the grid here, carry
# each strap on to its stub, and leave the flow's own pdngen call the result
# as an existing grid, since a second build would rip up the extensions.
pdngen

set layer [[$block getTech] findLayer TopMetal2]
set extended 0
foreach stub $stubs {
  lassign $stub net inst x0 y0 x1 y1
  set box [$inst getBBox]
  set west [expr {$x0 == [$box xMin]}]
  set edge [expr {$west ? $x0 : $x1}]

  # Nearest strap end of the same net in line with the stub, outside the block
  set end {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire yMin] != $y0 || [$wire yMax] != $y1} continue
      if {$west && [$wire xMax] <= $edge && ($end eq "" || [$wire xMax] > $end)} {
        set end [$wire xMax]
      }
      if {!$west && [$wire xMin] >= $edge && ($end eq "" || [$wire xMin] < $end)} {
        set end [$wire xMin]
      }
    }
  }
  if {$end eq ""} {
    error "no $net strap in line with the stub at [expr {$y0 / double($dbu)}] um"
  }
  if {$end == $edge} continue
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  if {$west} {
    odb::dbSBox_create $swire $layer $end $y0 $edge $y1 STRIPE
  } else {
    odb::dbSBox_create $swire $layer $edge $y0 $end $y1 STRIPE
  }
  incr extended
}
puts "TopMetal2 straps: $extended carried on to the matcher's stubs"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
