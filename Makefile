# Chinle-IEX build: synthesis and the layout flow, stage by stage

NUM_CORES ?= 4
NUM_LANES ?= 5

BUILD = build/iex
SYNTH_DIR = $(BUILD)/synth
REPORT_DIR = $(BUILD)/reports
STAMP_DIR = $(BUILD)/stamps
VIEW_DIR = $(BUILD)/views

# The RTL as the design description lists it
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/iex_func.sdc
SHIFT_SDC = constraints/iex_shift.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/iex_synth.v

include tools/flow.mk
include tools/checks.mk

.PHONY: synth floorplan place cts route eco final gds views early clean FORCE \
        check-layout check-layout-cases ci signoff picture

# Content stamps
# Each stage depends on a stamp that holds a hash of its inputs' contents and settings. The
# stamp is rewritten only when that hash changes, so a fresh checkout, whose files all carry
# new dates, redoes no stage whose inputs are the same. Make reads the stamp's date again
# after its recipe, so an unchanged stamp leaves the stage as it is.
define stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_SETTINGS = flow/config.mk tools/flow.mk
FLOORPLAN_SCRIPTS = $(addprefix flow/,floorplan.tcl layout_plan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/,layout_plan.tcl slices.tcl scan_stitch.tcl place_repair.tcl report_timing.tcl) \
                tools/layout_power.tcl
CTS_SCRIPTS = flow/cts.tcl flow/post_cts.tcl flow/report_timing.tcl tools/layout_power.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/report_timing.tcl tools/layout_power.tcl
ECO_SCRIPTS = flow/eco.tcl tools/layout_power.tcl
FINAL_SCRIPTS = flow/route_final.tcl flow/route_report.tcl
VIEW_SCRIPTS = flow/views.tcl flow/views_parasitics.tcl

$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk,NUM_LANES=$(NUM_LANES)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,workload,$(RTL_FILES) $(BENCH_FILES) model/cells/ICGx1_ASAP7_75t_L.sv \
  model/macros/fakeregfile_32x46.sv tools/flow.mk))
$(eval $(call stamp,place,$(BUILD)/floorplan/iex_floorplan.odb $(STAMP_DIR)/workload.sha $(FLOW_SETTINGS) \
  $(PLACE_SCRIPTS)))
$(eval $(call stamp,cts,$(BUILD)/place/iex_place.odb $(FUNC_SDC) $(STAMP_DIR)/workload.sha $(FLOW_SETTINGS) \
  $(CTS_SCRIPTS)))
$(eval $(call stamp,route,$(BUILD)/cts/iex_cts.odb $(STAMP_DIR)/workload.sha $(FLOW_SETTINGS) $(ROUTE_SCRIPTS)))
$(eval $(call stamp,eco,$(BUILD)/route/iex_route.odb $(FUNC_SDC) $(STAMP_DIR)/workload.sha $(FLOW_SETTINGS) \
  $(ECO_SCRIPTS)))
$(eval $(call stamp,final,$(BUILD)/eco/iex_eco.odb $(FLOW_SETTINGS) $(FINAL_SCRIPTS)))
$(eval $(call stamp,gds,$(BUILD)/final/iex_final.def $(FLOW_SETTINGS)))

# The stage outputs that the stamps above hash
$(BUILD)/floorplan/iex_floorplan.odb: $(BUILD)/floorplan/iex_floorplan.def
$(BUILD)/place/iex_place.odb: $(BUILD)/place/iex_place.def
$(BUILD)/cts/iex_cts.odb: $(BUILD)/cts/iex_cts.def
$(BUILD)/route/iex_route.odb: $(BUILD)/route/iex_route.def
$(BUILD)/eco/iex_eco.odb: $(BUILD)/eco/iex_eco.def
$(BUILD)/final/iex_final.odb: $(BUILD)/final/iex_final.def

# Waves of the workload run, which the layout steps price
$(WORKLOAD_VCD): $(STAMP_DIR)/workload.sha
	mkdir -p $(@D)
	$(RUN_WORKLOAD)
	tail -3 $(BUILD)/power/workload.log

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTHESIS)
	cat $(SYNTH_DIR)/threshold.rpt

# Floorplan: outline, macros, pins, taps and power grid
floorplan: $(BUILD)/floorplan/iex_floorplan.def

$(BUILD)/floorplan/iex_floorplan.def: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(FLOW_RESULTS) $(@D)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(call save_stage,2_floorplan,floorplan)

