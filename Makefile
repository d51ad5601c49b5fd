# Chinle-IEX build: synthesis and the layout flow, stage by stage

NUM_CORES ?= 4
NUM_LANES ?= 5

BUILD = build/iex
SYNTH_DIR = $(BUILD)/synth
REPORT_DIR = $(BUILD)/reports
STAMP_DIR = $(BUILD)/stamps
VIEW_DIR = $(BUILD)/views

# The RTL as the design description lists it
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC = constraints/iex_func.sdc
SHIFT_SDC = constraints/iex_shift.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/iex_synth.v

include tools/flow.mk
include tools/checks.mk

.PHONY: synth floorplan place cts route eco final gds views early clean FORCE \
        check-layout check-layout-cases ci signoff picture drc-clip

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

FLOW_SETTINGS = $(sort flow/config.mk $(FLOW_CONFIG)) tools/flow.mk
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
	$(call restore_input,2_floorplan.odb,floorplan)
	$(FLOW_MAKE) do-place
	$(call save_stage,3_place,place)
	$(call stage_timing,3_place,place)
	$(call prune_results,2_*.odb 3_1_*.odb 3_2_*.odb 3_3_*.odb 3_4_*.odb 3_5_*.odb)

# Clock tree, with setup and hold repair at both corners on the constraints read again
cts: $(BUILD)/cts/iex_cts.def

$(BUILD)/cts/iex_cts.def: $(STAMP_DIR)/cts.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(call restore_input,3_place.odb,place)
	$(FLOW_MAKE) do-cts
	$(call save_stage,4_cts,cts)
	$(call stage_timing,4_cts,cts)
	$(call prune_results,3_place.odb 4_1_cts.odb)

# Global routing with repair on its parasitics, detailed routing and filler cells
route: $(BUILD)/route/iex_route.def

$(BUILD)/route/iex_route.def: $(STAMP_DIR)/route.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(call restore_input,4_cts.odb,cts)
	$(FLOW_MAKE) do-route
	$(call save_stage,5_route,route)
	$(call stage_timing,5_route,route)
	$(call prune_results,4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb route.guide)

# Repair on extracted parasitics of the routed layout, then routing of what changed
eco: $(BUILD)/eco/iex_eco.def

$(BUILD)/eco/iex_eco.def: $(STAMP_DIR)/eco.sha | $(WORKLOAD_VCD)
	mkdir -p $(@D) $(REPORT_DIR)
	$(call restore_input,5_route.odb,route)
	$(call LAYOUT_RUN,flow/eco.tcl) REPORT=$(CURDIR)/$(REPORT_DIR)/eco.rpt ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"
	cp $(FLOW_RESULTS)/5_eco.odb $(BUILD)/eco/iex_eco.odb
	cp $(FLOW_RESULTS)/5_eco.sdc $(BUILD)/eco/iex_eco.sdc
	mv $(FLOW_RESULTS)/5_eco.def $@
	cat $(REPORT_DIR)/eco.rpt
	$(call prune_results,5_route.odb)

# Final database, DEF, netlist and parasitics, with timing at both corners
final: $(BUILD)/final/iex_final.def

$(BUILD)/final/iex_final.def: $(STAMP_DIR)/final.sha
	mkdir -p $(@D) $(REPORT_DIR)
	$(call restore_input,5_eco.odb,eco)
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
	$(call prune_results,5_eco.odb 5_eco.spef 6_1_fill.odb)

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
	$(SIGNOFF_RUN) --early $< --out build/signoff/$(SIGNOFF_NAME)_early

# Picture of the routed layout, and the small copy that the README shows
PICTURE_NAME ?= iex_final

picture: $(BUILD)/final/iex_final.def
	mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/pictures/iex_final.png PICTURE_RESOLUTION=0.05 \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init flow/picture.tcl
	convert $(BUILD)/pictures/iex_final.png -resize 640x640 -colors 64 runs/$(PICTURE_NAME).png

# The kit's deck on the macro row alone
# The sign-off draws seldom reach the windows over the macro row, so this clip run stands beside
# them. It is not part of sign-off, and its markers at the clip's cut edges come from cut shapes.
DRC_CLIP = $(BUILD)/drc_clip

