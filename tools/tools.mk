SYNTHESIZER ?= gatesyn
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

# synthesis
# The first Vt gives the flops and the clock gates. Sign-off allows at most 35%
# of the cells in SLVT.
SYNTH_VTS ?= LVT RVT SLVT
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib

# A second argument gives the defines, a third the constraints (default
# FLOW_SDC).
define synthesize
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VTS="$(patsubst %VT,%,$(SYNTH_VTS))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(1)" SYNTH_DEFINES="$(2)" SYNTH_SDC=$(if $(3),$(3),$(FLOW_SDC)) \
	  $(SYNTHESIZER) --run-record $(@D)/run.json tools/synth.tcl $(@D) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log
endef

$(SYNTH_NETLIST): $(call content,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl)
	$(call synthesize,$(RTL_FILES))

# equivalence
comma := ,
empty :=
space := $(empty) $(empty)

# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. The scan
# outputs are taken off both sides, and scan_en is held low, so the netlist is
# compared in functional use. With two clocks the pulse rule must be off, so
# the crossings rest on sign-off's own check. Where the reference holds open
# values, the netlist may take any of them.
EQ_DIR ?= $(BUILD)/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(BUILD)/synth/stages
EQ_RTL ?= $(RTL_FILES)
EQ_DEFINES ?=

eq: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTHESIZER) ref --top skd_top $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  $(addprefix -D ,$(EQ_DEFINES)) --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: skd_top" \
	  "verilog_design2_top: skd_top" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > eq.log 2>&1; \
	  status=$$?; tail -5 eq.log; exit $$status

# simulation
# The simulator runs the bench in four states, once for each run of
# design.json.
SIM_DIR ?= $(BUILD)/bench/sim

bench-sim: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(BENCH_RUNS) | while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(SIMULATOR) sim $(addprefix +define+,$(BENCH_DEFINES)) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 $$run +period_ns=$(CORE_PERIOD_NS) \
	    > $(SIM_DIR)/$$name.log 2>&1 || { tail -20 $(SIM_DIR)/$$name.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(SIM_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log \
	    || { tail -20 $(SIM_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: pass"; \
	done

# The line buffer's unit bench in four states, where read data that the
# macro model leaves unknown shows as unknown instead of a random value.
UNIT_SIM_DIR ?= $(BUILD)/line_buffer/four_state
LINE_BUFFER_SOURCE ?= rtl/skd_line_buffer.sv
LINE_BUFFER_UNIT_FILES = rtl/skd_pkg.sv rtl/skd_clock_gate.sv rtl/skd_sram.sv tb/models/fakeram_256x128.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LINE_BUFFER_SOURCE) \
  tests/unit/line_buffer_tb.sv

.PHONY: unit-sim
unit-sim: $(LINE_BUFFER_UNIT_FILES)
	mkdir -p $(UNIT_SIM_DIR)
	$(SIMULATOR) sim $(LINE_BUFFER_UNIT_FILES) --top line_buffer_tb --timescale 1ns/1ps --seed 1 +seed=1 \
	  > $(UNIT_SIM_DIR)/line_buffer.log 2>&1 || { grep -v ': warning:' $(UNIT_SIM_DIR)/line_buffer.log | tail -20; exit 1; }
	grep 'steps compared, 0 failed' $(UNIT_SIM_DIR)/line_buffer.log

# place and route
ifneq ($(wildcard tools/laypnr.mk),)
include tools/laypnr.mk
endif

# mutant survivors
include tools/survivors.mk
