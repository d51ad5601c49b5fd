# Synthesis of a patched copy of the RTL, with the release's settings and script.
# The later assignments on the command line take the place of the release's files.
run_patched_synthesis = $(SYNTHESIS_ENV) SYNTH_RTL="$(1)" SYNTH_NETLIST=$(2) SYNTH_REPORTS=$(dir $(2)) \
                        $(SYNTHESIS_TOOL) tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
                        || { tail -40 $(dir $(2))synth.log; exit 1; }

# The layout flow's make on a second flow variant, which keeps its own results folder
REV1_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=rev1
REV1_LAYOUT_RUN = $(REV1_FLOW_MAKE) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

# Setup repair and power recovery of the revision 1 ECO
# The layout tool's setup repair also moves cells along late paths. In the ECO the new cells
# stay where detailed placement put them.
ECO_SETUP_ARGS = -skip_cell_moves
