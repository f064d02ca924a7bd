METAL_ECO_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# metal-only ECO
# A patch in eco/ is mapped onto the spare cells of the base layout after
# its ECO round and routed in M2 to M7 alone, as the variant
# $(METAL_ECO_VARIANT), from its fill on. Every cell, filler and tap stays
# where it is. The stage times each touched path at both points and refuses
# a patch that leaves one below +6 ps, since a metal-only change cannot
# resize. A register that joins a chain gets the chain report rewritten in
# the variant's reports.
METAL_ECO_PATCH ?= eco/trial.eco
METAL_ECO_VARIANT ?= $(FLOW_VARIANT)_trial
METAL_ECO_RESULTS = $(FLOW_WORK)/results/asap7/skd/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS = $(FLOW_WORK)/reports/asap7/skd/$(METAL_ECO_VARIANT)
METAL_ECO_CHAINS = $(FLOW_REPORTS)/3_scan_chains.rpt
METAL_ECO_MODES = $(dir $(FLOW_SDC))
METAL_ECO_SOURCES = $(METAL_ECO_MK_DIR)/metal_eco.tcl $(FLOW_SDC) $(METAL_ECO_MODES)func.sdc $(METAL_ECO_MODES)shift.sdc \
	$(LAYOUT_MODEL_SETUP)

metal_eco_stage = $(ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(abspath $(METAL_ECO_MK_DIR)/metal_eco.tcl) \
	  RUN_LOG_NAME_STEM=6_metal_eco ECO_FROM=../$(ECO_VARIANT) ECO_PATCH=$(abspath $(1)) \
	  ECO_CHAINS=$(abspath $(METAL_ECO_CHAINS)) ECO_CONSTRAINTS=$(abspath $(METAL_ECO_MODES)) \
	  ECO_TIMER_SETUP=$(if $(LAYOUT_MODEL_SETUP),$(abspath $(LAYOUT_MODEL_SETUP))) run

.PHONY: metal-eco metal-eco-fails

metal-eco: $(addprefix $(METAL_ECO_RESULTS)/6_final.,gds def v)

# The chain report comes with the placement, so the base layout stands for it.
$(METAL_ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(call content,$(METAL_ECO_PATCH) $(METAL_ECO_SOURCES))
	$(call metal_eco_stage,$(METAL_ECO_PATCH),$(METAL_ECO_VARIANT))
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds

$(addprefix $(METAL_ECO_RESULTS)/6_final.,odb def v spef): $(METAL_ECO_RESULTS)/6_final.gds

# The stage must refuse a patch whose buffer, taken six clusters beyond the
# nearest, carries the worst register path at 666.6 ps (about +25 ps by
# sign-off) to _118259_ and _118252_ over a long detour. The refusal must be
# the timing one and name a touched setup path below +6 ps, whose slack before
# and after is shown from the stage report.
METAL_ECO_CHECK = $(FLOW_WORK)/check/metal_eco
METAL_ECO_DAMAGED = $(METAL_ECO_VARIANT)_damaged
metal-eco-fails: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(METAL_ECO_CHECK)
	printf '%s\n' "gate slow buf2 skip 6" "connect slow A _067632_" "output slow Y damaged_slow" \
	  "move damaged_slow _118259_/B2 _118252_/A" > $(METAL_ECO_CHECK)/damaged.eco
	if $(call metal_eco_stage,$(METAL_ECO_CHECK)/damaged.eco,$(METAL_ECO_DAMAGED)) \
	  > $(METAL_ECO_CHECK)/damaged.log 2>&1; then \
	  echo "the stage accepted a patch that leaves a touched path below +6 ps"; exit 1; \
	fi
	@refusal=$$(grep -E '^\[ERROR FLW-0982\] metal ECO: ' $(METAL_ECO_CHECK)/damaged.log); \
	if ! echo "$$refusal" | grep -qx '.*[0-9] touched path(s) below +6.0 ps; the patch is refused'; then \
	  tail -20 $(METAL_ECO_CHECK)/damaged.log; echo "the stage stopped for another reason"; exit 1; \
	fi; \
	failing=$$(awk '/^touched path through / && $$5 == "setup" && $$(NF-1) + 0 < 6 { print $$4 }' \
	  $(METAL_ECO_CHECK)/damaged.log | tr -d : | sort -u); \
	if [ -z "$$failing" ]; then \
	  echo "the refusal names no touched setup path below +6 ps"; exit 1; \
	fi; \
	grep -E '^touched path through ' $(METAL_ECO_CHECK)/damaged.log; \
	echo "slack before / after of the failing pins, from the stage report:"; \
	grep -E '^  pin |^  block ' $(FLOW_WORK)/reports/asap7/skd/$(METAL_ECO_DAMAGED)/6_metal_eco.rpt; \
	for pin in $$failing; do \
	  grep -F "  $$pin " $(FLOW_WORK)/reports/asap7/skd/$(METAL_ECO_DAMAGED)/6_metal_eco.rpt || exit 1; \
	done; \
	echo "the stage refused the damaged patch for its timing, as it must"
