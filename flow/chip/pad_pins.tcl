# Chip ports on the pad cells' Metal5
# place_bondpad puts each signal port on its bond pad's TopMetal2, which
# counts as a signal net above Metal5. The port takes the Metal5 strip of the
# pad cell's own pad pin instead, and the bond pad stays as placed.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]

proc placed_point {transform x y} {
  set point [odb::Point]
  $point setX $x
  $point setY $y
  $transform apply $point
  return [list [$point getX] [$point getY]]
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set strip {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $metal5} {
          continue
        }
        lassign [placed_point $transform [$shape xMin] [$shape yMin]] x0 y0
        lassign [placed_point $transform [$shape xMax] [$shape yMax]] x1 y1
        lappend strip [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
  if {[llength $strip] != 1} {
    error "port [$bterm getName] has [llength $strip] Metal5 pad pin shapes, not one"
  }

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}[lindex $strip 0]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "Ports on the pad cells' Metal5: $moved"
