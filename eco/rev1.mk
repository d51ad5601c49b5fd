# Revision 1: synthesis of the patched RTL, and the ECO on release 1.1's routed layout

REV1 = $(BUILD)/rev1
REV1_RTL_FILES = $(addprefix $(REV1)/src/,$(RTL_FILES))
REV1_SYNTH_NETLIST = $(REV1)/synth/iex_synth.v
REV1_RESULTS = $(FLOW_WORK)/results/asap7/iex/rev1

# Registers that the patch assigns
# The counters saturate, and the read data takes the revision in CONFIG[11:8], whose only bit
# that is set is bit 8. The hold word gains a top bit, a new register, that marks a counter
# request taken in reset, and such a request ends with PSLVERR, every read data bit 0 and the
# read register unchanged.
REV1_ENDS = u_counters.g_counter[*].value[*]* u_apb.prdata_q[8]* u_apb.prdata_q[*]* u_apb.pslverr_q* \
  u_apb.read_high[*]* u_counters.hold_q[48]*

# Target density of the new cells' placement, the global placer's default
ECO_DENSITY = 0.7

# Half perimeter in um of a new net whose driver takes its strongest size before repair
ECO_WIDE_SPAN = 12

# Loads of a new net whose driver is placed amid them
ECO_WIDE_LOADS = 24

# Distance in um from a start net's start pins within which the new cells on that net stay
ECO_START_REACH = 5

# Setup slack in ps at SS below which a start net keeps its wires near the new cells
ECO_KEEP_SLACK = 20

.PHONY: rev1-synth rev1-patch rev1-eco rev1-final rev1-gds

$(eval $(call stamp,rev1_synth,$(REV1_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk tools/eco.mk,NUM_LANES=$(NUM_LANES)))
$(eval $(call stamp,rev1_patch,$(SYNTH_NETLIST) $(REV1_SYNTH_NETLIST) $(BUILD)/final/iex_final.v \
  scripts/eco/cone_patch.py eco/rev1.mk))
$(eval $(call stamp,rev1_eco,$(BUILD)/final/iex_final.odb $(REV1)/eco/patch.tcl $(STAMP_DIR)/workload.sha \
  $(FLOW_SETTINGS) tools/eco.mk eco/rev1.mk flow/eco_rev1.tcl flow/layout_plan.tcl scripts/eco/frozen_except.py \
  signoff/iex_rev1.except.toml $(FINAL_SCRIPTS)))
$(eval $(call stamp,rev1_gds,$(REV1)/final/iex_final.def $(FLOW_SETTINGS)))

$(REV1_RTL_FILES): $(REV1)/src/complete

# Synthesis of the patched RTL
rev1-synth: $(REV1_SYNTH_NETLIST)

$(REV1_SYNTH_NETLIST): $(STAMP_DIR)/rev1_synth.sha
	mkdir -p $(@D)
	$(call run_patched_synthesis,$(REV1_RTL_FILES),$@)
	cat $(@D)/threshold.rpt

# Patch: the new cones of the changed registers
rev1-patch: $(REV1)/eco/patch.tcl

$(REV1)/eco/patch.tcl: $(STAMP_DIR)/rev1_patch.sha
	mkdir -p $(@D)
	python3 scripts/eco/cone_patch.py --prefix rev1 --ends $(REV1_ENDS) \
	  --old $(SYNTH_NETLIST) --new $(REV1_SYNTH_NETLIST) --layout $(BUILD)/final/iex_final.v \
	  --lef $(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS)) --tcl $@ --report $(REV1)/eco/cones.rpt

# ECO on the routed layout, then the final database, netlist and parasitics
rev1-eco rev1-final: $(REV1)/final/iex_final.def

