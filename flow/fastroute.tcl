# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of Metal2 and Metal3 to keep detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15

# Keep less of Metal5, the only horizontal layer over the SRAMs. With 0.15 one
# gcell in the channel between bank 0 and history SRAM 1 kept an overflow of 1
# through every extra iteration (route_08), at 8.5% use of Metal5 in all.
set_global_routing_layer_adjustment Metal5 0.10
