# Tool commands for the Makefile: synthesis, layout, simulation and equivalence

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Versions, so that a new tool redoes its stages
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1)

# Synthesis
# An empty SAMPLE_W keeps the RTL's default.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) SAMPLE_W=$(SAMPLE_W) THREADS=$(THREADS) SDC_FILE=$(SDC_FUNC) \
             DESIGN_FILES="$(RTL)" gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout: one stage script, or any other script that runs in the layout tool
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
layout_run = $(LAYOUT) -log $(LOGS)/$(1).log $(2)
layout_stage = $(call layout_run,$(1),$(FLOW_DIR)/$(1).tcl)

# Simulation of the testbench on the RTL, with the kit's models of the clock
# gate and the SRAM
SIM_MODELS := -DFUNCTIONAL -nospecify \
              -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
SIMULATE = poppy sim --top $(BENCH_TOP) --seed $(SEED) $(SIM_MODELS) $(BENCH_FILES) $(RTL) $(BENCH_ARGS)

# Equivalence of the placed netlist with the RTL
# The reference leaves out the scan outputs, which the RTL ties low and scan
# stitching rewires.
EQ_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
               $(if $(SAMPLE_W),-G SAMPLE_W=$(SAMPLE_W)) --remove-port scan_out --threads $(THREADS) \
               --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL)
EQ_JOB_TEMPLATE := tools/eqcheck.yaml
EQ_JOB = sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
         $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml
EQUIVALENCE = cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml
empty :=
space := $(empty) $(empty)
comma := ,

# Scan shift and four-state reset checks
# Both run the kit's cell models without timing and the SRAM's functional model.
CHECK_SIM = poppy sim --seed $(SEED) --threads 4 --build-threads 4 $(SIM_MODELS)
SCAN_SIMULATE = $(CHECK_SIM) --top scan_shift_tb -I $(SCAN_SIM_DIR) tests/scan/scan_shift_tb.sv $(GATE_NETLIST)
xcheck_simulate = $(CHECK_SIM) --top xcheck_tb tests/xcheck/xcheck_tb.sv $(1) +label=$(2)

# Layout hooks with the layout tool's own commands
LAYOUT_HOOK_FILES := tools/hooks/route_trunks.tcl tools/hooks/cts_tree.tcl
LAYOUT_HOOKS = ROUTE_HOOK=$(abspath tools/hooks/route_trunks.tcl) CTS_HOOK=$(abspath tools/hooks/cts_tree.tcl)
