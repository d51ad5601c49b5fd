# One scan flop becomes its falling-edge twin, which keeps the chain's shape but
# shifts half a cycle early
edit_first {(?n)^(\s*)SDFHx1_ASAP7_75t_L(\s)} {\1SDFLx1_ASAP7_75t_L\2}
