# Routing layers, set before global routing
# Signals keep to the floorplan's layers. The clock range holds only the clock nets that drive
# nothing but clock buffers, above and below the clock gates, and these route on M5 to M7,
# where the wire has under half of M2's resistance. The router counts a clock gate's clock pin
# as a register's, so the nets into the gates and the leaf nets keep to M2 to M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