# Placement: global placement, repair and detailed placement, then timing at SS
place: $(BUILD)/place/iex_place.def

$(BUILD)/place/iex_place.def: $(STAMP_DIR)/place.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(FLOW_MAKE) do-place
	$(call save_stage,3_place,place)
	$(call stage_timing,3_place,place)

# Clock tree, with setup and hold repair at both corners on the constraints read again
cts: $(BUILD)/cts/iex_cts.def

$(BUILD)/cts/iex_cts.def: $(STAMP_DIR)/cts.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(FLOW_MAKE) do-cts
	$(call save_stage,4_cts,cts)
	$(call stage_timing,4_cts,cts)

# Global routing with repair on its parasitics, detailed routing and filler cells
route: $(BUILD)/route/iex_route.def

$(BUILD)/route/iex_route.def: $(STAMP_DIR)/route.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(FLOW_MAKE) do-route
	$(call save_stage,5_route,route)
	$(call stage_timing,5_route,route)

# Repair on extracted parasitics of the routed layout, then routing of what changed
eco: $(BUILD)/eco/iex_eco.def

$(BUILD)/eco/iex_eco.def: $(STAMP_DIR)/eco.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(call LAYOUT_RUN,flow/eco.tcl) REPORT=$(CURDIR)/$(REPORT_DIR)/eco.rpt ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"
	cp $(FLOW_RESULTS)/5_eco.odb $(BUILD)/eco/iex_eco.odb
	cp $(FLOW_RESULTS)/5_eco.sdc $(BUILD)/eco/iex_eco.sdc
	mv $(FLOW_RESULTS)/5_eco.def $@
	cat $(REPORT_DIR)/eco.rpt

# Final database, DEF, netlist and parasitics, with timing at both corners
final: $(BUILD)/final/iex_final.def

$(BUILD)/final/iex_final.def: $(STAMP_DIR)/final.sha
	mkdir -p $(@D) $(REPORT_DIR)
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report
	rm -f $(REPORT_DIR)/final_timing.rpt
	$(call LAYOUT_RUN,flow/route_report.tcl) MODE=func MODE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  REPORT=$(CURDIR)/$(REPORT_DIR)/final_timing.rpt
	$(call LAYOUT_RUN,flow/route_report.tcl) MODE=shift MODE_SDC=$(CURDIR)/$(SHIFT_SDC) \
	  REPORT=$(CURDIR)/$(REPORT_DIR)/final_timing.rpt
	cp $(FLOW_RESULTS)/6_final.odb $(BUILD)/final/iex_final.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(BUILD)/final/iex_final.sdc
	cp $(FLOW_RESULTS)/6_final.v $(BUILD)/final/iex_final.v
	cp $(FLOW_RESULTS)/6_final.def $@
	grep -A3 '^mode' $(REPORT_DIR)/final_timing.rpt

# GDS, merged from the final DEF and the cell layouts
gds: $(BUILD)/final/iex_final.gds

$(BUILD)/final/iex_final.gds: $(STAMP_DIR)/gds.sha
	$(FLOW_MAKE) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# Hand-off views: abstract LEF, Liberty of each mode at SS and FF, netlist, parasitics and constraints,
# made from the final layout in the folder $(1) into the folder $(2), with the stamp $(3).
# Each corner's parasitics are extracted by OpenROAD from the final DEF, as sign-off extracts
# them, and the router's sessions of that corner read them. The views count as made only once
# every session has ended, so a failed session leaves no set that make would take as complete.
VIEW_EXTRACTION = $(FLOW_MAKE) OPENROAD_EXE=$(OPENROAD) run RUN_LOG_NAME_STEM=views_parasitics \
                  RUN_SCRIPT=$(CURDIR)/flow/views_parasitics.tcl

define views_rule
$(eval $(call stamp,$(3),$(1)/iex_final.odb $(1)/iex_final.def $(1)/iex_final.gds $(1)/iex_final.v \
  $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS) $(VIEW_SCRIPTS)))

