# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}

# Routing layers, set before global routing
# Signals keep to the floorplan's layers. The clock range holds only the clock nets that drive
# nothing but clock buffers, above and below the clock gates, and these route on M5 to M7,
# where the wire has under half of M2's resistance. The router counts a clock gate's clock pin
# as a register's, so the nets into the gates and the leaf nets keep to M2 to M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Delay cells for hold
# The platform bars every cell of its weakest drives, the delay cells among them. Hold repair
# takes them here, since they give a buffer's delay at a fifth of its internal energy.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

