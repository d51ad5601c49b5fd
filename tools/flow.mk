# Tools of the flow, their options and the commands that run them.
# The root Makefile includes this file and names none of the tools itself.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr

# Libraries for synthesis at SS
# LVT comes first and alone gives the flops and clock gates, so that it sets the units. RVT and
# SLVT add only combinational cells. The macro's Liberty is read last because it counts in ns and pF.
SYNTH_VT = L R SL
LOGIC_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
               OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
vt_name = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(1))))
SYNTH_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(foreach vt,$(SYNTH_VT),\
               $(foreach group,$(LOGIC_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(call vt_name,$(vt)),$(group)))) \
             $(LIB_DIR)/fakeregfile_32x46.lib
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# Cells kept out of the netlist
# The platform bars the smallest drives, scan flops and clock gates. DFFHQx4 and DFFLQx4 have
# no scan twin, and the flop with asynchronous set and reset has none either.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Synthesis run
SYNTHESIS_ENV = NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) \
                SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
                SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(RTL_FILES)" \
                SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
                SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR) \
                EDA_NO_STAMP=1 TMPDIR=/tmp
RUN_SYNTHESIS = $(SYNTHESIS_ENV) $(SYNTHESIS_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
                || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }

# Layout flow
# The stock flow runs on the layout tool. Its own synthesis is skipped: the netlist and the
# constraints are copied in and given to make as old files, so that no stage asks for Yosys.
# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
# The stock flow's make runs serially with -j 1, because its goals (do-1_synth do-floorplan)
# depend on each other only through files, and under a parallel make the floorplan started
# before the synthesized database existed.
FLOW_WORK = $(CURDIR)/$(BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/iex/base
FLOW_CONFIG ?= flow/config.mk
FLOW_MAKE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
            WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYOUT_TOOL) \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(DONT_USE)" \
            WORKLOAD_VCD=$(WORKLOAD_VCD) LAYOUT_TOOL_HOOK=$(LAYOUT_TOOL_HOOK) \
            $(FLOW_OVERRIDES) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Workload waves for the layout steps
# The layout tool prices the power of the bench's workload run while it places and repairs.
# The simulator writes the run's waves from the RTL, and each layout hook reads the ports' part
# through tools/layout_power.tcl, since the setting lasts one session.
WORKLOAD_VCD = $(CURDIR)/$(BUILD)/power/workload.vcd
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
RUN_WORKLOAD = $(SIMULATOR) sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) --seed 1 --timescale 1ns/1ps \
               $(RTL_FILES) $(BENCH_FILES) model/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_32x46.sv \
               --top iex_tb +test=workload -vcd $(WORKLOAD_VCD) > $(BUILD)/power/workload.log 2>&1 \
               || { tail -20 $(BUILD)/power/workload.log; exit 1; }
LAYOUT_TOOL_HOOK = $(CURDIR)/tools/layout_power.tcl

# Hold repair of the ECO
# By default the layout tool's hold repair also pads ends that already meet the margin, which
# on the routed layout added over a thousand buffers for five ends just under it. The ECO
# repairs only the ends that miss.
ECO_HOLD_ARGS = -hold_missed_only

# A layout tool session on a saved stage, for DEF copies and reports
LAYOUT_RUN = $(FLOW_MAKE) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

# Tools that a build needs on PATH
REQUIRED_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout python3

tools-present:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; missing=1; }; \
	done; exit $$missing
