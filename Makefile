SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := build

# content stamps
# Stages depend on their sources through stamps that change only with the
# sources' content, so a checkout laid anew redoes only the stages whose
# inputs differ.
STAMPS := $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES := $(call design,*d["files"])
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design,*d["bench"]["files"])
BENCH_DESIGN ?= design.json
BENCH_RUNS = python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"], sep="\n")'
CORE_PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
FLOW_SDC := $(call design,*d["flow"]["sdc"])

# The SRAM takes the project's own model, and the clock gate and the reset
# bypass cells the platform's.
BENCH_MODELS := tb/models/fakeram_256x128.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v

SYNTH_NETLIST := $(BUILD)/synth/skd_top.v

# Each layout is signed off at two points: the main line at 1.35 GHz
# (signoff/skd.toml) and the 1.5 GHz speed grade (signoff/skd_1500.toml),
# which differ in the period of clk. design_1500.json is generated from
# design.json by scripts/design_point.py (make design-points).
SIGNOFF_CONFIG := signoff/skd.toml
SPEED_CONFIG := signoff/skd_1500.toml
SPEED_DESIGN := design_1500.json
SPEED_PERIOD_NS := 0.6666
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(SPEED_CONFIG)
SIGNOFF_CORES ?= 4
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
SIGNOFF_SPEED := signoff run $(SPEED_CONFIG) -j $(SIGNOFF_CORES)
SIGNOFF_FLAGS ?=

# the layout that sign-off judges: the routed layout after its ECO round
SIGNOFF_LAYOUT ?= $(ECO_RESULTS)
SIGNOFF_REPORT ?= $(BUILD)/signoff/skd/report.json
SPEED_REPORT ?= $(BUILD)/signoff/skd_1500/report.json

# The hand-off views are those of the 7x7 macro, the copy's layout, at both
# points, with the copy's bench for the power runs.
VIEWS_LAYOUT ?= $(HIGHLIGHT_RESULTS)
VIEWS_REPORT ?= $(BUILD)/signoff/skd_highlight/report.json
VIEWS_SPEED_REPORT ?= $(BUILD)/signoff/skd_highlight_1500/report.json
VIEWS_BENCH_FILES ?= $(HIGHLIGHT_BENCH_FILES)
VIEWS_BENCH_DEFINES ?= CASE_FOLDER=\"$(HIGHLIGHT_CASES)\"

# The constraints count port budgets from the mean clock arrival with the
# helper that sign-off installs beside its command.
export SDC_HELPER := $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

.PHONY: all synth bench bench-verilator bench-sim eq floorplan place cts route final gds eco \
  early checks signoff ci clean design-points check-design-points

all: gds

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place cts route final gds:
	@echo "the physical flow (flow/flow.mk) is not in this checkout" >&2
	@exit 1
endif

# own checks of the final layout; the simulator's part names CHECK_DIR and the
# models that scripts.mk sets
include scripts/scripts.mk
include tools/checks.mk
include scripts/pin_table.mk
include eco/highlight.mk
include flow/views.mk
include eco/highlight_views.mk
include derivative/skd5.mk
include derivative/skd5_views.mk

# synthesis
synth: $(SYNTH_NETLIST)

# bench
# Verilator builds the bench as sign-off does, and each run of design.json
# passes only with BENCH PASS and no BENCH FAIL.
VERILATOR_DIR ?= $(BUILD)/bench/verilator
BENCH_RTL ?= $(RTL_FILES)
BENCH_DEFINES ?=

bench: bench-verilator bench-sim

