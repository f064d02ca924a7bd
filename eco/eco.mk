# release 1.1
# The bypass at STRENGTH = 0 is a patch on the release 1.0 sources. make
# applies it to a copy, regenerates the copy's cases from its patched model,
# and synthesizes the copy for the equivalence check of the layout ECO.
ECO_PATCH := eco/bypass.patch
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := $(shell git ls-files rtl tb tests model design.json 2>/dev/null)
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/skd_top.v

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# The copy is laid anew in a scratch folder and synced by content, so that a
# change to the bench alone leaves the copy's RTL, and its synthesis, as they
# are.
$(ECO_DESIGN): $(call content,$(ECO_PATCH) $(ECO_SOURCES) eco/design.py)
	rm -rf $(ECO_BUILD)/next
	mkdir -p $(ECO_BUILD)/next $(ECO_SRC)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_BUILD)/next
	patch -s -p1 -d $(ECO_BUILD)/next < $(ECO_PATCH)
	cd $(ECO_BUILD)/next && python3 tests/gen_cases.py > /dev/null
	rsync -rc --delete $(ECO_BUILD)/next/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/next
	python3 eco/design.py $(ECO_SRC) > $@.new && mv $@.new $@
	python3 eco/design.py $(ECO_SRC) --changed tests/cases > $(ECO_BUILD)/changed_cases.txt
	cat $(ECO_BUILD)/changed_cases.txt

# Stamps of the copy's files wait for the copy.
$(STAMPS)/$(ECO_SRC)/%.sha256: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# bench on the copy
# The copy's bench reads the copy's cases, in both simulators.
ECO_BENCH_DEFINES := CASE_FOLDER=\"$(ECO_SRC)/tests/cases\"
ECO_BENCH = BENCH_DESIGN=$(ECO_DESIGN) BENCH_RTL="$(ECO_RTL_FILES)" BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
  BENCH_DEFINES='$(ECO_BENCH_DEFINES)'

.PHONY: eco-bench eco-bench-fails eco-model

eco-model: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 model/test_model.py

eco-bench: $(ECO_DESIGN)
	$(MAKE) bench $(ECO_BENCH) VERILATOR_DIR=$(ECO_BUILD)/bench/verilator SIM_DIR=$(ECO_BUILD)/bench/sim

# The cases of the bypass must fail on a copy whose weight array has lost the
# decode, on one whose decode is inverted, and on one that takes the
# decision of the step before, which errs only at the first pixel after a
# change of strength.
ECO_FAULTS := removed inverted late
ECO_FAULT_RUNS := config arith bypass

eco-bench-fails: $(ECO_DESIGN)
	for fault in $(ECO_FAULTS); do \
	  folder=$(ECO_BUILD)/faults/$$fault; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  python3 eco/damage.py $$fault $(ECO_SRC)/rtl/skd_weights.sv > $$folder/skd_weights.sv || exit 1; \
	  rtl="$(subst $(ECO_SRC)/rtl/skd_weights.sv,$$folder/skd_weights.sv,$(ECO_RTL_FILES))"; \
	  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module $(BENCH_TOP) --Mdir $$folder/obj \
	    $(addprefix +define+,$(ECO_BENCH_DEFINES)) $$rtl $(BENCH_MODELS) $(ECO_SRC)/tb/skd_tb.sv > $$folder/build.log 2>&1 \
	    || { tail -20 $$folder/build.log; exit 1; }; \
	  for run in $(ECO_FAULT_RUNS); do \
	    $$folder/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(CORE_PERIOD_NS) < /dev/null > $$folder/$$run.log 2>&1; \
	    if grep -q '^BENCH PASS' $$folder/$$run.log && ! grep -q 'BENCH FAIL' $$folder/$$run.log; then \
	      echo "decode $$fault: $$run passed"; exit 1; \
	    fi; \
	    echo "decode $$fault: $$run failed, as it must: $$(grep -m1 '^ERROR' $$folder/$$run.log)"; \
	  done; \
	done

# equivalence with the patched RTL, of its synthesis or of the ECO layout's
# netlist
ECO_EQ_NETLIST ?= $(ECO_SYNTH_NETLIST)

.PHONY: eco-eq

eco-eq: $(ECO_SYNTH_NETLIST) $(ECO_EQ_NETLIST)
	$(MAKE) eq EQ_RTL="$(ECO_RTL_FILES)" EQ_NETLIST=$(ECO_EQ_NETLIST) EQ_STAGES=$(ECO_SYNTH_DIR)/stages \
	  EQ_DIR=$(ECO_BUILD)/eq
