# the 7x7 macro's copy
# The highlight change lives in eco/highlight.patch, which is applied to a
# copy of the project's RTL, model, bench and cases. The main line's files
# keep release 1.4's function, which the locked bench and cases judge. The
# copy carries its own design description for each sign-off point.
HIGHLIGHT_PATCH := eco/highlight.patch
HIGHLIGHT_COPY := $(BUILD)/highlight
HIGHLIGHT_DESIGN := $(HIGHLIGHT_COPY)/skd_highlight.json
HIGHLIGHT_SPEED_DESIGN := $(HIGHLIGHT_COPY)/skd_highlight_1500.json
HIGHLIGHT_SOURCES := $(RTL_FILES) $(BENCH_FILES) tb/models/fakeram_256x128.sv $(wildcard model/*.py) \
  tests/gen_cases.py $(wildcard tests/cases/*.hex) design.json
HIGHLIGHT_RTL := $(addprefix $(HIGHLIGHT_COPY)/,$(RTL_FILES))
HIGHLIGHT_BENCH_FILES := $(addprefix $(HIGHLIGHT_COPY)/,$(BENCH_FILES))
HIGHLIGHT_CASES := $(HIGHLIGHT_COPY)/tests/cases
HIGHLIGHT_SYNTH := $(BUILD)/highlight_synth/skd_top.v

.PHONY: highlight-copy highlight-synth highlight-beats

highlight-copy: $(HIGHLIGHT_DESIGN) $(HIGHLIGHT_SPEED_DESIGN)

$(HIGHLIGHT_DESIGN): $(call content,$(HIGHLIGHT_PATCH) $(HIGHLIGHT_SOURCES) scripts/copy_design.py)
	rm -rf $(HIGHLIGHT_COPY)
	mkdir -p $(HIGHLIGHT_COPY)/tests
	cp -r rtl tb model $(HIGHLIGHT_COPY)/
	cp -r tests/cases tests/gen_cases.py $(HIGHLIGHT_COPY)/tests/
	cp design.json $(HIGHLIGHT_COPY)/
	rm -rf $(HIGHLIGHT_COPY)/model/__pycache__
	patch -p1 --no-backup-if-mismatch --forward --batch -d $(HIGHLIGHT_COPY) < $(HIGHLIGHT_PATCH)
	python3 scripts/copy_design.py --copy $(HIGHLIGHT_COPY) $@

$(HIGHLIGHT_SPEED_DESIGN): $(HIGHLIGHT_DESIGN)
	python3 scripts/copy_design.py --copy $(HIGHLIGHT_COPY) --period-ns $(SPEED_PERIOD_NS) $@

$(HIGHLIGHT_RTL) $(HIGHLIGHT_BENCH_FILES): $(HIGHLIGHT_DESIGN)

# the copy's changed expected outputs, each explained by the rule
highlight-beats: $(HIGHLIGHT_DESIGN)
	python3 scripts/highlight_beats.py tests/cases $(HIGHLIGHT_CASES)

# the copy's netlist, which sign-off's equivalence takes as files.synth
highlight-synth: $(HIGHLIGHT_SYNTH)

$(HIGHLIGHT_SYNTH): $(call content,$(HIGHLIGHT_RTL) $(FLOW_SDC) tools/synth.tcl)
	$(call synthesize,$(HIGHLIGHT_RTL))

# the copy's sources exist once the patch is applied
$(patsubst %,$(STAMPS)/%.sha256,$(HIGHLIGHT_RTL) $(HIGHLIGHT_BENCH_FILES)): $(HIGHLIGHT_DESIGN)

# layout of the 7x7 macro
# The copy's netlist is laid out by the main line's flow, with its settings,
# spare table and clock trim, in a work folder of its own: make
# highlight-flow-place, highlight-flow-route, highlight-flow-eco and so on.
# Its ECO round mends from the copy's sign-off at 666.6 ps.
HIGHLIGHT_FLOW_WORK := $(BUILD)/highlight_flow
HIGHLIGHT_FLOW = $(MAKE) --no-print-directory FLOW_WORK=$(HIGHLIGHT_FLOW_WORK) FLOW_CONFIG=flow/highlight_config.mk \
  NETLIST=$(HIGHLIGHT_SYNTH) \
  SIGNOFF_SLACK=$(HIGHLIGHT_FLOW_WORK)/signoff_slack \
  SLACK_SIGNOFF="signoff run $(HIGHLIGHT_SPEED_CONFIG) -j $(SIGNOFF_CORES)"
HIGHLIGHT_LAYOUTS = $(HIGHLIGHT_FLOW_WORK)/results/asap7/skd
HIGHLIGHT_RESULTS = $(HIGHLIGHT_LAYOUTS)/base_eco

highlight-flow-%: $(HIGHLIGHT_DESIGN) $(HIGHLIGHT_SPEED_DESIGN)
	$(HIGHLIGHT_FLOW) $*

$(HIGHLIGHT_LAYOUTS)/%.def: $(HIGHLIGHT_LAYOUTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) flow/write_def.tcl

$(HIGHLIGHT_LAYOUTS)/%.v: $(HIGHLIGHT_LAYOUTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_RUN) flow/write_verilog.tcl

# sign-off's early run on the macro's placed layout
.PHONY: highlight-early

highlight-early: $(HIGHLIGHT_DESIGN)
	$(HIGHLIGHT_FLOW) SIGNOFF_CONFIG=$(HIGHLIGHT_CONFIG) early

# The project's own equivalence job on the macro's routed netlist, or on the
# netlist that HIGHLIGHT_EQ_NETLIST names, against the copy's RTL.
.PHONY: highlight-eq

highlight-eq: $(HIGHLIGHT_DESIGN) $(HIGHLIGHT_SYNTH)
	$(MAKE) eq EQ_NETLIST=$(or $(HIGHLIGHT_EQ_NETLIST),$(HIGHLIGHT_RESULTS)/6_final.v) EQ_RTL="$(HIGHLIGHT_RTL)" \
	  EQ_DIR=$(BUILD)/eq_highlight EQ_STAGES=$(dir $(HIGHLIGHT_SYNTH))stages

# own checks of the macro's layout at both points, with the copy's RTL, bench
# and cases
HIGHLIGHT_CHECKS = $(HIGHLIGHT_FLOW) SIGNOFF_LAYOUT=$(HIGHLIGHT_RESULTS) CHECK_DIR=$(BUILD)/checks/highlight \
  CHECK_RTL="$(HIGHLIGHT_RTL)" CHECK_BENCH_FILES="$(HIGHLIGHT_BENCH_FILES)" \
  CHECK_BENCH_DEFINES='CASE_FOLDER=\"$(HIGHLIGHT_CASES)\"'

.PHONY: highlight-checks highlight-checks-fail

highlight-check-%: $(HIGHLIGHT_DESIGN)
	$(HIGHLIGHT_CHECKS) check-$*

highlight-checks: $(HIGHLIGHT_DESIGN)
	$(HIGHLIGHT_CHECKS) own-checks
	$(HIGHLIGHT_CHECKS) check-floorplan check-spares LAYOUT_DEF=$(HIGHLIGHT_RESULTS)/6_final.def

highlight-checks-fail: $(HIGHLIGHT_DESIGN)
	$(HIGHLIGHT_CHECKS) own-checks-fail
