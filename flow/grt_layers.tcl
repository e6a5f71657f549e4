# Metal5 reservation for global routing

# Keep less of Metal5, the only horizontal layer over the SRAMs, when the
# design is routed. With 15% kept, one gcell in the channel between bank 0 and
# history SRAM 1 held an overflow of 1 through every extra iteration
# (route_08), at 8.5% use of Metal5 in all. The congestion estimate of global
# placement keeps the 15% of flow/fastroute.tcl.
set_global_routing_layer_adjustment Metal5 0.10
