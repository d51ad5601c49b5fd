# Checks of the project beside the sign-off command, and the bad inputs they must reject

# Rules here do not take the default goal of the makefile that includes this one
checks_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build/iex
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/iex_synth.v
NUM_LANES ?= 5
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
OPENROAD ?= openroad

CHECKS = build/checks
CHECK_THREADS = 4
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The flow's last netlist is that of the last layout stage whose database is no older
# than the stage before it, so that a database left from an earlier run is not taken.
LAYOUT_STAGES = place cts route final
LAST_LAYOUT_STAGE := $(shell last=; previous=; \
  for stage in $(LAYOUT_STAGES); do \
    database=$(BUILD)/$$stage/iex_$$stage.odb; \
    [ -f $$database ] || break; \
    if [ -n "$$previous" ] && [ $$database -ot $$previous ]; then break; fi; \
    last=$$stage; previous=$$database; \
  done; echo $$last)

# Netlists of the layout databases, without the physical-only cells
define layout_netlist_rule
$(CHECKS)/netlist/iex_$(1).v: $(BUILD)/$(1)/iex_$(1).odb scripts/write_layout_netlist.tcl
	@mkdir -p $$(@D)
	@LAYOUT_DB=$$< NETLIST=$$@ $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(CHECK_THREADS) \
	  scripts/write_layout_netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_netlist_rule,$(stage))))

# Kit views
# The kit has Verilog models of its RVT cells alone, so rvt_netlist.tcl names every other
# flavor's cell by its RVT twin. The clock gate and the payload macro take the project's
# own models.
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBS = $(foreach vt,LVT RVT SLVT,\
               $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
             $(CHECK_LIB_DIR)/fakeregfile_32x46.lib
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
              model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_32x46.sv
RTL_MODELS = model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_32x46.sv
SIMULATE = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

.PHONY: checks check-equivalence check-scan check-four-state check-clock check-cases

checks: check-equivalence check-scan check-four-state check-clock

# Each check pins its own threads, so they run one after another
.NOTPARALLEL: checks

# Equivalence
# The synthesis step must write its stages (synthesize -stages $(SYNTH_DIR)/stages), which
# guide the proof. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with every input one folder below.
EQUIV_STAGE ?= $(or $(LAST_LAYOUT_STAGE),synth)
EQUIV_NETLIST ?= $(if $(filter synth,$(EQUIV_STAGE)),$(SYNTH_NETLIST),$(CHECKS)/netlist/iex_$(EQUIV_STAGE).v)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET ?= 1800
EQUIV_DIR ?= $(CHECKS)/equivalence
EQUIV_RTL_FILES ?= $(RTL_FILES)
checks_empty :=
checks_space := $(checks_empty) $(checks_empty)
checks_comma := ,
EQUIV_LIBERTY = $(subst $(checks_space),$(checks_comma)$(checks_space),$(strip $(foreach lib,$(CHECK_LIBS),'$(lib)')))

check-equivalence: $(EQUIV_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@tclsh scripts/equivalence/remove_output.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v iex scan_out
	@$(SYNTHESIS_TOOL) ref --threads $(CHECK_THREADS) --top iex -G NUM_LANES=$(NUM_LANES) $(foreach lib,$(CHECK_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; echo "FAIL equivalence: no reference"; exit 1; }
	@$(if $(EQUIV_HINTS),test -d $(EQUIV_HINTS) \
	  || { echo "FAIL equivalence: no synthesis stages in $(EQUIV_HINTS)"; exit 1; })
	@$(if $(EQUIV_HINTS),cp -rl $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages)
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(if $(EQUIV_HINTS),'in/stages')|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/eqcheck/iex.job.in > $(EQUIV_DIR)/job.yaml
	@cd "$$(readlink -f $(EQUIV_DIR))" && { $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; \
	  case $$status in \
	    0) echo "PASS equivalence: $(EQUIV_NETLIST)";; \
	    1) echo "FAIL equivalence: not equivalent (see $(EQUIV_DIR)/eqcheck.log)";; \
	    2) echo "FAIL equivalence: no answer within $(EQUIV_BUDGET) s";; \
	    *) tail -5 eqcheck.out; echo "FAIL equivalence: the check could not run (exit $$status)";; \
	  esac; exit $$status; }

