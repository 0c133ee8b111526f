# Tool commands for the Makefile: synthesis, layout, simulation and equivalence

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib

# Versions, so that a new tool redoes its stages
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1)

# Synthesis
# An empty SAMPLE_W keeps the RTL's default.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) SAMPLE_W=$(SAMPLE_W) THREADS=$(THREADS) SDC_FILE=$(SDC_FUNC) MACRO=$(MACRO) \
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
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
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
xcheck_simulate = $(CHECK_SIM) --top xcheck_tb $(XCHECK_BENCH) $(1) +label=$(2)

# Layout hooks with the layout tool's own commands
LAYOUT_HOOK_FILES := tools/hooks/route_trunks.tcl tools/hooks/cts_tree.tcl
LAYOUT_HOOKS = ROUTE_HOOK=$(abspath tools/hooks/route_trunks.tcl) CTS_HOOK=$(abspath tools/hooks/cts_tree.tcl)

# Per-net layers of a change in metal alone
METAL_LAYER_HOOK_FILE := tools/hooks/metal_change_layers.tcl
METAL_LAYER_HOOK = METAL_LAYER_HOOK=$(abspath $(METAL_LAYER_HOOK_FILE))

# Port VCD of the workload run and power estimates of a layout stage
# The estimates do not make their stage's database, so that they never start a layout
# run. A missing database fails them.
.PHONY: workload-vcd power-estimate glitch-estimate

WORKLOAD_DIR := $(BUILD)/workload
WORKLOAD_VCD := $(WORKLOAD_DIR)/ports.vcd
WORKLOAD_SIMULATE = poppy sim --top $(BENCH_TOP) --top port_dump --seed $(SEED) --threads 4 --build-threads 4 \
                    $(SIM_MODELS) $(BENCH_FILES) tests/power/port_dump.sv $(RTL) +test=workload +period_ns=$(CLK_CORE_PERIOD) +port_vcd=$(WORKLOAD_VCD)

$(WORKLOAD_VCD): $(DESIGN_FILE) $(RTL) $(BENCH_FILES) tests/power/port_dump.sv
	@mkdir -p $(@D)
	@rm -f $@
	@$(call checked_run,$(WORKLOAD_DIR)/workload.log,$(WORKLOAD_SIMULATE),BENCH)
	@test -s $@ || { echo "workload-vcd: the run wrote no $@"; exit 1; }
	@ls -l $@

workload-vcd: $(WORKLOAD_VCD)

# make power-estimate STAGE=4_place|5_cts|6_route|final, and for the final layout
# SPEF=FILE to take an extracted SPEF in place of the global-route estimate
STAGE ?=
SPEF ?=
POWER_SCOPE ?= $(BENCH_TOP)/dut
POWER_HOOK := tools/hooks/power_activity.tcl
power_estimate = POWER_STAGE=$(STAGE) POWER_SPEF=$(SPEF) POWER_VCD=$(WORKLOAD_VCD) POWER_SCOPE=$(POWER_SCOPE) \
                 POWER_GLITCH=$(1) POWER_HOOK=$(abspath $(POWER_HOOK)) FLOW_BUILD=$(BUILD) THREADS=$(THREADS) \
                 SDC_FILE=$(SDC_FUNC) $(call layout_run,power_$(STAGE)$(2),scripts/power_estimate.tcl)
power_total = grep -E '^POWER total [0-9.]+ mW' $(1) | awk '$$3 > 0 {found = 1} END {exit !found}' || \
              { echo "$(1) holds no total"; exit 1; }

power-estimate: $(WORKLOAD_VCD) | $(LOGS)
	$(call power_estimate,0,)
	@$(call power_total,$(BUILD)/reports/power_$(STAGE).rpt)

glitch-estimate: $(WORKLOAD_VCD) | $(LOGS)
	$(call power_estimate,1,_glitch)
	@$(call power_total,$(BUILD)/reports/power_$(STAGE)_glitch.rpt)

# Wrap test of the event time: the RTL with the accepted-beat count forced close to 2**32
WRAP_SIMULATE = $(CHECK_SIM) --top event_time_wrap_tb $(WRAP_FILES) $(RTL) +period_ns=$(CLK_CORE_PERIOD)
# Saturation of the window sums, with the block's RTL built at 5 bits by the test
SATURATION_SIMULATE = $(CHECK_SIM) --top saturation_tb $(SATURATION_FILES) $(RTL) +period_ns=$(CLK_CORE_PERIOD)
