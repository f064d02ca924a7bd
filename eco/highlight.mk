# release 1.5 copy
# The highlight change lives in eco/highlight.patch, which is applied to a
# copy of the project's RTL, model, bench and cases. The main line's files
# stay as they are, so the base layout and its trial rebuild exactly. The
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

# the highlight change on the routed base, by the metal-only ECO stage
HIGHLIGHT_ECO := eco/highlight.eco
HIGHLIGHT_VARIANT = $(FLOW_VARIANT)_highlight
HIGHLIGHT_RESULTS = $(FLOW_WORK)/results/asap7/skd/$(HIGHLIGHT_VARIANT)
HIGHLIGHT_REPORTS = $(FLOW_WORK)/reports/asap7/skd/$(HIGHLIGHT_VARIANT)

.PHONY: highlight-eco

highlight-eco:
	$(MAKE) metal-eco METAL_ECO_PATCH=$(HIGHLIGHT_ECO) METAL_ECO_VARIANT=$(HIGHLIGHT_VARIANT)

# The description is generated from the base layout's netlist.
.PHONY: highlight-description check-highlight-description check-highlight-description-fails

highlight-description: $(ECO_RESULTS)/6_final.v
	python3 scripts/highlight_eco.py $< $(HIGHLIGHT_ECO)

check-highlight-description: $(ECO_RESULTS)/6_final.v
	python3 scripts/highlight_eco.py $< $(HIGHLIGHT_ECO) --check

# The check must fail on a description whose bit 5 keeps one inverter on the
# result register's QN.
check-highlight-description-fails: $(ECO_RESULTS)/6_final.v
	mkdir -p $(BUILD)/check
	sed 's/^\(move clip_pixel_5_n .*\) rebuffer479\/A$$/\1/' $(HIGHLIGHT_ECO) > $(BUILD)/check/highlight.eco
	! cmp -s $(HIGHLIGHT_ECO) $(BUILD)/check/highlight.eco
	if python3 scripts/highlight_eco.py $< $(BUILD)/check/highlight.eco --check; then \
	  echo "the check passed a description that leaves rebuffer479 unforced"; exit 1; \
	else \
	  echo "the check failed the description that leaves rebuffer479 unforced, as it must"; \
	fi

# The project's own equivalence job on the ECO netlist against the copy's
# RTL, with the copy's synthesis hints. It has not decided (signoff/pending).
.PHONY: highlight-eq

highlight-eq: $(HIGHLIGHT_DESIGN) $(HIGHLIGHT_SYNTH)
	$(MAKE) eq EQ_NETLIST=$(HIGHLIGHT_RESULTS)/6_final.v EQ_RTL="$(HIGHLIGHT_RTL)" \
	  EQ_DIR=$(BUILD)/eq_highlight EQ_STAGES=$(dir $(HIGHLIGHT_SYNTH))stages

# own checks of the highlight layout at both points, with the copy's RTL,
# bench and cases, the chain report that the stage rewrote and the spares
# that it used
HIGHLIGHT_CHECKS = $(MAKE) SIGNOFF_LAYOUT=$(HIGHLIGHT_RESULTS) CHECK_DIR=$(BUILD)/checks/highlight \
  CHAIN_REPORT=$(HIGHLIGHT_REPORTS)/3_scan_chains.rpt USED_SPARES=$(HIGHLIGHT_REPORTS)/spares_used.txt \
  CHECK_RTL="$(HIGHLIGHT_RTL)" CHECK_BENCH_FILES="$(HIGHLIGHT_BENCH_FILES)" \
  CHECK_BENCH_DEFINES='CASE_FOLDER=\"$(HIGHLIGHT_CASES)\"'

.PHONY: highlight-checks

highlight-checks: $(HIGHLIGHT_DESIGN)
	$(HIGHLIGHT_CHECKS) own-checks
	$(HIGHLIGHT_CHECKS) check-floorplan check-spares LAYOUT_DEF=$(HIGHLIGHT_RESULTS)/6_final.def

# the spares that the change used and those left
runs/highlight_eco.png: $(HIGHLIGHT_RESULTS)/6_final.def $(call content,flow/picture_highlight.tcl)
	mkdir -p $(HIGHLIGHT_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< USED_SPARES=$(HIGHLIGHT_REPORTS)/spares_used.txt PICTURE_AREA="150 5 275 135" \
	  IMAGE_FILE=$(abspath $(HIGHLIGHT_REPORTS)/highlight_eco.png) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_highlight.tcl
	convert $(HIGHLIGHT_REPORTS)/highlight_eco.png -resize 800x -colors 32 $@
