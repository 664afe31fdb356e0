# Clock buffers over the fanout limit of 8

# With 300 um between trunk buffers the tree builder leaves some branch
# points without a buffer, and the buffer above then drives up to 32 leaf
# buffers. Such a buffer gets a level of new buffers below it, one for each
# group of up to 8 loads, placed at the middle of its group. The loads are
# grouped in order along the longer side of their bounding box. Copies of
# the buffer beside it on the same input were tried first, but they load the
# clock gate's weak output, and the latest flop came 0.16 ns later.
proc split_clock_fanout {block limit} {
  set split 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set count [llength $loads]
    if {$count <= $limit} continue

    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
      lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]

    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
      set buffer_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $buffer_net setSigType CLOCK
      set x_sum 0
      set y_sum 0
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $buffer_net
        set x_sum [expr {$x_sum + [lindex $member 2]}]
        set y_sum [expr {$y_sum + [lindex $member 3]}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    incr split
    puts "Split [$inst getName]: $count loads over $groups buffers"
  }
  return $split
}

# Over 64 loads the new level itself needs splitting
set block [ord::get_db_block]
while {[split_clock_fanout $block 8] > 0} {}