$(2)/complete: $(STAMP_DIR)/$(3).sha
	rm -rf $(2)
	mkdir -p $(2)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(2)/iex_func_model.sdc
	grep -v '^set_driving_cell' $(SHIFT_SDC) > $(2)/iex_shift_model.sdc
	$(VIEW_EXTRACTION) VIEW_CORNER=slow VIEW_DEF=$(CURDIR)/$(1)/iex_final.def VIEW_SPEF=$(CURDIR)/$(2)/iex_slow.spef
	$(VIEW_EXTRACTION) VIEW_CORNER=fast VIEW_DEF=$(CURDIR)/$(1)/iex_final.def VIEW_SPEF=$(CURDIR)/$(2)/iex_fast.spef
	$(call LAYOUT_RUN,flow/views.tcl) VIEW_CORNER=slow VIEW_MODE=func \
	  VIEW_DATABASE=$(CURDIR)/$(1)/iex_final.odb VIEW_DIR=$(CURDIR)/$(2)
	$(call LAYOUT_RUN,flow/views.tcl) VIEW_CORNER=fast VIEW_MODE=func \
	  VIEW_DATABASE=$(CURDIR)/$(1)/iex_final.odb VIEW_DIR=$(CURDIR)/$(2)
	$(call LAYOUT_RUN,flow/views.tcl) VIEW_CORNER=slow VIEW_MODE=shift \
	  VIEW_DATABASE=$(CURDIR)/$(1)/iex_final.odb VIEW_DIR=$(CURDIR)/$(2)
	$(call LAYOUT_RUN,flow/views.tcl) VIEW_CORNER=fast VIEW_MODE=shift \
	  VIEW_DATABASE=$(CURDIR)/$(1)/iex_final.odb VIEW_DIR=$(CURDIR)/$(2)
	cp $(1)/iex_final.gds $(2)/iex.gds
	cp $(1)/iex_final.v $(2)/iex.v
	ls -l $(2)
	touch $$@
endef

views: $(VIEW_DIR)/complete

$(eval $(call views_rule,$(BUILD)/final,$(VIEW_DIR),views))

# Early sign-off on the placed layout
early: $(BUILD)/place/iex_place.def
	$(SIGNOFF_RUN) --early $< --out build/signoff/early

# Picture of the routed layout, and the small copy that the README shows
picture: $(BUILD)/final/iex_final.def
	mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/pictures/iex_final.png PICTURE_RESOLUTION=0.05 \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init flow/picture.tcl
	convert $(BUILD)/pictures/iex_final.png -resize 640x640 -colors 64 runs/iex_final.png

# Revision 1: patched sources, synthesis and the ECO on the release layout
include tools/eco.mk
include eco/sources.mk
include eco/rev1.mk

# Layout checks: start utilization on the floorplan, the rest on the final layout
LAYOUT_CHECK = $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES)

check-layout: $(BUILD)/final/iex_final.def
	CHECK_DEF=$(BUILD)/floorplan/iex_floorplan.def $(LAYOUT_CHECK) scripts/check_utilization.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slvt.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slices.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def CHECK_CONFIG=flow/config.mk $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# The layout checks on their bad inputs, each of which must fail
check-layout-cases: $(BUILD)/place/iex_place.def
	LAYOUT_DEF=$(BUILD)/place/iex_place.def tclsh tests/cases/layout/run.tcl

# Continuous integration
# The function checks of the sign-off command (bench, coverage, mutants) run on the RTL and on
# revision 1's patched copy beside the flow at full size through routing and the ECO, and the
# early constraint check runs on the placed layout while the flow goes on. On the routed layout
# the floorplan and scan checks, the equivalence of the last netlist, the slack check and the
# other layout checks of the sign-off command then run side by side. Misses that signoff/pending
# lists leave it open, others fail it.
FUNCTION_CORES ?= 4
REV1_FUNCTION_CORES ?= 3
SLACK_CORES ?= 6
ROUTING_CORES ?= 4
SIGNOFF_RUN = signoff run signoff/iex.toml -D build=$(BUILD) -j $(NUM_CORES)
SIGNOFF_RUN_REV1 = signoff run signoff/iex_rev1.toml -D build=$(BUILD) -j $(NUM_CORES)
CI_LOGS = $(BUILD)/ci
CI_FUNCTION = signoff run signoff/iex.toml -D build=$(BUILD) -j $(FUNCTION_CORES) \
              --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
CI_FUNCTION_REV1 = signoff run signoff/iex_rev1.toml -D build=$(BUILD) -j $(REV1_FUNCTION_CORES) \
                   --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_rev1
CI_SLACK = signoff run signoff/iex.toml -D build=$(BUILD) -j $(SLACK_CORES) --only slack \
           --out build/signoff/ci_slack
CI_LAYOUT = signoff run signoff/iex.toml -D build=$(BUILD) -j $(NUM_CORES) \
            --only placement,macros,grid --out build/signoff/ci_layout