$(REV1)/final/iex_final.def: $(STAMP_DIR)/rev1_eco.sha | $(WORKLOAD_VCD)
	rm -rf $(REV1_RESULTS)
	mkdir -p $(REV1_RESULTS) $(@D) $(REV1)/eco
	cp $(BUILD)/final/iex_final.odb $(REV1_RESULTS)/6_start.odb
	cp $(BUILD)/final/iex_final.sdc $(REV1_RESULTS)/6_start.sdc
	$(call REV1_LAYOUT_RUN,flow/eco_rev1.tcl) ECO_PATCH=$(CURDIR)/$(REV1)/eco/patch.tcl ECO_PREFIX=rev1 \
	  REPORT=$(CURDIR)/$(REV1)/eco/eco.rpt ECO_EXCEPT=$(CURDIR)/$(REV1)/eco/except.txt \
	  ECO_NEW_REGISTERS=$(CURDIR)/$(REV1)/eco/new_registers.txt \
	  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_DENSITY=$(ECO_DENSITY) \
	  ECO_WIDE_SPAN=$(ECO_WIDE_SPAN) ECO_WIDE_LOADS=$(ECO_WIDE_LOADS) ECO_START_REACH=$(ECO_START_REACH) \
	  ECO_KEEP_SLACK=$(ECO_KEEP_SLACK)
	cp $(REV1_RESULTS)/6_1_fill.sdc $(REV1_RESULTS)/6_final.sdc
	$(REV1_FLOW_MAKE) do-6_report
	rm -f $(REV1)/eco/final_timing.rpt
	$(call REV1_LAYOUT_RUN,flow/route_report.tcl) MODE=func MODE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  REPORT=$(CURDIR)/$(REV1)/eco/final_timing.rpt
	$(call REV1_LAYOUT_RUN,flow/route_report.tcl) MODE=shift MODE_SDC=$(CURDIR)/$(SHIFT_SDC) \
	  REPORT=$(CURDIR)/$(REV1)/eco/final_timing.rpt
	cp $(REV1_RESULTS)/6_final.odb $(REV1)/final/iex_final.odb
	cp $(REV1_RESULTS)/6_final.sdc $(REV1)/final/iex_final.sdc
	cp $(REV1_RESULTS)/6_final.v $(REV1)/final/iex_final.v
	cp $(REV1_RESULTS)/6_final.def $@
	python3 scripts/eco/frozen_except.py $(REV1)/eco/except.txt $(REV1)/eco/except.toml \
	  --new-registers $(REV1)/eco/new_registers.txt
	cmp $(REV1)/eco/except.toml signoff/iex_rev1.except.toml \
	  || { echo "signoff/iex_rev1.except.toml differs from the cells that this ECO removed and added"; exit 1; }
	cat $(REV1)/eco/eco.rpt
	grep -A3 '^mode' $(REV1)/eco/final_timing.rpt

$(REV1)/final/iex_final.odb $(REV1)/final/iex_final.v: $(REV1)/final/iex_final.def

# GDS of revision 1
rev1-gds: $(REV1)/final/iex_final.gds

$(REV1)/final/iex_final.gds: $(STAMP_DIR)/rev1_gds.sha
	$(REV1_FLOW_MAKE) do-gds
	cp $(REV1_RESULTS)/6_final.gds $@

# Hand-off views of revision 1
.PHONY: rev1-views

rev1-views: $(REV1)/views/complete

$(eval $(call views_rule,$(REV1)/final,$(REV1)/views,rev1_views))

# The project's own checks on the revision 1 layout
# The same checks as on the release layout, with revision 1's RTL, netlists, layout and views.
# Its layout netlist takes a name of its own, so that no rule of the release layout remakes it.
REV1_CHECKS = build/checks/rev1
REV1_LAYOUT_NETLIST = $(REV1_CHECKS)/netlist/iex_rev1.v

.PHONY: rev1-check-layout rev1-checks rev1-check-views

$(REV1_LAYOUT_NETLIST): $(REV1)/final/iex_final.odb scripts/write_layout_netlist.tcl
	@mkdir -p $(@D)
	@LAYOUT_DB=$< NETLIST=$@ $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(CHECK_THREADS) \
	  scripts/write_layout_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

rev1-check-layout: $(REV1)/final/iex_final.def
	CHECK_DEF=$(BUILD)/floorplan/iex_floorplan.def $(LAYOUT_CHECK) scripts/check_utilization.tcl
	CHECK_DEF=$(REV1)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slvt.tcl
	CHECK_DEF=$(REV1)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slices.tcl
	CHECK_DEF=$(REV1)/final/iex_final.def CHECK_CONFIG=flow/config.mk $(LAYOUT_CHECK) scripts/check_floorplan.tcl

rev1-checks: $(REV1_LAYOUT_NETLIST) $(REV1_SYNTH_NETLIST) $(REV1)/views/complete
	$(MAKE) --no-print-directory checks CHECKS=$(REV1_CHECKS) \
	  EQUIV_NETLIST=$(REV1_LAYOUT_NETLIST) EQUIV_RTL_FILES="$(REV1_RTL_FILES)" EQUIV_HINTS=$(REV1)/synth/stages \
	  SCAN_NETLIST=$(REV1_LAYOUT_NETLIST) \
	  FOURSTATE_RTL_FILES="$(REV1_RTL_FILES)" FOURSTATE_NETLIST=$(REV1_SYNTH_NETLIST) \
	  CLOCK_DEF=$(REV1)/final/iex_final.def CLOCK_SPEF_SS=$(REV1)/views/iex_slow.spef \
	  CLOCK_SPEF_FF=$(REV1)/views/iex_fast.spef

rev1-check-views: $(REV1)/views/complete
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(REV1)/views VIEW_LAYOUT_DEF=$(REV1)/final/iex_final.def \
	  VIEW_CHECKS=$(REV1_CHECKS)/views

# Pictures of the revision 1 layout, and of where the ECO's cells went
.PHONY: rev1-picture

rev1-picture: $(REV1)/final/iex_final.def
	mkdir -p $(REV1)/pictures
	PICTURE_DEF=$< PICTURE_PNG=$(REV1)/pictures/iex_final.png PICTURE_RESOLUTION=0.05 \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init flow/picture.tcl
	convert $(REV1)/pictures/iex_final.png -resize 640x640 -colors 64 runs/iex_rev1_final.png
	python3 scripts/eco/cells_picture.py $< runs/iex_rev1_cells.png --new 'rev1_\d+$$'
