# release 1.5 copy
# The highlight change lives in eco/highlight.patch, which is applied to a
# copy of the project's RTL, model, bench and cases. The main line's files
# stay as they are, so the base layout and its trial rebuild exactly. The
# copy carries its own design description for each sign-off point.
HIGHLIGHT_PATCH := eco/highlight.patch
HIGHLIGHT_COPY := $(BUILD)/highlight
HIGHLIGHT_DESIGN := $(HIGHLIGHT_COPY)/skd_highlight.json
HIGHLIGHT_SPEED_DESIGN := $(HIGHLIGHT_COPY)/skd_highlight_1500.json
HIGHLIGHT_TREES := rtl tb model tests/cases
HIGHLIGHT_SOURCES := $(RTL_FILES) $(BENCH_FILES) tb/models/fakeram_256x128.sv $(wildcard model/*.py) \
  tests/gen_cases.py $(wildcard tests/cases/*.hex) design.json
HIGHLIGHT_RTL := $(addprefix $(HIGHLIGHT_COPY)/,$(RTL_FILES))
HIGHLIGHT_BENCH_FILES := $(addprefix $(HIGHLIGHT_COPY)/,$(BENCH_FILES))
HIGHLIGHT_CASES := $(HIGHLIGHT_COPY)/tests/cases
HIGHLIGHT_SYNTH := $(BUILD)/highlight_synth/skd_top.v

.PHONY: highlight-copy highlight-synth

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

# the copy's netlist, which sign-off's equivalence takes as files.synth
highlight-synth: $(HIGHLIGHT_SYNTH)

$(HIGHLIGHT_SYNTH): $(call content,$(HIGHLIGHT_RTL) $(FLOW_SDC) tools/synth.tcl)
	$(call synthesize,$(HIGHLIGHT_RTL))

# the copy's sources exist once the patch is applied
$(patsubst %,$(STAMPS)/%.sha256,$(HIGHLIGHT_RTL) $(HIGHLIGHT_BENCH_FILES)): $(HIGHLIGHT_DESIGN)