drc-clip: $(BUILD)/final/iex_final.gds
	mkdir -p $(DRC_CLIP)
	$(PYTHON) scripts/drc/macro_row.py clip $< $(DRC_CLIP)/macro_row.gds
	klayout -b -r $(PLATFORM_DIR)/drc/asap7.lydrc -rd in_gds=$(CURDIR)/$(DRC_CLIP)/macro_row.gds \
	  -rd report_file=$(CURDIR)/$(DRC_CLIP)/macro_row.lyrdb > $(DRC_CLIP)/deck.log
	$(PYTHON) scripts/drc/macro_row.py markers $(DRC_CLIP)/macro_row.lyrdb

# Revision 1: patched sources, synthesis and the ECO on the release layout
include tools/eco.mk
include eco/sources.mk
include eco/rev1.mk

# Speed grade iex_1250
# Revision 1's sources, synthesized for the 800 ps clock and laid out by the same flow in a build
# folder of its own. A target grade-NAME runs the target NAME of this makefile with the grade's
# sources, constraints, flow settings and build folder, at a thread count of its own, since the
# layout tools repeat a run exactly only at the same count.
GRADE = iex_1250
GRADE_CORES ?= 8
GRADE_SDC = constraints/iex_1250_func.sdc
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=build/$(GRADE) NUM_CORES=$(GRADE_CORES) \
             DESIGN_JSON=eco/design_1250.json FLOW_CONFIG=flow/iex_1250.mk FUNC_SDC=$(GRADE_SDC) \
             CHECKS=build/checks/$(GRADE) SIGNOFF_NAME=$(GRADE) PICTURE_NAME=$(GRADE)_final

.PHONY: grade-constraints check-grade-constraints

grade-%: rev1-sources check-grade-constraints
	$(GRADE_MAKE) $*

# The grade's constraints are the release's at 800 ps
grade-constraints:
	python3 scripts/constraints/speed_grade.py $(FUNC_SDC) $(GRADE_SDC) --name $(GRADE) --period 800

check-grade-constraints:
	python3 scripts/constraints/speed_grade.py $(FUNC_SDC) $(GRADE_SDC) --name $(GRADE) --period 800 --check

# Layout checks: start utilization on the floorplan, the rest on the final layout
# The kit's path is passed on, since a shell without FLOW_HOME gave the checks no kit.
LAYOUT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES)

check-layout: $(BUILD)/final/iex_final.def
	CHECK_DEF=$(BUILD)/floorplan/iex_floorplan.def $(LAYOUT_CHECK) scripts/check_utilization.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slvt.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def $(LAYOUT_CHECK) scripts/check_slices.tcl
	CHECK_DEF=$(BUILD)/final/iex_final.def CHECK_CONFIG=$(FLOW_CONFIG) $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# The layout checks on their bad inputs, each of which must fail
check-layout-cases: $(BUILD)/place/iex_place.def
	LAYOUT_DEF=$(BUILD)/place/iex_place.def PLATFORM_DIR=$(PLATFORM_DIR) tclsh tests/cases/layout/run.tcl

# Continuous integration
# The function checks of the sign-off command (bench, coverage, mutants) run on the RTL and on
# revision 1's patched copy beside the flow at full size through routing and the ECO, and the
# early constraint check runs on the placed layout while the flow goes on. Behind revision 1's
# function checks, the speed grade's lock, design and bench checks run, then its flow through
# detailed routing at its own thread count, with its early check from placement on. On the routed
# layout of iex the floorplan and scan checks, the equivalence of the last netlist, the slack
# check and the other layout checks of the sign-off command then run side by side. Misses that
# signoff/pending lists leave it open, others fail it.
FUNCTION_CORES ?= 4
REV1_FUNCTION_CORES ?= 3
SLACK_CORES ?= 6
ROUTING_CORES ?= 4
SIGNOFF_NAME ?= iex
SIGNOFF_RUN = signoff run signoff/$(SIGNOFF_NAME).toml -D build=$(BUILD) -j $(NUM_CORES)
CI_LOGS = $(BUILD)/ci
CI_FUNCTION = signoff run signoff/iex.toml -D build=$(BUILD) -j $(FUNCTION_CORES) \
              --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
CI_FUNCTION_REV1 = signoff run signoff/iex_rev1.toml -D build=$(BUILD) -j $(REV1_FUNCTION_CORES) \
                   --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_rev1
CI_FUNCTION_GRADE = signoff run signoff/$(GRADE).toml -D build=build/$(GRADE) -j $(REV1_FUNCTION_CORES) \
                    --only lock,design,bench --out build/signoff/ci_function_grade
