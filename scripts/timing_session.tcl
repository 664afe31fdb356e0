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

# Parasitics of each level. A block's SPEF is scoped to its instance.
# A SPEF name that the netlist lacks drops that node and every resistor on
# it, which can cut a net's loads off its driver, so each one is counted.
proc read_parasitics {} {
  sta::redirect_string_begin
  read_spef [require_files [require TIMING_SPEF]]
  if {[info exists ::env(TIMING_BLOCK_SPEF)] && $::env(TIMING_BLOCK_SPEF) ne ""} {
    read_spef -path [require TIMING_BLOCK_PATH] [require_files $::env(TIMING_BLOCK_SPEF)]
  }
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set ::spef_unmatched [regexp -all -line {^Warning \d+: .* not found\.$} $text]
}
read_parasitics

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

# The SDC's arrival queries fix each net's reduced model, which a load set
# later would not reach, so the parasitics are read again.
read_parasitics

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
