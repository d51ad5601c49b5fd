# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}

# Setup repair on the placed layout, ahead of the clock tree. The slice bands fix the
# datapath flops before global placement, so the logic between the bands is sized and
# buffered here for the wires it actually has.

estimate_parasitics -placement
repair_timing_helper -setup

# Legalize what repair moved or added
detailed_placement
estimate_parasitics -placement
