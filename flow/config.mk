# iex in OpenROAD-flow-scripts, by stage

export DESIGN_NAME = iex
export DESIGN_NICKNAME = iex
export PLATFORM = asap7

PROJECT_ROOT = $(abspath $(DESIGN_DIR)/..)

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow's stage only copies it.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/iex/synth/iex_synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/iex_func.sdc

# Libraries
# LVT comes first, so the platform takes its taps, fill, tie cells and hold buffers from it.
# The payload macro has a typical view only, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core was sized for 56% utilization, 1.5 times as wide as it is tall (the flow's ratio is
# height over width). Release 1.0's abstract has been taken by the core's integration, so its core
# of 3,369 sites by 450 rows stays, and the start utilization follows the netlist within a point.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2
export CORE_SIZE = 181.926 121.5
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Routing layers
# Signals use M2 to M7, with M1 left to the cells' pins and M8 and M9 to the grid. The
# platform's global-route script is replaced by the flow's own, which takes the settings below.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL =
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Placement
# The slice bands are fixed before global placement, and the chains are stitched in slice order
# once every cell has a place. Setup repair follows detailed placement.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
# One tree for each clock from its port, built of LVT buffers and sized for M5 wires by the
# hook. The tree step's own repair is skipped. The post-tree hook puts the buffer nets above
# the clock gates under a non-default rule, reads the constraints again, since the port budgets
# count from the tree's mean arrival, and repairs setup and hold at both corners on them.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L -max_skew 40 -apply_ndr none
export CONSTRAINTS_FUNC = $(PROJECT_ROOT)/constraints/iex_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
# The flow's hold slack on the routed layout of release 1.0 read at most 5.0 ps above sign-off's at
# the endpoints under 40 ps (runs/power.rst), so repairs keep that margin and no more.
export HOLD_SLACK_MARGIN = 5

# Routing
# The clock nets that drive only clock buffers route on M5 to M7, set by the hook before
# global routing. Nets into clock gates, registers and macros keep the signal layers.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route.tcl

# Final report
# The platform gives M8 and M9 no resistance, and the supply analysis of the final report
# stops without it.
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/route_final.tcl

# Reports
export SKIP_REPORT_METRICS = 1