bench-verilator: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR) \
	  $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }
	$(BENCH_RUNS) | while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(VERILATOR_DIR)/V$(BENCH_TOP) $$run +period_ns=$(CORE_PERIOD_NS) < /dev/null \
	    > $(VERILATOR_DIR)/$$name.log 2>&1 || { tail -20 $(VERILATOR_DIR)/$$name.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(VERILATOR_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(VERILATOR_DIR)/$$name.log \
	    || { tail -20 $(VERILATOR_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: pass"; \
	done

# sign-off
# The early run holds the constraints to the limits on the placed design, or
# on the synthesized netlist where nothing is placed yet.
EARLY_INPUT ?= $(if $(PLACED_DEF),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT)

# The final layout's own checks cover the targets that sign-off does not
# measure.
FINAL_NETLIST ?= $(SIGNOFF_LAYOUT)/6_final.v
FINAL_DEF ?= $(SIGNOFF_LAYOUT)/6_final.def

checks: $(FINAL_NETLIST) $(FINAL_DEF)
	$(MAKE) own-checks
	$(MAKE) check-floorplan LAYOUT_DEF=$(FINAL_DEF)
	$(MAKE) check-spares LAYOUT_DEF=$(FINAL_DEF)

# Sign-off judges the base layout at both points, one run at a time, then
# its own checks run; then the 7x7 macro is laid out from the copy, signed
# off at both points and checked with the copy's bench and cases; then the
# 5x5 derivative is built, signed off and checked.
HIGHLIGHT_CONFIG := signoff/skd_highlight.toml
HIGHLIGHT_SPEED_CONFIG := signoff/skd_highlight_1500.toml

signoff: $(SIGNOFF_LAYOUT)/6_final.gds $(FINAL_DEF)
	$(SIGNOFF) -D layout=$(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS)
	$(SIGNOFF_SPEED) -D layout=$(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) highlight-copy highlight-synth highlight-flow-eco
	$(MAKE) $(addprefix $(HIGHLIGHT_RESULTS)/6_final.,def v)
	signoff run $(HIGHLIGHT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(HIGHLIGHT_SPEED_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) highlight-checks
	$(MAKE) skd5-signoff

# the speed grade's design description, generated from design.json
design-points:
	python3 scripts/design_point.py --period-ns $(SPEED_PERIOD_NS) design.json $(SPEED_DESIGN)

check-design-points:
	python3 scripts/design_point.py --check --period-ns $(SPEED_PERIOD_NS) design.json $(SPEED_DESIGN)

# CI runs the flow through detailed routing, judges it by the flow's own
# reports, and proves the routed netlist, which the flow names as FLOW_NETLIST.
CI_FLOW_STAGE ?= route
FLOW_NETLIST ?= $(SYNTH_NETLIST)

# unit benches of the datapath and the control path, the damaged copies of
# the delay line and the line buffer that their benches must fail, and the
# line buffer's bench in four states
UNIT_JOBS ?= 4

.PHONY: unit
unit:
	JOBS=$(UNIT_JOBS) bash tests/unit/run.sh
	bash tests/unit/control.sh
	JOBS=$(UNIT_JOBS) bash tests/unit/delay_fails.sh
	JOBS=$(UNIT_JOBS) bash tests/unit/line_buffer_fails.sh
	$(MAKE) unit-sim

# Each step of CI prints its time, so that CI's log gives the time by step.
ci_step = @start=$$(date +%s); echo "ci step $(1)"; $(2) && echo "ci step $(1) took $$(( $$(date +%s) - start )) s"

ci:
	$(call ci_step,design-points,$(MAKE) check-design-points)
	$(call ci_step,bench,$(SIGNOFF) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
	$(call ci_step,bench-1500,$(SIGNOFF_SPEED) --only lock$(comma)design$(comma)bench --out $(BUILD)/signoff/skd_1500_ci)
	$(call ci_step,highlight-copy,$(MAKE) highlight-copy)
	$(call ci_step,highlight-bench,signoff run $(HIGHLIGHT_CONFIG) -j $(SIGNOFF_CORES) --only lock$(comma)design$(comma)bench --out $(BUILD)/signoff/skd_highlight_ci)
	$(call ci_step,unit,$(MAKE) unit)
	$(call ci_step,synth,$(MAKE) synth)
	$(call ci_step,route,$(MAKE) route check-route)
	$(call ci_step,early,$(MAKE) early)
	$(call ci_step,floorplan,$(MAKE) check-floorplan check-spare-table check-spares)
	$(call ci_step,eq,$(MAKE) eq EQ_NETLIST=$(FLOW_NETLIST))
	$(call ci_step,highlight-synth,$(MAKE) highlight-synth)
	$(call ci_step,highlight-route,$(MAKE) highlight-flow-route highlight-flow-check-route)
	$(call ci_step,highlight-early,$(MAKE) highlight-early)
	$(call ci_step,highlight-floorplan,$(MAKE) highlight-check-floorplan highlight-check-spares)
	$(call ci_step,highlight-eq,$(MAKE) highlight-eq HIGHLIGHT_EQ_NETLIST=$(HIGHLIGHT_LAYOUTS)/base/5_route.v)
	$(call ci_step,skd5-bench,$(MAKE) skd5-copy && signoff run $(SKD5_CONFIG) -j $(SIGNOFF_CORES) --only lock$(comma)design$(comma)bench --out $(BUILD)/signoff/skd5_ci)
	$(call ci_step,skd5-synth,$(MAKE) skd5-synth)
	$(call ci_step,skd5-route,$(MAKE) skd5-route skd5-check-route)
	$(call ci_step,skd5-early,$(MAKE) skd5-early)
	$(call ci_step,skd5-floorplan,$(MAKE) skd5-check-floorplan skd5-check-spare-table skd5-check-spares)
	$(call ci_step,skd5-eq,$(MAKE) skd5-eq SKD5_EQ_NETLIST=$(SKD5_FLOW_WORK)/results/asap7/skd/base/5_route.v)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/bench
