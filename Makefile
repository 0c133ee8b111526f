# Messina-PAC, RTL to GDS

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := messina_pac
# The block: the eight-macro block, the derivative with four 256x32 macros
# (make BLOCK=messina_pac_w32 ...) or the speed grade at 166.4 MHz (make
# BLOCK=messina_pac_f166 ...). All have the top module messina_pac.
BLOCK ?= messina_pac
DESIGN_FILE := $(or $(word 2,$(subst :, ,$(filter $(BLOCK):%,messina_pac_w32:design_w32.json messina_pac_f166:design_f166.json))),design.json)
BUILD := build/$(BLOCK)
SYNTH_DIR ?= $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW_DIR ?= flow
THREADS ?= 8
SAMPLE_W ?=
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
export FLOW_BLOCK := $(BLOCK)
# A recorded release run: make signoff SIGNOFF_ARGS='--record --release'
SIGNOFF_ARGS ?=

design_key = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_FILE)"))$(1); print(value if isinstance(value, str) else " ".join(value))')
RTL := $(call design_key,["files"])
BENCH_TOP := $(call design_key,["bench"]["top"])
BENCH_FILES := $(call design_key,["bench"]["files"])
MACRO := $(call design_key,["macros"])
# clk_core's period is the level's, from its design file; the constraints read it
export CLK_CORE_PERIOD := $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"] if c["port"] == "clk_core"])')
SEED ?= 1
BENCH_ARGS ?= +test=workload

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FLOW := constraints/flow.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW) constraints/core_period.sdc constraints/common.sdc constraints/crossings.sdc

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts route eco finish views equivalence early place-check yield-rules yield-report yield-probe place-timing clock-report scan-timing doc-figures port-requirements-probe power-breakdown \
        power-with-glitches power-with-glitches-probe \
        floorplan-check floorplan-probe macro-paths bench ci ci-steps signoff signoff-layout change-paths sim clean FORCE \
        frozen-start eco-base eco-source eco-synth eco-change eco-layout eco-signoff eco-ci eco-exceptions eco-figures wrap-probe \
        ci-bench bench-standin ci-derivative ci-speed-grade ci-release-1-4 signoff-eight signoff-derivative signoff-speed-grade power-compare resets-standin resets-standin-probe fold-proof fold-equivalence metal-base metal-archive metal-commit metal-change metal-source metal-synth metal-signoff metal-report metal-ci metal-figures metal-change-probe \
        speed-base speed-archive speed-change speed-report speed-figures reg-latency reg-latency-probe

all: finish

# Stamps
# A stage redoes when the content of its inputs or its settings change, not
# their dates. Each stamp holds the hashes and is rewritten only on a change.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp_rule,$(SYNTH_DIR)/synth.sha,$(DESIGN_FILE) $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) constraints/core_period.sdc constraints/common.sdc constraints/crossings.sdc,$(SAMPLE_W) $(CLK_CORE_PERIOD) $(TOOL_VERSIONS)))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE)

synth: $(SYNTH_DIR)/synth.v
	@cat $(SYNTH_DIR)/cell_summary.txt

