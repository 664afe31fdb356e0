# Global routing capacity

# Metal2 carries most cell pin access and Metal3 the rest, so the router is
# given less of them than placement planned with. This halves detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