GRADE_EARLY_CORES ?= 2
CI_SLACK = signoff run signoff/iex.toml -D build=$(BUILD) -j $(SLACK_CORES) --only slack \
           --out build/signoff/ci_slack
CI_LAYOUT = signoff run signoff/iex.toml -D build=$(BUILD) -j $(NUM_CORES) \
            --only placement,macros,grid --out build/signoff/ci_layout
CI_ROUTING = signoff run signoff/iex.toml -D build=$(BUILD) -j $(ROUTING_CORES) --only routing \
             --out build/signoff/ci_routing

.PHONY: ci-function ci-function-rev1 ci-flow ci-early ci-final ci-layout ci-checks ci-signoff-slack \
        ci-signoff-routing ci-grade-early ci-grade-route

# One step, with its output in its own log
# Steps side by side would mix their output, so each prints its verdict lines, or on a failure
# the end of its log, at once when it ends.
define logged_step
	@mkdir -p $(1)
	@echo "$(2): started"
	@start=$$(date +%s); { $(3); } > $(1)/$(2).log 2>&1; status=$$?; \
	  summary=$$(if [ $$status -eq 0 ]; then grep -hE '^(PASS|FAIL|OPEN|SIGNOFF) ' $(1)/$(2).log; \
	    else echo "$(2): end of $(1)/$(2).log"; tail -n 40 $(1)/$(2).log; fi; \
	    echo "$(2): exit $$status after $$(($$(date +%s) - start)) s"); \
	  printf '%s\n' "$$summary"; exit $$status
endef

ci_step = $(call logged_step,$(CI_LOGS),$(1),$(2))

# Two phases
# Only steps that read finished files run side by side, and the flow's stages stay serial, since
# a parallel make once started a stage before its input was written. In the first phase the flow
# and the early check of iex (NUM_CORES each) run beside the two function runs, and the speed
# grade's flow (GRADE_CORES) and early check (GRADE_EARLY_CORES) follow revision 1's function run
# in its chain, so that they overlap the iex flow's later stages. The second phase holds the
# routed layout's checks (NUM_CORES, SLACK_CORES, ROUTING_CORES). The flows set when the second
# phase starts, and the routing check, the longest step of the second, when it ends.
# CI deletes what no later step reads, the stages' own databases as each is saved and, between
# the phases, the speed grade's flow folder and the early checks' folders, and prints the build's
# size after each phase.
ci: export PRUNE_FLOW = 1
ci:
	$(MAKE) -j 3 ci-function ci-function-rev1 ci-flow
	rm -rf build/$(GRADE)/orfs build/signoff/ci_early build/signoff/ci_grade_early
	@du -sh build/
	$(MAKE) -j 3 ci-layout
	@du -sh build/

ci-function:
	$(call ci_step,function,$(CI_FUNCTION))

ci-function-rev1:
	$(call ci_step,rev1_sources,$(MAKE) -j 1 rev1-sources)
	$(call ci_step,function_rev1,$(CI_FUNCTION_REV1))
	$(call ci_step,function_grade,$(CI_FUNCTION_GRADE))
	$(call ci_step,grade_place,$(MAKE) -j 1 grade-place)
	$(MAKE) -j 2 ci-grade-early ci-grade-route

# The speed grade's flow through detailed routing, with its early check from placement on
ci-grade-early:
	$(call ci_step,grade_early,signoff run signoff/$(GRADE).toml -D build=build/$(GRADE) -j $(GRADE_EARLY_CORES) \
	  --early build/$(GRADE)/place/iex_place.def --out build/signoff/ci_grade_early)

ci-grade-route:
	$(call ci_step,grade_route,$(MAKE) -j 1 grade-route)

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

# Sign-off
# Every stage to GDS and the views of each layout, the whole sign-off run of each name and the
# project's own checks of what the command does not measure, on each layout. Release 1.1's layout
# and revision 1's ECO on it share one build folder and run in one chain; the speed grade has a
# folder of its own and runs beside it. In each chain the stages stay serial, the sign-off runs
# start once their layouts are complete, each at SIGNOFF_CORES threads with its own folder, and the
# own checks follow them. Each step writes its own log in build/release and prints its verdict
# lines when it ends. The whole runs write their main figures to runs/signoff.csv, which CI's
# partial runs are then held to.
SIGNOFF_CORES ?= 4
RELEASE_LOGS = build/release
SIGNOFF_WHOLE = signoff run signoff/$(1).toml -D build=build/$(2) -j $(SIGNOFF_CORES) --record --out build/signoff/$(1)

