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
