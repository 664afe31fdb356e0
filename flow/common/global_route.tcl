# Global routing capacity

# Metal2 carries most cell pin access and Metal3 the rest, so the router is
# given less of them than placement planned with. This halves detailed routing.
# The chip keeps more of both, since its bank channels and the bands around
# the matcher carry the top's traffic in a core that is about 20% used. On the
# same placed chip, Metal2/Metal3 at 0.5/0.4 left 3,638 overflows, 0.3/0.2 left
# 798 and 0.25/0.15 on the floorplan with 120 um bands left 10.
if {[[ord::get_db_block] getName] eq "katun_chip"} {
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.15

  # The router gives up one clock net's double spacing at a time and starts
  # its passes again each time, which took the chip through nine rounds and
  # half an hour. Every net takes the default rule before the first pass.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # Hold stays with the sessions of one mode and corner after the tree
  # (hold_repair.tcl), since both corners in one session give the divided
  # clocks the wrong latency. The repair at global route fixes design rules
  # and setup only.
  if {[info exists ::env(KATUN_HOLD_SESSION)] && [info commands ::katun_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::katun_repair_timing_helper
    proc ::repair_timing_helper {args} {
      if {[lsearch -exact $args -hold] < 0 && [lsearch -exact $args -setup] < 0} {
        lappend args -setup
      }
      uplevel 1 [list ::katun_repair_timing_helper {*}$args]
    }
  }

  # Repair at global route takes long on the chip's thousands of failing
  # endpoints: it works on the worst 10% of them.
  set ::env(TNS_END_PERCENT) 10

  # The platform holds sizing to cells of one footprint, which leaves out
  # most drive strengths; C13b's repair here upsized 265 cells within that
  # limit and stopped at -0.839 ns.
  set ::env(MATCH_CELL_FOOTPRINT) 0

  # Any overflow that is left goes to the detailed router. The stage's later
  # incremental routes would stop on it, so every global_route call of the
  # stage allows congestion.
  if {[info commands ::katun_global_route] eq ""} {
    rename ::global_route ::katun_global_route
    proc ::global_route {args} {
      uplevel 1 [list ::katun_global_route {*}$args -allow_congestion]
    }
  }
} else {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
}
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source flow/common/boundary_antennas.tcl