# Scan shift
# The chains are traced in the stitched netlist of the last layout stage, then a random
# pattern is shifted through all of them with scan_en high and both clocks at 5 ns.
SCAN_STAGE ?= $(LAST_LAYOUT_STAGE)
SCAN_NETLIST ?= $(if $(SCAN_STAGE),$(CHECKS)/netlist/iex_$(SCAN_STAGE).v)
SCAN_DIR ?= $(CHECKS)/scan

check-scan: $(SCAN_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "FAIL scan: no layout with stitched chains in $(BUILD)"; exit 1; }
	@echo "scan: $(SCAN_NETLIST)"
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_DIR)/chains.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(CHECK_THREADS) scripts/scan/trace_chains.tcl \
	  > $(SCAN_DIR)/trace.log 2>&1; status=$$?; grep -E "^(chain|[0-9]+ flops|  |PASS|FAIL)" $(SCAN_DIR)/trace.log; \
	  test $$status -eq 0 -a -s $(SCAN_DIR)/chains.txt || { echo "FAIL scan: the chains cannot be traced"; exit 1; }
	@tclsh scripts/rvt_netlist.tcl $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@$(SIMULATE) $(CELL_MODELS) $(SCAN_DIR)/netlist.v scripts/scan/scan_shift_tb.sv --top scan_shift_tb \
	  -nospecify +scan_chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/simulation.log 2>&1; status=$$?; \
	  grep -E "^(chain|PASS|FAIL)|FAIL scan" $(SCAN_DIR)/simulation.log; \
	  test $$status -eq 0 && grep -q "^PASS scan" $(SCAN_DIR)/simulation.log \
	  || { tail -5 $(SCAN_DIR)/simulation.log; echo "FAIL scan: simulation exit $$status"; exit 1; }

# Four-state resets
# The RTL and the synthesized netlist each run twice, once with the core reset first
# and once with the APB reset first.
FOURSTATE_VIEWS ?= rtl netlist
FOURSTATE_RTL_FILES ?= $(RTL_FILES)
FOURSTATE_NETLIST ?= $(SYNTH_NETLIST)
FOURSTATE_DIR ?= $(CHECKS)/fourstate
FOURSTATE_ORDERS = core apb

fourstate_files.rtl = $(FOURSTATE_RTL_FILES) $(RTL_MODELS)
fourstate_files.netlist = $(CELL_MODELS) $(FOURSTATE_DIR)/netlist.v -nospecify

check-four-state: $(if $(filter netlist,$(FOURSTATE_VIEWS)),$(FOURSTATE_NETLIST))
	@rm -rf $(FOURSTATE_DIR)
	@mkdir -p $(FOURSTATE_DIR)
	@$(if $(filter netlist,$(FOURSTATE_VIEWS)),tclsh scripts/rvt_netlist.tcl $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/netlist.v)
	@failed=0; \
	for view in $(FOURSTATE_VIEWS); do \
	  for order in $(FOURSTATE_ORDERS); do \
	    log=$(FOURSTATE_DIR)/$$view.$$order.log; \
	    if [ $$view = rtl ]; then files="$(fourstate_files.rtl)"; else files="$(fourstate_files.netlist)"; fi; \
	    $(SIMULATE) $$files scripts/fourstate/reset_x_tb.sv --top reset_x_tb -GNUM_LANES=$(NUM_LANES) \
	      +first_reset=$$order > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^PASS fourstate" $$log; then \
	      echo "$$view, $$order reset first: $$(grep -h "core samples" $$log)"; \
	    else \
	      grep -hE "after reset|FAIL fourstate" $$log | head -12; tail -3 $$log; \
	      echo "$$view, $$order reset first: simulation exit $$status"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL fourstate"; exit 1; fi; \
	echo "PASS fourstate: $(FOURSTATE_VIEWS)"

