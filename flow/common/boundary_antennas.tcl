# Antenna diodes at the matcher's boundary

# The matcher's abstract carries no antenna areas, so neither level's router
# sees the gates and wires across its edge. We give each matcher input a diode
# beside its pin inside the block, and at the chip each gate that a matcher
# output drives a diode beside it.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

proc add_diode {block diode net x y} {
  set name "boundary_diode_$::boundary_diode_count"
  incr ::boundary_diode_count
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::boundary_diode_count 0

# Matcher: one diode at each input pin
if {[$block getName] eq "katun_match"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
    add_diode $block $diode $net $x $y
  }
}

# Chip: one diode beside each gate that a matcher output drives
if {[$block getName] eq "katun_chip"} {
  set match NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "katun_match"} {
      set match $inst
    }
  }
  if {$match eq "NULL"} {
    error "boundary_antennas: no katun_match instance"
  }
  foreach iterm [$match getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}

puts "Boundary antenna diodes: $::boundary_diode_count"
if {$::boundary_diode_count > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
}
