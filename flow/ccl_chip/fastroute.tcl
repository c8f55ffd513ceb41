# ============================================================================
# fastroute.tcl : global routing layers and capacity of the chip top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top has no SRAM pin fields, and its crowded places are the bands'
# edges, where every band pin escapes on Metal2 and Metal3 through a 10 um
# keep-out. Those two layers are derated less than in the bands.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
