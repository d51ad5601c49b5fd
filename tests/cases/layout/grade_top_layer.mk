# A speed grade's settings on top of settings that let signals route on M9
include $(dir $(DESIGN_CONFIG))top_layer_m9.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/iex_1250_func.sdc
