# Flow settings that let signals route on M9
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.6667
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
