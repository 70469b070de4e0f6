# ----------------------------------------------------------------------------
# setup.tcl  Routing layers of the slice
# ----------------------------------------------------------------------------

# Signal and clock layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# Capacity held back
# M2 carries the cell pins, so it keeps more in reserve.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.30