CI_ROUTING = signoff run signoff/iex.toml -D build=$(BUILD) -j $(ROUTING_CORES) --only routing \
             --out build/signoff/ci_routing

.PHONY: ci-function ci-function-rev1 ci-flow ci-early ci-final ci-layout ci-checks ci-signoff-slack \
        ci-signoff-routing

# One step, with its output in its own log
# Steps side by side would mix their output, so each prints its verdict lines, or on a failure
# the end of its log, at once when it ends.
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "$(1): started"
	@start=$$(date +%s); { $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	  summary=$$(if [ $$status -eq 0 ]; then grep -hE '^(PASS|FAIL|OPEN|SIGNOFF) ' $(CI_LOGS)/$(1).log; \
	    else echo "$(1): end of $(CI_LOGS)/$(1).log"; tail -n 40 $(CI_LOGS)/$(1).log; fi; \
	    echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"); \
	  printf '%s\n' "$$summary"; exit $$status
endef

# Two phases
# Only steps that read finished files run side by side, and the flow's stages stay serial, since
# a parallel make once started a stage before its input was written. Each phase takes 15 threads
# at most: the flow and the early check (NUM_CORES each) beside the two function runs, then the
# routed layout's checks (NUM_CORES, SLACK_CORES, ROUTING_CORES). The flow sets when the second
# phase starts, and the routing check, the longest step of the second, when it ends.
ci:
	$(MAKE) -j 3 ci-function ci-function-rev1 ci-flow
	$(MAKE) -j 3 ci-layout

ci-function:
	$(call ci_step,function,$(CI_FUNCTION))

ci-function-rev1:
	$(call ci_step,rev1_sources,$(MAKE) -j 1 rev1-sources)
	$(call ci_step,function_rev1,$(CI_FUNCTION_REV1))

# Flow, with the early check from placement on
ci-flow:
	$(call ci_step,place,$(MAKE) -j 1 place)
	$(MAKE) -j 2 ci-early ci-final

ci-early:
	$(call ci_step,early,$(SIGNOFF_RUN) --early $(BUILD)/place/iex_place.def --out build/signoff/ci_early)

ci-final:
	$(call ci_step,final,$(MAKE) -j 1 final)

# Checks of the routed layout
# The project's checks share one step, because each make call hashes the stages' inputs into the
# same stamp files, and two calls at once would race on them. The routing check runs alone: its
# strips are checked one after another at four threads whatever -j says, so it takes longest.
ci-layout: ci-signoff-routing ci-signoff-slack ci-checks

ci-signoff-routing:
	$(call ci_step,routing,$(CI_ROUTING))

ci-signoff-slack:
	$(call ci_step,slack,$(CI_SLACK))

ci-checks:
	$(call ci_step,check_layout,$(MAKE) -j 1 check-layout)
	$(call ci_step,equivalence,$(MAKE) -j 1 check-equivalence)
	$(call ci_step,layout,$(CI_LAYOUT))

# Sign-off: every stage to GDS and the views of release 1.1 and of revision 1, its ECO, the
# whole sign-off run of each, and the project's own checks of what the command does not
# measure on each layout. The whole runs write their main figures to runs/signoff.csv, which
# CI's partial runs are then held to.
signoff: views rev1-views
	$(SIGNOFF_RUN) --record --out build/signoff/iex
	$(MAKE) check-layout
	$(MAKE) checks
	$(MAKE) check-views
	$(SIGNOFF_RUN_REV1) --record --out build/signoff/iex_rev1
	$(MAKE) rev1-check-layout
	$(MAKE) rev1-checks
	$(MAKE) rev1-check-views

clean:
	rm -rf $(BUILD)

# Saving a stage: its database, constraints and a DEF copy
define save_stage
	cp $(FLOW_RESULTS)/$(1).odb $(BUILD)/$(2)/iex_$(2).odb
	cp $(FLOW_RESULTS)/$(1).sdc $(BUILD)/$(2)/iex_$(2).sdc
	$(FLOW_MAKE) $(1).odb.def
	mv $(FLOW_RESULTS)/$(1).odb.def $(BUILD)/$(2)/iex_$(2).def
endef

# Timing of a saved stage at SS in the functional mode
define stage_timing
	$(call LAYOUT_RUN,flow/report_timing.tcl) STAGE=$(1) REPORT=$(CURDIR)/$(REPORT_DIR)/$(2)_timing.rpt
	sed -n 2,9p $(REPORT_DIR)/$(2)_timing.rpt
endef