# Clock tree
# Every mode at both corners, on the last layout. Before the clock tree exists this
# fails with "no tree". The final layout is timed with the extracted parasitics of its
# hand-off views, earlier ones with wires estimated from placement.
CLOCK_DEF ?= $(if $(LAST_LAYOUT_STAGE),$(BUILD)/$(LAST_LAYOUT_STAGE)/iex_$(LAST_LAYOUT_STAGE).def)
CLOCK_SPEF_SS ?= $(if $(filter $(BUILD)/final/iex_final.def,$(CLOCK_DEF)),$(wildcard $(BUILD)/views/iex_slow.spef))
CLOCK_SPEF_FF ?= $(if $(filter $(BUILD)/final/iex_final.def,$(CLOCK_DEF)),$(wildcard $(BUILD)/views/iex_fast.spef))
CLOCK_DIR ?= $(CHECKS)/clock

check-clock:
	@test -n "$(CLOCK_DEF)" || { echo "FAIL clock: no layout in $(BUILD)"; exit 1; }
	@echo "clock: $(CLOCK_DEF)"
	@rm -rf $(CLOCK_DIR)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CLOCK_DIR)/$$mode.$$corner.log; \
	    if [ $$corner = SS ]; then spef="$(CLOCK_SPEF_SS)"; else spef="$(CLOCK_SPEF_FF)"; fi; \
	    CHECK_DEF=$(CLOCK_DEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(OPENROAD) -exit -no_splash -no_init -threads $(CHECK_THREADS) scripts/clock/check_clock_tree.tcl \
	      > $$log 2>&1; status=$$?; \
	    grep -hE "^parasitics|^(func|shift) |^  |^(PASS|FAIL) clock" $$log; \
	    if [ $$status -ne 0 ]; then failed=1; fi; \
	    if grep -q "FAIL clock: .*no tree" $$log; then break 2; fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock"; exit 1; fi; \
	echo "PASS clock: both modes at SS and FF"

# Bad inputs
# Each case in tests/cases/checks/cases.txt gives a check a bad input, and the check
# must fail on it with its message.
CASES_DIR = $(CHECKS)/cases

check-cases: $(SYNTH_NETLIST) $(if $(LAST_LAYOUT_STAGE),$(CHECKS)/netlist/iex_$(LAST_LAYOUT_STAGE).v)
	@test -n "$(LAST_LAYOUT_STAGE)" || { echo "no layout in $(BUILD) to make the cases from"; exit 1; }
	@CHECKS_MAKE="$(CHECKS_MAKE)" CASES_DIR=$(CASES_DIR) OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CASE_NETLIST=$(CHECKS)/netlist/iex_$(LAST_LAYOUT_STAGE).v CASE_SYNTH=$(SYNTH_NETLIST) \
	  CASE_PLACED_DEF=$(BUILD)/place/iex_place.def CASE_RTL="$(RTL_FILES)" \
	  tclsh tests/cases/checks/run.tcl $(CASES)

# Hand-off views
# Each view is read back as the integration of the block reads it: the abstract LEF in
# OpenROAD, the GDS in KLayout, and the netlist with its parasitics and constraints and the
# Liberty models in OpenSTA, one corner a session. Each model's minimum period is held to the
# clock's period in the constraints of its mode and corner. The views are only read, so the target
# names no file that make could rebuild, and each script says which view is missing.
VIEW_DIR ?= $(BUILD)/views
VIEW_LAYOUT_DEF ?= $(BUILD)/final/iex_final.def
VIEW_FLOORPLAN_DEF ?= $(BUILD)/floorplan/iex_floorplan.def
VIEW_CHECKS ?= $(CHECKS)/views
VIEW_EMPTY_CELLS = fakeregfile_32x46
STA ?= sta
PYTHON ?= $(or $(PYTHON_EXE),python3)
view_libs = $(foreach vt,LVT RVT SLVT,\
              $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
            $(CHECK_LIB_DIR)/fakeregfile_32x46.lib
VIEW_ENV = VIEW_NETLIST=$(VIEW_DIR)/iex.v LAYOUT_DEF=$(VIEW_LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
           VIEW_WORK=$(VIEW_CHECKS)
VIEW_OPENROAD = $(OPENROAD) -exit -no_splash -no_init -threads $(CHECK_THREADS)
VIEW_STA = $(STA) -no_splash -threads $(CHECK_THREADS) -exit

# Runs one read-back with its log, printing its summary lines
define view_check
log=$(VIEW_CHECKS)/$(1).log; \
$(2) > $$log 2>&1; status=$$?; \
grep -hE "^(outline|[0-9]+ (ports|cells|drivers|endpoints|datapath)|Slices: [0-9]|scan_en held|clk |VDD|VSS|obstructions|iex |(func|shift) |port |model |minimum period |[a-z0-9_]+\[[0-9]+\] |  |PASS|FAIL)" $$log; \
if [ $$status -ne 0 ] || ! grep -q "^PASS" $$log; then tail -3 $$log; echo "$(1): exit $$status"; failed="$$failed $(1)"; fi
endef

.PHONY: check-views check-views-slices check-views-cases

# The netlist run of each mode and corner comes before that model's check, since the Liberty
# check compares the model with the block's own timing of the named ports in the same mode
# and at the same corner.
check-views:
	@rm -rf $(VIEW_CHECKS)
	@mkdir -p $(VIEW_CHECKS)
	@echo "views: $(VIEW_DIR), outline from $(VIEW_LAYOUT_DEF)"
	@failed=; \
	$(call view_check,lef,$(VIEW_ENV) VIEW_LEF=$(VIEW_DIR)/iex.lef $(VIEW_OPENROAD) scripts/views/check_lef.tcl); \
	$(call view_check,gds,$(VIEW_ENV) VIEW_GDS=$(VIEW_DIR)/iex.gds GDS_EMPTY_CELLS="$(VIEW_EMPTY_CELLS)" \
	  $(PYTHON) scripts/views/check_gds.py); \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(call view_libs,SS)"; else libs="$(call view_libs,FF)"; fi; \
	  for mode in func shift; do \
	    ports=$(VIEW_CHECKS)/block_ports_$${mode}_$$corner.txt; \
	    $(call view_check,netlist_$${mode}_$$corner,$(VIEW_ENV) VIEW_SPEF=$(VIEW_DIR)/iex_$$corner.spef \
	      VIEW_SDC=$(VIEW_DIR)/iex_$${mode}_$$corner.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner LIBERTY="$$libs" \
	      BLOCK_PORTS=$$ports $(VIEW_STA) scripts/views/check_netlist.tcl); \
	    $(call view_check,liberty_$${mode}_$$corner,$(VIEW_ENV) VIEW_LIBERTY=$(VIEW_DIR)/iex_$${mode}_$$corner.lib \
	      VIEW_SDC=$(VIEW_DIR)/iex_$${mode}_$$corner.sdc BLOCK_PORTS=$$ports \
	      $(VIEW_STA) scripts/views/check_liberty.tcl); \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views:$$failed"; exit 1; fi; \
	echo "PASS views: LEF, GDS, netlist with parasitics in both modes, Liberty of both modes at SS and FF within their clock periods"

# The slice placement script on the block's floorplan in a session of its own
check-views-slices:
	@mkdir -p $(VIEW_CHECKS)
	@failed=; \
	$(call view_check,slices_script,CHECK_DEF=$(VIEW_FLOORPLAN_DEF) SLICES_DEF=$(VIEW_CHECKS)/slices.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(VIEW_OPENROAD) scripts/views/place_slices.tcl); \
	$(call view_check,slices_placed,CHECK_DEF=$(VIEW_CHECKS)/slices.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(VIEW_OPENROAD) scripts/check_slices.tcl); \
	if [ -n "$$failed" ]; then echo "FAIL slice script:$$failed"; exit 1; fi

# The view checks on their bad inputs, listed in tests/cases/views/cases.txt
check-views-cases:
	@VIEW_DIR=$(VIEW_DIR) LAYOUT_DEF=$(VIEW_LAYOUT_DEF) FLOORPLAN_DEF=$(VIEW_FLOORPLAN_DEF) \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY="$(call view_libs,SS)" CASES_DIR=$(VIEW_CHECKS)/cases \
	  OPENROAD="$(VIEW_OPENROAD)" STA="$(VIEW_STA)" PYTHON="$(PYTHON)" GDS_EMPTY_CELLS="$(VIEW_EMPTY_CELLS)" \
	  tclsh tests/cases/views/run.tcl $(CASES)

.DEFAULT_GOAL := $(checks_default_goal)
