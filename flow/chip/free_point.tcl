# Points for placed buffers, clear of macros and blockages

# Moves a point out of every macro, placement blockage and routing
# obstruction (the monitor's keep-out has only the last), to the nearest
# side, so that the legalizer finds rows close by
proc free_point {block x y} {
  set margin [expr {10 * [$block getDefUnits]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach obstruction [$block getObstructions] {
    lappend boxes [$obstruction getBBox]
  }
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}
