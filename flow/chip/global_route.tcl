# Global routing capacity of the chip

source flow/common/global_route.tcl

# Metal4 and Metal5 at their whole capacity. On C24's placement the stage's
# route left 3,353 overflows after 30 passes, north-south in the east column
# beside the matcher's east pins and then in the pad ring, with Metal4 and
# Metal5 at 19.5% and 16.2% use. The same placement routed without overflow
# with Metal4 and Metal5 free (run W2), and with every layer freed further
# (W3). Metal2 and Metal3 keep their reserve for pin access.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# The most critical tenth of the nets routes first, with preference in the
# congestion passes. On C26a's global route, the forwarded grant bit
# gnt_data[4] read -1.378 ns at the slow corner alone: the net from the east
# column's last repeater (wire10453, at 1,940 / 1,066 um) to the test
# multiplexer between banks 6 and 7 (1,125 / 703 um) went west along the band
# under the matcher, round its west and north sides and down the east column,
# 4.65 mm of guides for 1.18 mm between its pins, 0.92 pF. 99 nets came out
# over 1 mm longer than their pins' half perimeter. With both corners loaded
# the forwarded outputs read worse still, so they are among the critical
# nets here.
if {[info commands ::katun_global_route_critical] eq ""} {
  rename ::global_route ::katun_global_route_critical
  proc ::global_route {args} {
    if {[lsearch -exact $args -start_incremental] < 0 && [lsearch -exact $args -end_incremental] < 0} {
      lappend args -critical_nets_percentage 10
    }
    uplevel 1 [list ::katun_global_route_critical {*}$args]
  }
}