# Layout stages, each from the checkpoint of the one before
STAGES := floorplan pdn place cts route eco finish
STAGE_SCRIPTS := $(addprefix $(FLOW_DIR)/,$(addsuffix .tcl,$(STAGES)))
FLOW_COMMON := $(filter-out $(STAGE_SCRIPTS) $(FLOW_DIR)/change.tcl $(FLOW_DIR)/metal_change.tcl,$(wildcard $(FLOW_DIR)/*.tcl $(FLOW_DIR)/*.py)) $(LAYOUT_HOOK_FILES)
LAYOUT_ENV = FLOW_BUILD=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_FLOW) $(LAYOUT_HOOKS)

# A stage that ends without error must still have written every file it owes
written = for file in $(1); do test "$$file" -nt $< || { echo "$$file was not written"; exit 1; }; done

# $(call layout_rule,STAGE,OUTPUTS,CHECKPOINT IN)
define layout_rule
$(call stamp_rule,$(STAMPS)/$(1).sha,$(FLOW_DIR)/$(1).tcl $(FLOW_COMMON) $(SDC_ALL) $(3),$(CLK_CORE_PERIOD) $(TOOL_VERSIONS))

$(2) &: $(STAMPS)/$(1).sha | $(LOGS)
	$$(LAYOUT_ENV) $$(call layout_stage,$(1))
	@$$(call written,$(2))
endef

$(LOGS):
	mkdir -p $@

FINAL := $(addprefix $(BUILD)/final/final.,odb def v gds)
# In the layout of an engineering change, the routed database comes from the change stage
# (make eco-change), and make never builds one of its own there.
ECO_LAYOUT ?=
ifeq ($(ECO_LAYOUT),)
$(eval $(call layout_rule,floorplan,$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def,$(SYNTH_DIR)/synth.v))
$(eval $(call layout_rule,pdn,$(BUILD)/3_pdn.odb $(BUILD)/3_pdn.def,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_rule,place,$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v,$(BUILD)/3_pdn.odb))
$(eval $(call layout_rule,cts,$(BUILD)/5_cts.odb $(BUILD)/5_cts.def,$(BUILD)/4_place.odb))
$(eval $(call layout_rule,route,$(BUILD)/6_route.odb $(BUILD)/6_route.def,$(BUILD)/5_cts.odb))
else
$(BUILD)/6_route.odb:
	@echo "$@ comes from the change stage: run make eco-change"; exit 1
endif
# In the layout of a change in metal alone, the final layout is the change on the released
# final database (METAL_START), followed by the finish stage
METAL_LAYOUT ?=
ifeq ($(METAL_LAYOUT),)
$(eval $(call layout_rule,eco,$(BUILD)/6_eco.odb $(BUILD)/6_eco.def,$(BUILD)/6_route.odb scripts/trunk_spacing.tcl))
$(eval $(call layout_rule,finish,$(FINAL),$(BUILD)/6_eco.odb))
else
$(eval $(call stamp_rule,$(STAMPS)/metal_change.sha,$(FLOW_DIR)/metal_change.tcl $(FLOW_DIR)/finish.tcl $(FLOW_COMMON) $(SDC_ALL) $(METAL_LAYER_HOOK_FILE) $(METAL_CHANGE) $(METAL_CHANGE_SOURCES) $(METAL_START)/final.def $(METAL_CHAINS),$(CLK_CORE_PERIOD) $(TOOL_VERSIONS)))

$(FINAL) &: $(STAMPS)/metal_change.sha | $(LOGS)
	rm -rf $(BUILD)/final $(BUILD)/6_eco.odb $(BUILD)/6_eco.def
	$(LAYOUT_ENV) $(METAL_LAYER_HOOK) METAL_START=$(METAL_START) METAL_CHANGE=$(METAL_CHANGE) METAL_CHAINS=$(METAL_CHAINS) \
	  $(call layout_run,metal_change,$(FLOW_DIR)/metal_change.tcl)
	$(LAYOUT_ENV) $(call layout_stage,finish)
	@$(call written,$(FINAL))
endif

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(FINAL)

# Hand-off views
HANDOFF := $(BUILD)/handoff
$(eval $(call stamp_rule,$(STAMPS)/views.sha,$(FLOW_DIR)/views.tcl $(FLOW_COMMON) $(SDC_ALL) scripts/flatten_sdc.py scripts/check_abstract.tcl scripts/check_views.tcl signoff/$(BLOCK).limits.toml $(FINAL),$(CLK_CORE_PERIOD) $(TOOL_VERSIONS)))

# Each corner's timing view is written in a session of its own, so that no
# other corner's delays leak into it.
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/views.sha | $(LOGS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	python3 scripts/flatten_sdc.py $(SDC_FUNC) > $(HANDOFF)/$(DESIGN)_func.sdc
	python3 scripts/flatten_sdc.py $(SDC_SHIFT) > $(HANDOFF)/$(DESIGN)_shift.sdc
	python3 scripts/flatten_sdc.py --no-drivers $(SDC_FUNC) > $(BUILD)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  FLOW_BUILD=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(BUILD)/views.sdc HANDOFF=$(HANDOFF) VIEW_CORNER=$$corner \
	    $(call layout_run,views_$$corner,$(FLOW_DIR)/views.tcl); \
	done
	cp $(BUILD)/final/final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/final/final.gds $@
	@$(call written,$(VIEW_FILES))
	ABSTRACT_LEF=$(HANDOFF)/$(DESIGN).lef ABSTRACT_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  $(call layout_run,check_abstract,scripts/check_abstract.tcl)
	FLOW_BUILD=$(BUILD) HANDOFF=$(HANDOFF) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) scripts/check_views.tcl
	cp $(BUILD)/reports/view_check.rpt $(HANDOFF)/$(DESIGN)_view_check.rpt
	$(MAKE) --no-print-directory yield-report
	cp $(BUILD)/reports/yield_rules.rpt $(HANDOFF)/$(DESIGN)_yield_rules.rpt

views: $(HANDOFF)/$(DESIGN).gds
	@ls $(HANDOFF)

# Pictures and the pin table of the documents, from the final layout and its abstract.
# Their outputs are committed, with the suffix _w32 for the derivative's.
FIGURE_SUFFIX := $(patsubst $(DESIGN)%,%,$(BLOCK))

doc-figures: $(HANDOFF)/$(DESIGN).gds spare-report
	cp $(BUILD)/final/final.png doc/images/layout$(FIGURE_SUFFIX).png
	cp $(BUILD)/reports/spares.png doc/images/spares$(FIGURE_SUFFIX).png
	python3 scripts/placement_picture.py $(BUILD)/final/final.def doc/images/placement$(FIGURE_SUFFIX).png
	python3 scripts/pin_table.py $(HANDOFF)/$(DESIGN).lef doc/pin_table$(FIGURE_SUFFIX).rst
	python3 scripts/port_requirements.py $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_fast.lib \
	  doc/port_requirements$(FIGURE_SUFFIX).rst

# The input-requirements table fails on a fast view whose rxa_valid has lost its hold arc
port-requirements-probe: $(HANDOFF)/$(DESIGN).gds
	mkdir -p $(PROBE_DIR)
	sed '/pin("rxa_valid")/,/hold_rising/ s/timing_type : hold_rising/timing_type : removal_rising/' \
	  $(HANDOFF)/$(DESIGN)_fast.lib > $(PROBE_DIR)/bad_fast.lib
	if python3 scripts/port_requirements.py $(HANDOFF)/$(DESIGN)_slow.lib $(PROBE_DIR)/bad_fast.lib \
	    $(PROBE_DIR)/port_requirements.rst > $(PROBE_DIR)/port_requirements.out 2>&1; then \
	  echo "port-requirements-probe: the table passed a view without a hold arc"; exit 1; fi
	cat $(PROBE_DIR)/port_requirements.out
	grep -q "^PORT-REQUIREMENTS FAIL: rxa_valid has no hold_rising arc" $(PROBE_DIR)/port_requirements.out
	@echo "port-requirements-probe: the table fails the bad view"

# Checks on the placed design
$(eval $(call stamp_rule,$(STAMPS)/place_check.sha,scripts/check_place.tcl $(FLOW_COMMON) $(SDC_ALL) $(BUILD)/4_place.odb,$(CLK_CORE_PERIOD) $(TOOL_VERSIONS)))

$(BUILD)/reports/place_checks.rpt: $(STAMPS)/place_check.sha | $(LOGS)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) FLOW_CONFIG=$(FLOW_DIR)/config.tcl REPORT=$@ $(call layout_run,place_check,scripts/check_place.tcl)
	@grep -qx 'RESULT PASS' $@

place-check: $(BUILD)/reports/place_checks.rpt

floorplan-check: $(BUILD)/2_floorplan.def $(BUILD)/4_place.def
	$(LAYOUT_ENV) $(call layout_run,check_floorplan,scripts/check_floorplan.tcl)

# The derivative's floorplan check on its placed layout with bank 2's macro moved 50 um east,
# out of its column. The check must fail it on the macro positions.
floorplan-probe: $(BUILD)/4_place.def
	mkdir -p $(PROBE_DIR)
	awk '/u_bank2\.u_memory\.u_sram\.u_macro .* FIXED/ { $$7 += 50000 } { print }' $< > $(PROBE_DIR)/moved_macro.def
	if $(LAYOUT_ENV) CHECK_PLACED_DEF=$(PROBE_DIR)/moved_macro.def $(call layout_run,floorplan_probe,scripts/check_floorplan.tcl) \
	    > $(PROBE_DIR)/floorplan_probe.out 2>&1; then echo "floorplan-probe: the check passed a moved macro"; exit 1; fi
	grep "^FAIL" $(PROBE_DIR)/floorplan_probe.out
	grep -q "^FAIL macro_positions: banks 0 and 2 are not in one column" $(PROBE_DIR)/floorplan_probe.out
	@echo "floorplan-probe: the check fails the moved macro"

# Yield rules: the settings derived from the kit, and the report on the routed layout
yield-rules:
	tclsh scripts/derive_yield_rules.tcl flow/yield_rules.tcl

yield-report: $(FINAL) | $(LOGS)
	$(LAYOUT_ENV) $(call layout_run,yield_report,scripts/yield_report.tcl)

# Placed timing in each sign-off mode at the slow corner, with ideal clocks
place-timing: $(BUILD)/4_place.odb | $(LOGS)
	for mode in func shift; do \
	  FLOW_BUILD=$(BUILD) THREADS=$(THREADS) SDC_FILE=constraints/$$mode.sdc PLACE_MODE=$$mode \
	    $(call layout_run,place_timing_$$mode,scripts/place_timing.tcl) || exit 1; \
	done
	cat $(BUILD)/reports/4_place_func_slack.rpt $(BUILD)/reports/4_place_shift_slack.rpt

# The yield-rules report on a bad input: the final layout with one wire added 0.30 um from a
# clock trunk. The report must fail it on the trunk spacing.
PROBE_DIR := $(BUILD)/probe
yield-probe: $(FINAL) | $(LOGS)
	mkdir -p $(PROBE_DIR)
	$(LAYOUT_ENV) PROBE_DEF=$(PROBE_DIR)/spacing_probe.def $(call layout_run,spacing_probe,tests/yield/spacing_probe.tcl)
	if $(LAYOUT_ENV) YIELD_DEF=$(PROBE_DIR)/spacing_probe.def YIELD_REPORT=$(PROBE_DIR)/yield_rules.rpt \
	    $(call layout_run,yield_probe,scripts/yield_report.tcl) > $(PROBE_DIR)/yield_report.out 2>&1; then \
	  echo "yield-probe: the report passed a wire 0.30 um from a trunk"; exit 1; fi
	grep "^YIELD\|^PASS\|^FAIL" $(PROBE_DIR)/yield_report.out
	grep -q "^FAIL trunk_spacing_misses" $(PROBE_DIR)/yield_report.out
	@echo "yield-probe: the report fails the bad layout on the trunk spacing"

# Clock insertion delay, skew and utilization of the final layout, from the slow SPEF
clock-report: $(HANDOFF)/$(DESIGN).gds
	for corner in slow fast; do \
	  FLOW_BUILD=$(BUILD) CLOCK_CORNER=$$corner QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/clock_report.tcl || exit 1; \
	done

# Worst functional paths into, out of and through the logic of an engineering change
change-paths: $(HANDOFF)/$(DESIGN).gds
	for corner in slow fast; do \
	  FLOW_BUILD=$(BUILD) PATHS_CORNER=$$corner QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/change_paths.tcl || exit 1; \
	done

# Slack out of the macros' read data and into their inputs, at the slow and fast corners
# make macro-paths PATHS_STAGE=place or cts measures a stage before the final layout
PATHS_STAGE ?= final
MACRO_PATHS_INPUT := $(if $(filter final,$(PATHS_STAGE)),$(HANDOFF)/$(DESIGN).gds,$(BUILD)/$(if $(filter place,$(PATHS_STAGE)),4_place,5_cts).def)
MACRO_PATHS_REPORT := $(BUILD)/reports/macro_paths$(if $(filter final,$(PATHS_STAGE)),,_$(PATHS_STAGE)).rpt

macro-paths: $(MACRO_PATHS_INPUT)
	rm -f $(MACRO_PATHS_REPORT)
	for corner in slow fast; do \
	  FLOW_BUILD=$(BUILD) PATHS_STAGE=$(PATHS_STAGE) PATHS_CORNER=$$corner QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/macro_paths.tcl | grep "^MACRO-PATHS" | tee -a $(MACRO_PATHS_REPORT); \
	done
	test "$$(grep -c '^MACRO-PATHS PASS' $(MACRO_PATHS_REPORT))" = 2

# Shift-mode slack of the scan ports and lockup hops, at the slow and fast corners
scan-timing: $(HANDOFF)/$(DESIGN).gds
	for corner in slow fast; do \
	  FLOW_BUILD=$(BUILD) SCAN_CORNER=$$corner QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/scan_timing.tcl || exit 1; \
	done

# Sign-off power of the final layout by unit and register group
power-breakdown: | $(LOGS)
	mkdir -p $(BUILD)/reports
	python3 scripts/power_breakdown.py $(BUILD)/signoff/power/instances.tsv $(BUILD)/final/final.v \
	  > $(BUILD)/reports/power_breakdown.rst
	head -n 40 $(BUILD)/reports/power_breakdown.rst

# Sign-off power with the glitch increment of the same layout: the layout tool's estimates
# with and without glitches on the sign-off's typical SPEF. The goal is 80% of release 1.0's
# 81.69 mW by the same measure.
POWER_WITH_GLITCHES_GOAL := 65.35
TYPICAL_SPEF := $(BUILD)/signoff/parasitics/typ_1p20V_25C.spef
power_with_glitches = python3 scripts/power_with_glitches.py --signoff $(1) --plain $(2) --glitch $(3) \
                      --goal $(POWER_WITH_GLITCHES_GOAL) --pending signoff/pending

power-with-glitches: | $(LOGS)
	@test -s $(TYPICAL_SPEF) || { echo "POWER-WITH-GLITCHES FAIL: no $(TYPICAL_SPEF)"; exit 1; }
	$(MAKE) --no-print-directory power-estimate STAGE=final SPEF=$(TYPICAL_SPEF)
	$(MAKE) --no-print-directory glitch-estimate STAGE=final SPEF=$(TYPICAL_SPEF)
	$(call power_with_glitches,$(BUILD)/signoff/report.json,$(BUILD)/reports/power_final.rpt,$(BUILD)/reports/power_final_glitch.rpt) \
	  | tee $(BUILD)/reports/power_with_glitches.rpt

# The figure on bad inputs: a missing estimate, and an estimate whose energy line is cut
power-with-glitches-probe:
	mkdir -p $(PROBE_DIR)
	sed '/^Energy:/ s/ J in / J over /' $(BUILD)/reports/power_final_glitch.rpt > $(PROBE_DIR)/unparsed_glitch.rpt
	if $(call power_with_glitches,$(BUILD)/signoff/report.json,$(PROBE_DIR)/missing.rpt,$(BUILD)/reports/power_final_glitch.rpt) \
	    > $(PROBE_DIR)/power_missing.out; then echo "power-with-glitches-probe: passed a missing report"; exit 1; fi
	if $(call power_with_glitches,$(BUILD)/signoff/report.json,$(BUILD)/reports/power_final.rpt,$(PROBE_DIR)/unparsed_glitch.rpt) \
	    > $(PROBE_DIR)/power_unparsed.out; then echo "power-with-glitches-probe: passed an unparsed total"; exit 1; fi
	cat $(PROBE_DIR)/power_missing.out $(PROBE_DIR)/power_unparsed.out
	grep -q "^POWER-WITH-GLITCHES FAIL: cannot read" $(PROBE_DIR)/power_missing.out
	grep -q "^POWER-WITH-GLITCHES FAIL: .* holds no energy line" $(PROBE_DIR)/power_unparsed.out
	@echo "power-with-glitches-probe: the figure fails both bad inputs"

early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $< --out $(BUILD)/signoff-early

# Equivalence of the placed netlist with the RTL
EQ_DIR := $(BUILD)/equivalence
$(eval $(call stamp_rule,$(STAMPS)/equivalence.sha,$(DESIGN_FILE) $(RTL) $(EQ_JOB_TEMPLATE) scripts/remove_output_port.py $(BUILD)/4_place.v $(SYNTH_DIR)/synth.v,$(SAMPLE_W) $(TOOL_VERSIONS)))

$(EQ_DIR)/pass: $(STAMPS)/equivalence.sha
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE)
	python3 scripts/remove_output_port.py $(DESIGN) scan_out $(BUILD)/4_place.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB)
	$(EQUIVALENCE)
	touch $@

equivalence: $(EQ_DIR)/pass

# A netlist (FOLD_NET, with its synthesis stages) against the reference of the RTL given
fold-equivalence:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE)
	python3 scripts/remove_output_port.py $(DESIGN) scan_out $(FOLD_NET) $(EQ_DIR)/in/net.v
	cp -r $(FOLD_STAGES) $(EQ_DIR)/in/stages
	$(EQ_JOB)
	$(EQUIVALENCE)

# Testbench and continuous integration
BENCH_CHECKS := lock,design,bench,mutants,coverage
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

sim:
	$(SIMULATE)

# Register port latency (interface page, section "Register port"): a monitor beside the
# testbench's windows and search runs at the level's period fails a request that takes more
# than 8 clk_reg cycles from the edge that first samples reg_req to the edge that raises
# reg_ack, a CIR read's wait for memory apart. make reg-latency-probe shows it failing on a
# bound of 4 cycles.
REG_LATENCY_DIR := $(BUILD)/reg_latency
REG_LATENCY_LIMIT := 8
REG_LATENCY_TESTS := windows search

reg-latency:
	@mkdir -p $(REG_LATENCY_DIR)
	@status=0; for test in $(REG_LATENCY_TESTS); do \
	  $(MAKE) --no-print-directory sim SEED=1 BENCH_FILES="$(BENCH_FILES) tests/reg_latency/reg_latency_mon.sv" \
	    BENCH_TOP="$(BENCH_TOP) --top reg_latency_mon" \
	    BENCH_ARGS="+test=$$test +period_ns=$(CLK_CORE_PERIOD) +reg_latency_limit=$(REG_LATENCY_LIMIT)" \
	    > $(REG_LATENCY_DIR)/$$test.log 2>&1; \
	  grep -q "^BENCH PASS" $(REG_LATENCY_DIR)/$$test.log || { echo "REG-LATENCY FAIL: the $$test run did not pass ($(REG_LATENCY_DIR)/$$test.log)"; status=1; }; \
	  grep "^REG-LATENCY" $(REG_LATENCY_DIR)/$$test.log || { echo "REG-LATENCY FAIL: no result in $(REG_LATENCY_DIR)/$$test.log"; status=1; }; \
	  grep -q "^REG-LATENCY PASS" $(REG_LATENCY_DIR)/$$test.log || status=1; \
	done; exit $$status

reg-latency-probe:
	@if $(MAKE) --no-print-directory reg-latency REG_LATENCY_LIMIT=4 REG_LATENCY_TESTS=search REG_LATENCY_DIR=$(PROBE_DIR)/reg_latency; then \
	  echo "reg-latency-probe: a bound of 4 clk_reg cycles passed"; exit 1; fi
	@echo "REG-LATENCY-PROBE PASS: a bound of 4 clk_reg cycles fails"

# Continuous integration runs the bench, mutants, coverage and wrap test of both memory
# organizations at 7.142 ns, the saturation test at 5 bits at both periods with its probe, the
# register port's latency at both periods, the speed grade's
# bench at 6.0096 ns and the stand-in of both
# organizations at that period, the flows of the derivative and of the speed grade through
# placement with their checks, and release 1.4's flow through placement in a copy of its own
# commit, with the spare cells' report on each placed layout and its probe. The steps run in
# this order, and the first failure ends the run.
.NOTPARALLEL: ci
ci: ci-bench ci-derivative ci-speed-grade ci-release-1-4

ci-bench:
	$(MAKE) --no-print-directory BLOCK=$(DESIGN) bench event-time-wrap saturation saturation-probe reg-latency reg-latency-probe
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_w32 bench event-time-wrap saturation
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_f166 bench event-time-wrap saturation reg-latency resets-standin resets-standin-probe
	$(MAKE) --no-print-directory BLOCK=$(DESIGN) bench-standin
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_w32 bench-standin

# Stand-in for the bench, mutants and coverage at the speed grade's period, for both memory
# organizations. The testbench's resets runs cannot pass at 6.0096 ns (signoff/pending), so they
# keep 7.142 ns here and every other run takes 6.0096 ns. It is not a sign-off.
STANDIN_PERIOD := 6.0096

bench-standin:
	@mkdir -p $(BUILD)/standin
	python3 scripts/standin_design.py $(DESIGN_FILE) --period $(STANDIN_PERIOD) > $(BUILD)/standin/design.json
	signoff run $(SIGNOFF_CONFIG) -D design=$(BUILD)/standin/design.json --only $(BENCH_CHECKS) --out $(BUILD)/standin/signoff

# The speed grade's resets runs, judged apart from the testbench's stimulus check that cannot
# hold at 6.0096 ns (signoff/pending). Any other failure in them still fails.
RESETS_DIR ?= $(BUILD)/signoff-bench/bench
RESETS_LOGS = $(wildcard $(RESETS_DIR)/run.test=resets*.log)

resets-standin:
	@test -n "$(RESETS_LOGS)" || { echo "RESETS-STANDIN FAIL: no resets run in $(RESETS_DIR)"; exit 1; }
	python3 scripts/resets_standin.py $(RESETS_LOGS)

# The same on a log with a real failure of the edge-3 check written into it
resets-standin-probe:
	@test -n "$(RESETS_LOGS)" || { echo "RESETS-STANDIN FAIL: no resets run in $(RESETS_DIR)"; exit 1; }
	mkdir -p $(PROBE_DIR)
	sed '0,/^CHECK /s//BENCH FAIL at 1.000 ns: rst_core_n released 0.00 ns into a clk_core cycle: ACCEPTED is 1, expected 2\nCHECK /' \
	  "$(firstword $(RESETS_LOGS))" > $(PROBE_DIR)/resets_real_failure.log
	if python3 scripts/resets_standin.py $(PROBE_DIR)/resets_real_failure.log; then \
	  echo "resets-standin-probe: a real failure passed"; exit 1; fi
	@echo "RESETS-STANDIN-PROBE PASS: a real failure fails"

ci-speed-grade:
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_f166 place place-check spare-report-place spare-probe equivalence early floorplan-check
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_f166 macro-paths PATHS_STAGE=place

ci-derivative:
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_w32 place place-check spare-report-place spare-probe equivalence early floorplan-check \
	  floorplan-probe

# Full sign-off of the three blocks, one after the other: release 1.6 of the eight-macro block
# (release 1.4's layout from its own commit, the change in metal alone on it, the sign-off with
# the patched design and the project's own checks), the proof that the folded sources equal
# release 1.6's, then the derivative and the speed grade from this checkout
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-eight || status=1; \
	$(MAKE) --no-print-directory fold-proof || status=1; \
	$(MAKE) --no-print-directory signoff-derivative || status=1; \
	$(MAKE) --no-print-directory signoff-speed-grade || status=1; \
	exit $$status

signoff-eight: metal-signoff

signoff-derivative:
	$(MAKE) --no-print-directory -k BLOCK=$(DESIGN)_w32 signoff-layout event-time-wrap spare-report floorplan-check macro-paths

# The speed grade: release 2.1's layout with the change in metal alone (make speed-change), its
# sign-off and own checks, the change report, and the floorplan check on release 2.1's layout
signoff-speed-grade: speed-change
	status=0; \
	$(SPEED_MAKE) -k signoff-layout event-time-wrap macro-paths power-compare COMPARE_BASE=$(METAL_BUILD) || status=1; \
	$(MAKE) --no-print-directory speed-report || status=1; \
	MAKEFLAGS= $(MAKE) -C $(SPEED_BASE_DIR)/source BLOCK=$(DESIGN)_f166 floorplan-check THREADS=$(RELEASE_2_1_THREADS) || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_f166 resets-standin RESETS_DIR=$(SPEED_BUILD)/signoff/bench || status=1; \
	exit $$status

# Power by group and by rate beside release 1.6's, and the energy per accepted sample.
# COMPARE_BASE is release 1.6's build folder, which a make call with its own BUILD must pass.
COMPARE_BASE ?= $(METAL_BUILD)

power-compare:
	@test -n "$(COMPARE_BASE)" || { echo "POWER-COMPARE FAIL: no build folder of release 1.6 (COMPARE_BASE)"; exit 1; }
	python3 scripts/power_compare.py \
	  --base "Release 1.6" $(COMPARE_BASE)/signoff/power/instances.tsv $(COMPARE_BASE)/final/final.v \
	  $(COMPARE_BASE)/reports/power_final.rpt $(COMPARE_BASE)/workload/ports.vcd \
	  --new "$(BLOCK)" $(BUILD)/signoff/power/instances.tsv $(BUILD)/final/final.v \
	  $(BUILD)/reports/power_final.rpt $(WORKLOAD_VCD) > $(BUILD)/reports/power_compare.rst
	cat $(BUILD)/reports/power_compare.rst

# Sign-off of a layout
# The sign-off command first, then the project's own checks on the final netlist
# and layout, so that every failure of one run is seen.
signoff-layout: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory power-with-glitches || status=1; \
	$(MAKE) --no-print-directory yield-report || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-timing || status=1; \
	$(MAKE) --no-print-directory scan-sim xcheck GATE_NETLIST=$(BUILD)/final/final.v || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Scan shift and four-state reset checks
# A run passes only when the simulator exits with 0 and has printed its PASS line.
GATE_NETLIST ?= $(BUILD)/4_place.v
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
SCAN_SIM_DIR := $(BUILD)/scan_sim
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv

CHECK_TIMEOUT ?= 600

# $(call checked_run,LOG,COMMAND,WORD)
checked_run = status=0; timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1 || status=$$?; tail -n 12 $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(1); then \
    grep -q '^$(3) FAIL' $(1) || echo "$(3) FAIL: exit $$status and no result, see $(1)"; exit 1; \
  fi

.PHONY: scan-sim xcheck event-time-wrap event-time-wrap-probe

scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	@python3 tests/scan/chain_probes.py $(GATE_NETLIST) $(CHAIN_REPORT) $(SCAN_SIM_DIR)/chains.svh
	@$(call checked_run,$(SCAN_SIM_DIR)/scan_sim.log,$(SCAN_SIMULATE),SCAN)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@test -f $(GATE_NETLIST) || { echo "XCHECK FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	@failed=0; \
	( $(call checked_run,$(XCHECK_DIR)/rtl.log,$(call xcheck_simulate,$(RTL),rtl),XCHECK) ) || failed=$$((failed + 1)); \
	( $(call checked_run,$(XCHECK_DIR)/netlist.log,$(call xcheck_simulate,$(GATE_NETLIST),netlist),XCHECK) ) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "XCHECK FAIL: $$failed of 2 runs"; exit 1; fi; \
	echo "XCHECK PASS: 2 of 2 runs"

# Wrap of the event time, which no bench run can reach: the RTL with the count of accepted
# beats forced close to 2**32. The probe runs it on release 1.2's RTL, which has no event time.
WRAP_FILES ?= model/pac_model_pkg.sv tests/event_time/event_time_wrap_tb.sv
WRAP_DIR := $(BUILD)/event_time_wrap

event-time-wrap:
	@mkdir -p $(WRAP_DIR)
	@test -n "$(WRAP_FILES)" || { echo "WRAP FAIL: no wrap test named"; exit 1; }
	@$(call checked_run,$(WRAP_DIR)/wrap.log,$(WRAP_SIMULATE),WRAP)

# Saturation of the window sums (interface page, section "Correlation and windows"), which the
# blocks at 3 bits do not build: the test builds the block's RTL at SAMPLE_W = 5 and ends sums
# on +-32,767 and +-32,768 before saturation, saturates them at full scale, and turns back from
# saturation, in I and Q. make saturation-probe puts each one-line fault of
# tests/saturation/faults.tsv into a copy of rtl/acc_bank.sv and must see the test fail on all.
SATURATION_FILES ?= model/pac_model_pkg.sv tests/saturation/saturation_tb.sv
SATURATION_DIR ?= $(BUILD)/saturation
SATURATION_FAULT_LIST := tests/saturation/faults.tsv
SATURATION_FAULTS := $(shell grep -v '^\#' $(SATURATION_FAULT_LIST) | cut -f1)
SATURATION_PROBE := $(PROBE_DIR)/saturation
.PHONY: saturation saturation-probe

saturation:
	@mkdir -p $(SATURATION_DIR)
	@$(call checked_run,$(SATURATION_DIR)/saturation.log,$(SATURATION_SIMULATE),SAT)

saturation-probe:
	@test -n "$(SATURATION_FAULTS)" || { echo "SATURATION-PROBE FAIL: no fault in $(SATURATION_FAULT_LIST)"; exit 1; }
	@rm -rf $(SATURATION_PROBE) && mkdir -p $(SATURATION_PROBE)
	@for fault in $(SATURATION_FAULTS); do \
	  mkdir -p $(SATURATION_PROBE)/$$fault && \
	  python3 tests/saturation/make_fault.py $(SATURATION_FAULT_LIST) $$fault rtl/acc_bank.sv \
	    $(SATURATION_PROBE)/$$fault/acc_bank.sv || exit 1; \
	done
	@printf '%s\n' $(SATURATION_FAULTS) | xargs -P 3 -I FAULT sh -c \
	  '$(MAKE) --no-print-directory saturation RTL="$(patsubst rtl/acc_bank.sv,$(SATURATION_PROBE)/FAULT/acc_bank.sv,$(RTL))" \
	     SATURATION_DIR=$(SATURATION_PROBE)/FAULT > $(SATURATION_PROBE)/FAULT/probe.out 2>&1; echo $$? > $(SATURATION_PROBE)/FAULT/status'
	@status=0; for fault in $(SATURATION_FAULTS); do \
	  if [ "$$(cat $(SATURATION_PROBE)/$$fault/status 2>/dev/null)" = 0 ]; then \
	    echo "SATURATION-PROBE FAIL: the test passed fault $$fault"; status=1; \
	  elif grep -q "^SAT FAIL.*CIR lag\|^SAT FAIL.*event\|^SAT FAIL.*reads" $(SATURATION_PROBE)/$$fault/saturation.log; then \
	    echo "saturation-probe: fault $$fault fails: $$(grep -m1 '^SAT FAIL' $(SATURATION_PROBE)/$$fault/saturation.log)"; \
	  else \
	    echo "SATURATION-PROBE FAIL: fault $$fault ended without a compare failure, see $(SATURATION_PROBE)/$$fault"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "SATURATION-PROBE PASS: the test fails each of $(words $(SATURATION_FAULTS)) faults"; fi; \
	exit $$status

RELEASE_1_2 := d140939476fe82dead339089b0e6f913e5c24abd
WRAP_PROBE_RTL := $(WRAP_DIR)/release_1_2

wrap-probe:
	@mkdir -p $(WRAP_DIR)
	@git cat-file -e $(RELEASE_1_2)^{commit} 2>/dev/null || \
	  { echo "wrap-probe: this checkout does not hold release 1.2 ($(RELEASE_1_2))"; exit 1; }
	@rm -rf $(WRAP_PROBE_RTL) && mkdir -p $(WRAP_PROBE_RTL)
	@git archive $(RELEASE_1_2) rtl | tar -x -C $(WRAP_PROBE_RTL)
	@if $(MAKE) --no-print-directory event-time-wrap RTL="$(addprefix $(WRAP_PROBE_RTL)/,$(RTL))" \
	    WRAP_DIR=$(WRAP_DIR)/probe > $(WRAP_DIR)/probe.out 2>&1; then \
	  echo "wrap-probe: the wrap test passed release 1.2's RTL"; exit 1; fi
	@grep "^WRAP FAIL" $(WRAP_DIR)/probe.out | head -3
	@echo "wrap-probe: the wrap test fails release 1.2's RTL"

# Spare cells
# The report reads a layout's DEF against the block's plan (flow/spare_plan.tcl, or
# flow/spare_plan_w32.tcl for the derivative): groups by region,
# cells by type, tied inputs, unloaded outputs, flop pins, padding, fixed places and the
# distance from each logic cell to the nearest complete group. The probe runs it on a copy of
# the placed layout with one spare removed and one spare input left floating, and must see
# it fail on both.
SPARE_PLAN := $(if $(filter messina_pac_w32,$(BLOCK)),flow/spare_plan_w32.tcl,flow/spare_plan.tcl)
SPARE_REPORT = python3 scripts/spare_report.py --plan $(SPARE_PLAN) --lef $(PLATFORM_LEFS)
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(MACRO).lef
.PHONY: spare-report spare-report-place spare-probe

spare-report: $(FINAL)
	@mkdir -p $(BUILD)/reports
	$(SPARE_REPORT) --def $(BUILD)/final/final.def --report $(BUILD)/reports/spares.rpt \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --picture $(BUILD)/reports/spares.png

spare-report-place: $(BUILD)/4_place.def
	@mkdir -p $(BUILD)/reports
	$(SPARE_REPORT) --placed --def $< --report $(BUILD)/reports/spares_place.rpt

spare-probe: $(BUILD)/4_place.def
	@mkdir -p $(PROBE_DIR)
	python3 tests/spares/spare_probe_def.py $< $(PROBE_DIR)/spare_probe.def
	@if $(SPARE_REPORT) --placed --def $(PROBE_DIR)/spare_probe.def --report $(PROBE_DIR)/spares.rpt \
	    > $(PROBE_DIR)/spare_probe.out 2>&1; then \
	  echo "spare-probe: the report passed a layout with a spare removed and an input floating"; exit 1; fi
	@grep "^SPARES FAIL\|^FAIL" $(PROBE_DIR)/spare_probe.out | head -6
	@grep -q "^FAIL incomplete_groups" $(PROBE_DIR)/spare_probe.out
	@grep -q "^FAIL untied_inputs" $(PROBE_DIR)/spare_probe.out
	@echo "spare-probe: the report fails the layout on the missing spare and the floating input"

# Frozen start: release 1.2's final layout, rebuilt from its commit with its SHA-256 checked.
# Release 1.3 kept its ports, pins, pin order and outline (its own [frozen] check, run r23),
# and the release configuration's [frozen] table compares the new layout with it.
RELEASES := build/releases
RELEASE_THREADS := 8
FROZEN_START := $(RELEASES)/release_1_2/final.def
RELEASE_1_2_DEF_SHA256 := f2429fe339c1f68af869886d2844d2b9a1d141b1af802a90a963580e28e945c9

frozen-start: $(FROZEN_START)

$(FROZEN_START):
	scripts/rebuild_release.sh $(RELEASE_1_2) $(RELEASE_1_2_DEF_SHA256) $(@D) $(RELEASE_THREADS)

# Engineering change on a released layout
# A change is made on the routed database of a released commit, rebuilt with its SHA-256
# checked, and the RTL and test change is a patch that is applied to a copy of the sources:
#   make eco-signoff ECO_BASE_COMMIT=C ECO_BASE_DEF_SHA256=S ECO_PATCH=FILE
# Release 1.3 was the last change made so (commit e34f125, on release 1.2). The sign-off
# configuration signoff/messina_pac_eco.toml holds the [frozen] exceptions of the change
# at hand, which make eco-exceptions writes from the change stage's report. These rules
# belong to the top-level make only, since the change's layout and checks run as make with
# its own build folder and sources.
ifeq ($(origin BUILD),file)
ECO := build/eco
ECO_BASE := $(ECO)/base
ECO_SOURCE := $(ECO)/source
ECO_BUILD := $(ECO)/$(DESIGN)
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
eco_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))$(1)))')
ECO_RTL = $(call eco_key,["files"])
ECO_BENCH_FILES = $(call eco_key,["bench"]["files"])
ECO_THREADS := 8
ECO_BASE_COMMIT ?=
ECO_BASE_DEF_SHA256 ?=
ECO_PATCH ?=

eco_parameters = @test -n "$(ECO_BASE_COMMIT)" -a -n "$(ECO_BASE_DEF_SHA256)" -a -n "$(ECO_PATCH)" || \
  { echo "ECO FAIL: give ECO_BASE_COMMIT, ECO_BASE_DEF_SHA256 and ECO_PATCH"; exit 1; }

# The change's layout, and the flow from its RTL through placement
eco_variables = BUILD=$(1) SYNTH_DIR=$(1)/synth DESIGN_FILE=$(ECO_SOURCE)/design.json RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
                SIGNOFF_CONFIG=$(ECO_CONFIG) XCHECK_BENCH=$(ECO_SOURCE)/tests/xcheck/xcheck_tb.sv \
                WRAP_FILES="$(ECO_SOURCE)/model/pac_model_pkg.sv $(ECO_SOURCE)/tests/event_time/event_time_wrap_tb.sv"
ECO_MAKE = $(MAKE) --no-print-directory $(call eco_variables,$(ECO_BUILD)) ECO_LAYOUT=1
ECO_FLOW_MAKE = $(MAKE) --no-print-directory $(call eco_variables,$(ECO)/flow)

# Base: the released layout from its commit, with its own make and a fixed thread count
eco-base:
	$(eco_parameters)
	@if [ -f $(ECO_BASE)/final.def ] && [ "$$(cat $(ECO_BASE)/commit 2>/dev/null)" = "$(ECO_BASE_COMMIT)" ]; then \
	  echo "eco-base: $(ECO_BASE) holds $(ECO_BASE_COMMIT)"; else \
	  scripts/rebuild_release.sh $(ECO_BASE_COMMIT) $(ECO_BASE_DEF_SHA256) $(ECO_BASE) $(ECO_THREADS) && \
	  echo $(ECO_BASE_COMMIT) > $(ECO_BASE)/commit; fi

# Sources: the base commit's own with the patch on a copy, and a design.json that names the copies.
# They are taken from the base commit, because the checkout may already hold a released change,
# on which its patch no longer applies.
eco-source:
	$(eco_parameters)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive $(ECO_BASE_COMMIT) design.json rtl tb model tests | tar -x -C $(ECO_SOURCE)
	if [ -s $(ECO_PATCH) ]; then patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH); fi
	python3 scripts/eco_source.py $(ECO_SOURCE)

eco-synth: eco-source
	$(ECO_MAKE) synth

# The change on the base: the patch of the new synthesis joined to the routed database,
# placed, clocked, stitched and routed. The release's own ECO and finish stages follow.
# Synthesis runs in a make call of its own ahead of the change, whose stamp hashes its netlist.
ECO_CHANGE := $(ECO_BUILD)/change
$(eval $(call stamp_rule,$(ECO_BUILD)/stamps/change.sha,$(FLOW_DIR)/change.tcl $(FLOW_COMMON) $(SDC_ALL) scripts/eco_patch.py scripts/trunk_spacing.tcl $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_BUILD)/synth/synth.v,$(CLK_CORE_PERIOD) $(TOOL_VERSIONS)))

$(ECO_BUILD)/6_route.odb $(ECO_BUILD)/6_route.def &: $(ECO_BUILD)/stamps/change.sha
	rm -rf $(ECO_CHANGE)
	mkdir -p $(ECO_CHANGE) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	python3 scripts/eco_patch.py --new $(ECO_BUILD)/synth/synth.v --placed $(ECO_BASE)/final.v --out $(ECO_CHANGE)
	FLOW_BUILD=$(ECO_BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_FLOW) $(LAYOUT_HOOKS) ECO_START=$(ECO_BASE)/final.odb \
	  ECO_CHANGE=$(ECO_CHANGE) ECO_CHAINS=$(ECO_BASE)/scan_chains.txt \
	  $(LAYOUT) -log $(ECO_BUILD)/logs/change.log $(FLOW_DIR)/change.tcl
	@$(call written,$(ECO_BUILD)/6_route.odb $(ECO_BUILD)/6_route.def)

eco-change: eco-base eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/6_route.odb

eco-layout: eco-change
	$(ECO_MAKE) finish views

# Sign-off of the change: its [frozen] exceptions must be those of the change just built
eco-signoff: eco-layout
	python3 scripts/frozen_exceptions.py --check $(ECO_BUILD)/reports/change.rpt $(ECO_CONFIG)
	$(ECO_MAKE) -k signoff-layout change-paths event-time-wrap

# The flow from the change's RTL through placement, with its checks
eco-ci: eco-source
	$(ECO_FLOW_MAKE) bench event-time-wrap place place-check equivalence early floorplan-check

# The picture of the change, from the base's and the change's final DEFs
eco-figures:
	python3 scripts/change_picture.py $(ECO_BASE)/final.def $(ECO_BUILD)/final/final.def doc/images/change.png

# The [frozen] exceptions of the change's sign-off configuration, from the change stage's report
eco-exceptions:
	python3 scripts/frozen_exceptions.py $(ECO_BUILD)/reports/change.rpt $(ECO_CONFIG)

# Release 1.6: a change in metal alone on release 1.4's base layers
# The checkout builds release 1.4's final layout, whose SHA-256 is checked. The change file
# rewires free spare cells of that database with the commands of flow/metal_change.tcl, the
# touched nets are routed again, and the change fails rather than add, remove, resize or move a
# cell. The RTL, bench and model change is a patch on a copy of release 1.4's own sources, since
# the base layers stand on them until the next new layout. Release 1.6's change file holds
# release 1.5's and adds its own, and its patch applies after release 1.5's. Release 1.5 alone,
# which the eight-macro block no longer builds, runs at commit 02c687d.
METAL_BASE_COMMIT := 1908db94004a545a5a54d3e166065d3d3a95f52a
METAL_BASE_DEF_SHA256 := ead81d96db317b563364d344a351f7c34a517fa8571181553795e062665b1dce
# Release 1.6's final DEF, from run r39
METAL_FINAL_DEF_SHA256 := ffd0a77c6b7b50dac0d15cebfad4c40987be79ecd07a7a6b37d24d50af495416
METAL_PATCHES := eco/release_1_5.patch eco/release_1_6.patch
METAL_CHANGE := eco/release_1_6.tcl
METAL_CHANGE_SOURCES := $(abspath eco/release_1_5.tcl)
METAL := build/metal
METAL_SOURCE := $(METAL)/source
METAL_BUILD := $(METAL)/$(DESIGN)
METAL_CONFIG := signoff/$(DESIGN)_metal.toml
# The copy's own file lists, read once make metal-source has written them
metal_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SOURCE)/design.json"))$(1)))')
METAL_RTL = $(call metal_key,["files"])
METAL_BENCH_FILES = $(call metal_key,["bench"]["files"])

metal_variables = BUILD=$(METAL_BUILD) SYNTH_DIR=$(METAL_BUILD)/synth DESIGN_FILE=$(METAL_SOURCE)/design.json \
  RTL="$(METAL_RTL)" BENCH_FILES="$(METAL_BENCH_FILES)" \
  SIGNOFF_CONFIG=$(METAL_CONFIG) XCHECK_BENCH=$(METAL_SOURCE)/tests/xcheck/xcheck_tb.sv \
  WRAP_FILES="$(METAL_SOURCE)/model/pac_model_pkg.sv $(METAL_SOURCE)/tests/event_time/event_time_wrap_tb.sv" \
  METAL_LAYOUT=1 METAL_START=$(abspath $(METAL_BASE_BUILD)/final) METAL_CHANGE=$(abspath $(METAL_CHANGE)) \
  METAL_CHANGE_SOURCES="$(METAL_CHANGE_SOURCES)" METAL_CHAINS=$(abspath $(METAL_BASE_BUILD)/reports/scan_chains.txt)
METAL_MAKE = $(MAKE) --no-print-directory $(metal_variables)

# Base: release 1.4's final layout and views, built by make in a copy of release 1.4's own
# commit with its fixed thread count. The checkout's RTL and flow have moved on since (the patch
# folded into the RTL, the derivative), so they no longer build release 1.4.
METAL_BASE_DIR := build/releases/release_1_4
METAL_BASE_BUILD := $(METAL_BASE_DIR)/source/build/$(DESIGN)
RELEASE_1_4_THREADS := 8

metal-base: metal-archive
	MAKEFLAGS= $(MAKE) -C $(METAL_BASE_DIR)/source views THREADS=$(RELEASE_1_4_THREADS)
	@sha=$$(sha256sum < $(METAL_BASE_BUILD)/final/final.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(METAL_BASE_DEF_SHA256)" ]; then \
	  echo "METAL-BASE FAIL: the final DEF has SHA-256 $$sha, not release 1.4's $(METAL_BASE_DEF_SHA256)"; exit 1; fi; \
	echo "METAL-BASE PASS: the final DEF is release 1.4's ($(METAL_BASE_DEF_SHA256))"

metal-archive: metal-commit
	@if [ "$$(cat $(METAL_BASE_DIR)/commit 2>/dev/null)" != "$(METAL_BASE_COMMIT)" ]; then \
	  rm -rf $(METAL_BASE_DIR) && mkdir -p $(METAL_BASE_DIR)/source && \
	  git archive $(METAL_BASE_COMMIT) | tar -x -C $(METAL_BASE_DIR)/source && \
	  echo $(METAL_BASE_COMMIT) > $(METAL_BASE_DIR)/commit; fi

# Release 1.4's commit, which a shallow clone must first fetch
metal-commit:
	@git cat-file -e $(METAL_BASE_COMMIT)^{commit} 2>/dev/null || \
	  { [ "$$(git rev-parse --is-shallow-repository)" = true ] && git fetch -q --unshallow; } || true
	@git cat-file -e $(METAL_BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "METAL-SOURCE FAIL: this checkout does not hold release 1.4 ($(METAL_BASE_COMMIT))"; exit 1; }

# Sources: release 1.4's own, from its commit, with the patches in order
metal-source: metal-commit
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	git archive $(METAL_BASE_COMMIT) design.json rtl tb model tests | tar -x -C $(METAL_SOURCE)
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py $(METAL_SOURCE)

metal-synth: metal-source
	$(METAL_MAKE) synth

# The change and the finish stage on it, the views, and the spare report with the change's
# list of used spares, whose pins the report leaves to the change
metal-change: metal-base metal-synth
	$(METAL_MAKE) finish views
	@sha=$$(sha256sum < $(METAL_BUILD)/final/final.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(METAL_FINAL_DEF_SHA256)" ]; then \
	  echo "METAL-CHANGE FAIL: the final DEF has SHA-256 $$sha, not release 1.6's $(METAL_FINAL_DEF_SHA256)"; exit 1; fi; \
	echo "METAL-CHANGE PASS: the final DEF is release 1.6's ($(METAL_FINAL_DEF_SHA256))"
	$(SPARE_REPORT) --def $(METAL_BUILD)/final/final.def --used $(METAL_BUILD)/reports/metal_change.rpt \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --report $(METAL_BUILD)/reports/spares.rpt --picture $(METAL_BUILD)/reports/spares.png

# Change report: spares used, nets touched, wire by layer, mask layers against release 1.4's GDS,
# spares left, slack of the changed paths against release 1.4, and a picture
# CHANGE_BASE_BUILD and CHANGE_BUILD name another change's folders (make speed-report).
CHANGE_BASE_BUILD ?= $(METAL_BASE_BUILD)
CHANGE_BUILD ?= $(METAL_BUILD)

metal-report:
	python3 scripts/metal_change_report.py --start-def $(CHANGE_BASE_BUILD)/final/final.def --def $(CHANGE_BUILD)/final/final.def \
	  --start-gds $(CHANGE_BASE_BUILD)/final/final.gds --gds $(CHANGE_BUILD)/final/final.gds \
	  --change $(CHANGE_BUILD)/reports/metal_change.rpt --plan flow/spare_plan.tcl --lef $(PLATFORM_LEFS) \
	  --layers Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5 \
	  --report $(CHANGE_BUILD)/reports/metal_change_report.rst --picture $(CHANGE_BUILD)/reports/metal_change.png
	for corner in slow fast; do for step in change base; do \
	  BASE_BUILD=$(CHANGE_BASE_BUILD) FLOW_BUILD=$(CHANGE_BUILD) PATHS_CORNER=$$corner PATHS_STEP=$$step QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/metal_paths.tcl || exit 1; \
	done; done

# The full sign-off of the change, every group with the patched bench and model, and the own
# checks on the changed layout
metal-signoff: metal-change
	status=0; \
	$(METAL_MAKE) -k signoff-layout event-time-wrap || status=1; \
	$(MAKE) --no-print-directory metal-report || status=1; \
	$(MAKE) --no-print-directory metal-change-probe || status=1; \
	exit $$status

# The speed grade: a change in metal alone on release 2.1's layout
# A new layout of the mended RTL at 6.0096 ns drew 57.13 mW, and 65.41 mW with the glitch
# estimate, over the goal of 65.35 mW (run r39), where release 2.1's layout drew 56.54 and
# 64.52 mW. The mend therefore goes onto release 2.1's routed database on its spares, as release
# 1.6 goes onto release 1.4's, and the layout keeps its cells, tree and margins. The base is
# built by make in a copy of release 2.1's commit. The change's sources are this checkout's,
# which are release 2.1's with the mend, so no patch is needed.
SPEED_BASE_COMMIT := f6a2d173a9d7e9e24c23cc7f6221f77f854dd978
SPEED_BASE_DEF_SHA256 := 794b971fee4ceb1ccab75b23ac8927f611268294b1a36b49ca5efe2d61559fcf
# The speed grade's final DEF, from run r39
SPEED_FINAL_DEF_SHA256 := 77d2ba02c69c81fa76a3d986a36983b3e7308a5398665b3ace8e7ae2685c8fbf
SPEED_CHANGE := eco/speed_grade_2_2.tcl
SPEED_BASE_DIR := build/releases/release_2_1
SPEED_BASE_BUILD := $(SPEED_BASE_DIR)/source/build/$(DESIGN)_f166
SPEED_BUILD := build/speed/$(DESIGN)_f166
RELEASE_2_1_THREADS := 8
speed_variables = BLOCK=$(DESIGN)_f166 BUILD=$(SPEED_BUILD) SYNTH_DIR=$(SPEED_BUILD)/synth \
  METAL_LAYOUT=1 METAL_START=$(abspath $(SPEED_BASE_BUILD)/final) METAL_CHANGE=$(abspath $(SPEED_CHANGE)) \
  METAL_CHAINS=$(abspath $(SPEED_BASE_BUILD)/reports/scan_chains.txt)
SPEED_MAKE = $(MAKE) --no-print-directory $(speed_variables)

# Base: release 2.1's speed grade and its views, from a copy of release 2.1's commit
speed-base: speed-archive
	MAKEFLAGS= $(MAKE) -C $(SPEED_BASE_DIR)/source BLOCK=$(DESIGN)_f166 views THREADS=$(RELEASE_2_1_THREADS)
	@sha=$$(sha256sum < $(SPEED_BASE_BUILD)/final/final.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(SPEED_BASE_DEF_SHA256)" ]; then \
	  echo "SPEED-BASE FAIL: the final DEF has SHA-256 $$sha, not release 2.1's $(SPEED_BASE_DEF_SHA256)"; exit 1; fi; \
	echo "SPEED-BASE PASS: the final DEF is release 2.1's ($(SPEED_BASE_DEF_SHA256))"

speed-archive:
	@git cat-file -e $(SPEED_BASE_COMMIT)^{commit} 2>/dev/null || \
	  { [ "$$(git rev-parse --is-shallow-repository)" = true ] && git fetch -q --unshallow; } || true
	@git cat-file -e $(SPEED_BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "SPEED-BASE FAIL: this checkout does not hold release 2.1 ($(SPEED_BASE_COMMIT))"; exit 1; }
	@if [ "$$(cat $(SPEED_BASE_DIR)/commit 2>/dev/null)" != "$(SPEED_BASE_COMMIT)" ]; then \
	  rm -rf $(SPEED_BASE_DIR) && mkdir -p $(SPEED_BASE_DIR)/source && \
	  git archive $(SPEED_BASE_COMMIT) | tar -x -C $(SPEED_BASE_DIR)/source && \
	  echo $(SPEED_BASE_COMMIT) > $(SPEED_BASE_DIR)/commit; fi

# The change and the finish stage on it, the views, and the spare report with the change's list
# of used spares
speed-change: speed-base
	$(SPEED_MAKE) synth
	$(SPEED_MAKE) finish views
	@sha=$$(sha256sum < $(SPEED_BUILD)/final/final.def | cut -d' ' -f1); \
	if [ "$$sha" != "$(SPEED_FINAL_DEF_SHA256)" ]; then \
	  echo "SPEED-CHANGE FAIL: the final DEF has SHA-256 $$sha, not $(SPEED_FINAL_DEF_SHA256)"; exit 1; fi; \
	echo "SPEED-CHANGE PASS: the final DEF is the speed grade's ($(SPEED_FINAL_DEF_SHA256))"
	$(SPARE_REPORT) --def $(SPEED_BUILD)/final/final.def --used $(SPEED_BUILD)/reports/metal_change.rpt \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --report $(SPEED_BUILD)/reports/spares.rpt --picture $(SPEED_BUILD)/reports/spares.png

# Document figures of the speed grade's change. Their outputs are committed.
speed-figures:
	cp $(SPEED_BUILD)/final/final.png doc/images/layout_f166.png
	cp $(SPEED_BUILD)/reports/spares.png doc/images/spares_f166.png
	cp $(SPEED_BUILD)/reports/metal_change.png doc/images/metal_change_f166.png
	python3 scripts/placement_picture.py $(SPEED_BUILD)/final/final.def doc/images/placement_f166.png
	python3 scripts/pin_table.py $(SPEED_BUILD)/handoff/$(DESIGN).lef doc/pin_table_f166.rst
	python3 scripts/port_requirements.py $(SPEED_BUILD)/handoff/$(DESIGN)_slow.lib $(SPEED_BUILD)/handoff/$(DESIGN)_fast.lib \
	  doc/port_requirements_f166.rst

# Change report of the speed grade against release 2.1
speed-report:
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_f166 metal-report CHANGE_BASE_BUILD=$(SPEED_BASE_BUILD) CHANGE_BUILD=$(SPEED_BUILD)

# Fold of release 1.6's patches into this checkout's sources: the netlist of the eight-macro RTL
# against release 1.6's RTL, which is release 1.4's with the patches applied
FOLD_DIR := build/fold

fold-proof: metal-source
	$(MAKE) --no-print-directory synth BLOCK=$(DESIGN)
	$(MAKE) --no-print-directory fold-equivalence RTL="$(METAL_RTL)" EQ_DIR=$(FOLD_DIR) \
	  FOLD_NET=build/$(DESIGN)/synth/synth.v FOLD_STAGES=build/$(DESIGN)/synth/stages

# Document figures of the change's layout. Their outputs are committed.
metal-figures:
	cp $(METAL_BUILD)/final/final.png doc/images/layout.png
	cp $(METAL_BUILD)/reports/spares.png doc/images/spares.png
	cp $(METAL_BUILD)/reports/metal_change.png doc/images/metal_change.png
	python3 scripts/pin_table.py $(METAL_BUILD)/handoff/$(DESIGN).lef doc/pin_table.rst
	python3 scripts/port_requirements.py $(METAL_BUILD)/handoff/$(DESIGN)_slow.lib $(METAL_BUILD)/handoff/$(DESIGN)_fast.lib \
	  doc/port_requirements.rst

# Release 1.4's flow through placement with its own checks, in a copy of its commit, and the
# early sign-off of its placed layout
ci-release-1-4: metal-archive
	MAKEFLAGS= $(MAKE) -C $(METAL_BASE_DIR)/source place place-check spare-report-place spare-probe equivalence floorplan-check \
	  THREADS=$(RELEASE_1_4_THREADS)
	signoff run signoff/$(DESIGN).toml -D build=$(METAL_BASE_BUILD) --early $(METAL_BASE_BUILD)/4_place.def \
	  --out $(METAL_BASE_BUILD)/signoff-early

# Continuous integration of the change: the patched copy's bench, mutants and coverage, and its
# wrap test
metal-ci: metal-source
	$(METAL_MAKE) bench event-time-wrap

# The change on bad change files: a master that no group holds, a new cell, and spare flops
# whose clock, reset or scan pins are left on ties or join a gated leaf or a full one. Each
# must fail before anything is routed.
METAL_PROBE := $(PROBE_DIR)/metal_change
metal_probe_run = FLOW_BUILD=$(METAL_PROBE)/$(1) THREADS=$(THREADS) SDC_FILE=$(SDC_FLOW) $(LAYOUT_HOOKS) $(METAL_LAYER_HOOK) \
  METAL_START=$(METAL_BASE_BUILD)/final METAL_CHAINS=$(METAL_BASE_BUILD)/reports/scan_chains.txt METAL_CHANGE=tests/metal_change/$(1).tcl \
  $(LAYOUT) -log $(METAL_PROBE)/$(1).log $(FLOW_DIR)/metal_change.tcl > $(METAL_PROBE)/$(1).out 2>&1
METAL_PROBES := no_spare_master new_cell flop_tied flop_gated_leaf flop_full_leaf

metal-change-probe: metal-base
	@mkdir -p $(METAL_PROBE)
	@for probe in $(METAL_PROBES); do \
	  if $(call metal_probe_run,$$probe); then echo "metal-change-probe: the change passed $$probe"; exit 1; fi; \
	done
	@grep -h "^METAL-CHANGE-ERROR" $(addprefix $(METAL_PROBE)/,$(addsuffix .out,$(METAL_PROBES)))
	@grep -q "^METAL-CHANGE-ERROR: no complete spare group holds a free sg13g2_mux4_1" $(METAL_PROBE)/no_spare_master.out
	@grep -q "^METAL-CHANGE-ERROR: 1 cells added: pass_lane0_inverter" $(METAL_PROBE)/new_cell.out
	@grep -q "^METAL-CHANGE-ERROR: used spare flop .* has RESET_B on a tie" $(METAL_PROBE)/flop_tied.out
	@grep -q "^METAL-CHANGE-ERROR: used spare flop .* has SCE on a tie" $(METAL_PROBE)/flop_tied.out
	@grep -q "^METAL-CHANGE-ERROR: used spare flop .* has SCD on a tie" $(METAL_PROBE)/flop_tied.out
	@grep -q "^METAL-CHANGE-ERROR: used spare flop .* has CLK on a tie" $(METAL_PROBE)/flop_tied.out
	@grep -q "^METAL-CHANGE-ERROR: used spare flop .* has its clock on .*, gated" $(METAL_PROBE)/flop_gated_leaf.out
	@grep -q "^METAL-CHANGE-ERROR: .* already has 8 loads, the fanout limit" $(METAL_PROBE)/flop_full_leaf.out
	@echo "metal-change-probe: the change fails each bad change file"
endif
