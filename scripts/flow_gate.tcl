# Flow gate on a placed database: constraints, macros and supplies

read_db $::env(KATUN_ODB)
foreach lib $::env(KATUN_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# Every pattern in a constraint must match, so each query is repeated per
# pattern while the constraints are read and every empty one is recorded.
namespace eval gate {
  variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::gate::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    if {[llength $args] && ![string match -* $patterns] && "-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {![llength [::gate::COMMAND {*}[lrange $args 0 end-1] -quiet $pattern]]} {
          lappend ::gate::empty "COMMAND $pattern"
        }
      }
    }
    return [::gate::COMMAND {*}$args]
  }]
}
set ::clock_tree_built 0
read_sdc $::env(KATUN_SDC)
foreach query $::gate::empty {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Macros and pads
set dbu [$block getDefUnits]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
if {$grid == 0} {
  set grid 1
}
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set area $core
  } elseif {[$master isPad] || [$master getType] eq "PAD_SPACER"} {
    set area $die
  } else {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
    lappend failures "macro $name lies outside its area"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$master isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failures "[expr {$open_supplies - 20}] more supply pins are not on a supply net"
}

report_worst_slack -max
report_worst_slack -min

foreach failure $failures {
  puts "FLOW GATE: $failure"
}
if {[llength $failures]} {
  puts "FLOW GATE FAIL: [llength $failures] problems"
  exit 1
}
puts "FLOW GATE PASS: [llength $macros] macros, constraints and supplies clean"
