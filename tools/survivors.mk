# mutant survivors
# A mutated copy of the RTL is synthesized and proved equal to the original
# within the smallest scope that holds the survivor's argument. Only exit 0
# passes, so an undecided proof fails like a difference.
SURVIVOR_DIR := $(BUILD)/survivors
SURVIVORS := normalize_dividend steer_product input_reset_bypass
SURVIVOR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SURVIVOR_WALL_S ?= 1200

# divider with the sums that feed it, whose den is always even
normalize_dividend_TOP := skd_sums_normalize
normalize_dividend_SOURCES := rtl/skd_pkg.sv rtl/skd_accumulate.sv rtl/skd_normalize.sv \
  tests/equivalence/skd_sums_normalize.sv
normalize_dividend_MUTATED := rtl/skd_normalize.sv
normalize_dividend_JOB := "reset: {reset: 1}" "reset_cycles: 1"

# direction products
steer_product_TOP := skd_steer
steer_product_SOURCES := rtl/skd_pkg.sv rtl/skd_sqrt.sv rtl/skd_recip.sv rtl/skd_steer.sv
steer_product_MUTATED := rtl/skd_steer.sv

# immediate reset synchronizer of s_axis_tready
input_reset_bypass_TOP := skd_reset_sync
input_reset_bypass_OPTIONS := -G IMMEDIATE=1
input_reset_bypass_SOURCES := rtl/skd_reset_sync.sv
input_reset_bypass_MUTATED := rtl/skd_reset_sync.sv

# step register of the packer with its only reader, which the checker has
# not settled, so it stays out of SURVIVORS
step_pack_TOP := skd_input_lines
step_pack_SOURCES := rtl/skd_pkg.sv rtl/skd_clock_gate.sv rtl/skd_sram.sv rtl/skd_axis_in.sv \
  rtl/skd_line_buffer.sv tests/equivalence/skd_input_lines.sv
step_pack_MUTATED := rtl/skd_axis_in.sv
step_pack_JOB := "constants: {scan_en: 0}" "reset: {reset: 1, port_reset: 1}" "reset_cycles: 2"

# a quotient bit inverted, which the proof must find
quotient_bit_TOP := $(normalize_dividend_TOP)
quotient_bit_SOURCES := $(normalize_dividend_SOURCES)
quotient_bit_MUTATED := $(normalize_dividend_MUTATED)
quotient_bit_JOB := $(normalize_dividend_JOB)

.PHONY: survivors survivors-fails

survivors: $(addprefix survivor-,$(SURVIVORS))

# The checker refuses paths through a link and inputs in its working folder,
# as in the equivalence job.
define survivor_job
rm -rf $(SURVIVOR_DIR)/$(1)
mkdir -p $(SURVIVOR_DIR)/$(1)/in
python3 tests/equivalence/mutants.py $(1) $(SURVIVOR_DIR)/$(1)/mutant
$(SYNTHESIZER) ref --top $($(1)_TOP) $($(1)_OPTIONS) $(addprefix --lib ,$(SYNTH_LIBS)) \
  --findings $(SURVIVOR_DIR)/$(1)/in/golden.found -o $(SURVIVOR_DIR)/$(1)/in/golden.v $($(1)_SOURCES) \
  > $(SURVIVOR_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(SURVIVOR_DIR)/$(1)/ref.log; exit 1; }
$(SYNTHESIZER) --top $($(1)_TOP) $($(1)_OPTIONS) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(foreach pattern,$(SURVIVOR_DONT_USE),--dont-use '$(pattern)') --period 741 --same-polarity \
  --registers keep --threads $(SYNTH_THREADS) --stages $(SURVIVOR_DIR)/$(1)/in/stages -o $(SURVIVOR_DIR)/$(1)/in/net.v \
  $(patsubst $($(1)_MUTATED),$(SURVIVOR_DIR)/$(1)/mutant/$(notdir $($(1)_MUTATED)),$($(1)_SOURCES)) \
  > $(SURVIVOR_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SURVIVOR_DIR)/$(1)/synth.log; exit 1; }
grep -h "FLOW-050" $(SURVIVOR_DIR)/$(1)/synth.log || true
printf '%s\n' \
  "input_paths:" \
  "  - ['in/golden.v', 'in/golden.v.boxes']" \
  "  - ['in/net.v', 'in/golden.v.boxes']" \
  "verilog_design1_top: $($(1)_TOP)" \
  "verilog_design2_top: $($(1)_TOP)" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
  "mode: replace" \
  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SURVIVOR_DIR)/$(1)/in/golden.found && echo dont_care || echo free)" \
  "coarse_cells: true" \
  "clock: [clk]" \
  $($(1)_JOB) \
  "hints: [in/stages]" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(SURVIVOR_WALL_S)" > $(SURVIVOR_DIR)/$(1)/job.yaml
endef

survivor-%: $(call content,tests/equivalence/mutants.py)
	$(call survivor_job,$*)
	cd $$(realpath $(SURVIVOR_DIR)/$*) && $(EQUIVALENCE) --config job.yaml > eq.log 2>&1; \
	  status=$$?; grep -o 'Verdict: [A-Z-]* (exit [0-9])' eq.log; exit $$status

# Exit 1 is a difference found. A pass or no answer fails this target.
survivors-fails: $(call content,tests/equivalence/mutants.py)
	$(call survivor_job,quotient_bit)
	cd $$(realpath $(SURVIVOR_DIR)/quotient_bit) && $(EQUIVALENCE) --config job.yaml > eq.log 2>&1; \
	  status=$$?; grep -o 'Verdict: [A-Z-]* (exit [0-9])' eq.log; \
	  case $$status in \
	    1) echo "the survivor proof found the inverted quotient bit, as it must";; \
	    0) echo "the survivor proof passed a mutant with a quotient bit inverted"; exit 1;; \
	    *) echo "the survivor proof gave no answer on the inverted quotient bit"; exit 1;; \
	  esac
