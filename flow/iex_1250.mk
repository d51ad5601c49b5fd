# iex_1250, the 1,250 MHz speed grade of revision 1, in OpenROAD-flow-scripts
# The grade takes release 1.2's flow, outline and settings, and the settings below in their place.

include $(dir $(DESIGN_CONFIG))config.mk

# Synthesis
# Revision 1's RTL synthesized for the 800 ps clock, with the grade's own constraints.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/iex_1250/synth/iex_synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/iex_1250_func.sdc

# Clock tree
export CONSTRAINTS_FUNC = $(PROJECT_ROOT)/constraints/iex_1250_func.sdc
