# Routing layers, set before global routing
# Signals keep to the floorplan's layers. The clock nets that reach no register or macro
# clock pin, which are the root levels of each tree, route on M5 to M7, where the wire has
# under half of M2's resistance.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