# Two whole sign-off runs at most at once
# A whole run of this block took up to about 20 GB at its peak, so three at once could exhaust the
# machine's memory. Each run waits for one of two slots, held by a lock file.
in_signoff_slot = ( mkdir -p $(RELEASE_LOGS); while :; do for slot in 1 2; do \
                      flock -n -E 75 $(RELEASE_LOGS)/signoff_slot$$slot $(1); status=$$?; \
                      [ $$status -ne 75 ] && exit $$status; done; sleep 30; done )

.PHONY: signoff-release signoff-grade signoff-iex signoff-iex_rev1 signoff-$(GRADE) compare-grade-abstract

signoff:
	@echo "signoff: started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 1 rev1-sources check-grade-constraints \
	  && $(MAKE) --no-print-directory -j 2 signoff-release signoff-grade \
	  && $(MAKE) --no-print-directory compare-grade-abstract; status=$$?; \
	  echo "signoff: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

signoff-release:
	$(call logged_step,$(RELEASE_LOGS),iex_layouts,$(MAKE) -j 1 views rev1-views)
	$(MAKE) --no-print-directory -j 2 signoff-iex signoff-iex_rev1
	$(call logged_step,$(RELEASE_LOGS),iex_checks,$(MAKE) -j 1 check-layout checks check-views)
	$(call logged_step,$(RELEASE_LOGS),iex_rev1_checks,$(MAKE) -j 1 rev1-check-layout rev1-checks rev1-check-views)

signoff-grade:
	$(call logged_step,$(RELEASE_LOGS),$(GRADE)_layout,$(GRADE_MAKE) -j 1 views)
	$(MAKE) --no-print-directory signoff-$(GRADE)
	$(call logged_step,$(RELEASE_LOGS),$(GRADE)_checks,$(GRADE_MAKE) -j 1 check-layout checks check-views)

# The grade's abstract must equal release 1.2's in outline, pins and supply shapes
compare-grade-abstract:
	python3 scripts/views/compare_lef.py build/iex/rev1/views/iex.lef build/$(GRADE)/views/iex.lef

signoff-iex:
	$(call logged_step,$(RELEASE_LOGS),iex_signoff,$(call in_signoff_slot,$(call SIGNOFF_WHOLE,iex,iex)))

signoff-iex_rev1:
	$(call logged_step,$(RELEASE_LOGS),iex_rev1_signoff,$(call in_signoff_slot,$(call SIGNOFF_WHOLE,iex_rev1,iex)))

signoff-$(GRADE):
	$(call logged_step,$(RELEASE_LOGS),$(GRADE)_signoff,$(call in_signoff_slot,$(call SIGNOFF_WHOLE,$(GRADE),$(GRADE))))

clean:
	rm -rf $(BUILD)

# Saving a stage: its database, constraints and a DEF copy
define save_stage
	cp $(FLOW_RESULTS)/$(1).odb $(BUILD)/$(2)/iex_$(2).odb
	cp $(FLOW_RESULTS)/$(1).sdc $(BUILD)/$(2)/iex_$(2).sdc
	$(FLOW_MAKE) $(1).odb.def
	mv $(FLOW_RESULTS)/$(1).odb.def $(BUILD)/$(2)/iex_$(2).def
endef

# Stage databases that no later stage reads
# With PRUNE_FLOW = 1, as CI sets it, each stage deletes them once it is saved, since a CI run
# that built two layouts side by side ran out of disk. A stage that restarts later takes its
# input from the saved copy of the stage before.
prune_results = $(if $(filter 1,$(PRUNE_FLOW)),cd $(FLOW_RESULTS) && rm -f $(1))
restore_input = test -f $(FLOW_RESULTS)/$(1) || cp $(BUILD)/$(2)/iex_$(2).odb $(FLOW_RESULTS)/$(1)

# Timing of a saved stage at SS in the functional mode
define stage_timing
	$(call LAYOUT_RUN,flow/report_timing.tcl) STAGE=$(1) REPORT=$(CURDIR)/$(REPORT_DIR)/$(2)_timing.rpt
	sed -n 2,9p $(REPORT_DIR)/$(2)_timing.rpt
endef
