# One mode at one corner, flat across the levels, for the timing checks
set session_start [clock seconds]

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "variable $name is not set"
  }
  return $::env($name)
}

proc require_files {paths} {
  if {![llength $paths]} {
    error "no file given"
  }
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  return $paths
}

# Several corners in one session mix a generated clock's latency, so each
# session loads exactly one.
foreach lib [require_files [require TIMING_LIBS]] {
  read_liberty $lib
}

# The matcher is linked from its own netlist, never from its timing view
foreach netlist [require_files [require TIMING_NETLISTS]] {
  read_verilog $netlist
}
link_design [require TIMING_TOP]

# Parasitics of each level, each read exactly once and the chip's first. A
# block's SPEF is scoped to its instance and adds to what its nets already
# hold, which joins its port nets to the chip's side of them. Read a second
# time it doubles every net of the block, and the chip's SPEF read after it
# drops the block's side of the shared nets.
# A SPEF name that the netlist lacks drops that node and every resistor on
# it, which can cut a net's loads off its driver, so each one is counted.
sta::redirect_string_begin
read_spef [require_files [require TIMING_SPEF]]
set block_spef ""
if {[info exists ::env(TIMING_BLOCK_SPEF)] && $::env(TIMING_BLOCK_SPEF) ne ""} {
  set block_spef [require_files $::env(TIMING_BLOCK_SPEF)]
  read_spef -path [require TIMING_BLOCK_PATH] $block_spef
}
set spef_text [sta::redirect_string_end]
puts -nonewline $spef_text
set spef_unmatched [regexp -all -line {^Warning \d+: .* not found\.$} $spef_text]

# The SDC follows the parasitics, so that an arrival query in it
# (at_mean_arrival) sees the routed wires. A load set after such a query does
# not reach the reduced wire models, and no SPEF is read again to refresh
# them, so an SDC must set its loads ahead of any query.
set ::clock_tree_built 1
foreach sdc [require_files [require TIMING_SDC]] {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Block net against its SPEF
# The first net of the block's SPEF that has a driver and no port must carry
# the SPEF's total as its wire, so that a block SPEF read twice fails here.
if {$block_spef ne ""} {
  set spef [open $block_spef]
  set names [dict create]
  set unit ""
  set sample ""
  while {[gets $spef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)$} $line -> value scale]} {
      set unit [expr {$value * ($scale eq "PF" ? 1e-12 : 1e-15)}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
      set name [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]
      set plain [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]
      set driven 0
    } elseif {[string match {\*P *} $line]} {
      set plain 0
    } elseif {[regexp {^\*I\s+\S+\s+O\s} $line]} {
      set driven 1
    } elseif {$line eq "*CAP" && $plain && $driven} {
      set sample $name
      break
    }
  }
  close $spef
  if {$unit eq "" || $sample eq ""} {
    error "no C_UNIT or no driven net without a port in $block_spef"
  }
  set net [get_nets -quiet [require TIMING_BLOCK_PATH]/$sample]
  if {![llength $net]} {
    error "no net [require TIMING_BLOCK_PATH]/$sample in the netlist"
  }
  set given [expr {$total * $unit}]
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  puts [format "block net %s: %.5f pF of wire, %.5f pF in its SPEF" [get_full_name $net] [expr {$wire * 1e12}] [expr {$given * 1e12}]]
  if {abs($wire - $given) > 0.001 * $given} {
    error "net [get_full_name $net] carries [format %.5f [expr {$wire * 1e12}]] pF of wire, its SPEF gives [format %.5f [expr {$given * 1e12}]] pF"
  }
}

# Every loaded net must carry parasitics
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "cannot read report_parasitic_annotation"
  }
  return [list $count $text]
}
