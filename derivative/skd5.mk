# 5x5 derivative
# The derivative is release 1.5's copy (eco/highlight.patch applied to the
# main line's sources) with the filter window at 5x5, which the package takes
# from SKD_KERNEL. It reads the copy's RTL, bench and model as they are, and
# has its own expected outputs, constraints, synthesis, layout and sign-off.
# The module stays skd_top up to sign-off; the hand-off views name it skd5_top.
SKD5_DIR := $(BUILD)/skd5
SKD5_DEFINES := SKD_KERNEL=5
SKD5_RADIUS := 2
SKD5_DESIGN := $(SKD5_DIR)/skd5.json
SKD5_CASES := $(SKD5_DIR)/cases
SKD5_SDC := $(SKD5_DIR)/skd5.sdc
SKD5_SYNTH := $(BUILD)/skd5_synth/skd_top.v
SKD5_PERIOD_PS := 740.7
SKD5_CONFIG := signoff/skd5.toml
SKD5_SPARE_TABLE ?= flow/skd5_spare_clusters.tsv

.PHONY: skd5-copy skd5-synth

skd5-copy: $(SKD5_DESIGN)

# constraints
# The derivative closes 1.35 GHz alone, so the flow's constraints set the
# core period that the main line's flow leaves at the speed grade's.
$(SKD5_SDC): $(call content,constraints/skd.sdc)
	mkdir -p $(@D)
	{ echo "set core_period $(SKD5_PERIOD_PS)"; cat constraints/skd.sdc; } > $@

# synthesis of the copy's RTL with the 5x5 window
skd5-synth: $(SKD5_SYNTH)

$(SKD5_SYNTH): $(call content,$(HIGHLIGHT_RTL) $(SKD5_SDC) tools/synth.tcl)
	$(call synthesize,$(HIGHLIGHT_RTL),$(SKD5_DEFINES),$(SKD5_SDC))

# generated inputs exist before their content is stamped
$(STAMPS)/$(SKD5_SDC).sha256: $(SKD5_SDC)

# expected outputs at R = 2
# The copy's generator rebuilds every case of the copy from the locked inputs,
# fails unless its beats and frames equal the copy's files byte for byte, and
# writes them with the model's outputs at R = 2. The copy's model tests, which
# hold the known answers at R = 2, run first, because the model is then the
# only reference.
SKD5_CASE_NAMES := $(patsubst tests/cases/%_out.hex,%,$(wildcard tests/cases/*_out.hex)) highlight
SKD5_INPUTS := $(foreach name,$(SKD5_CASE_NAMES),$(HIGHLIGHT_CASES)/$(name)_beats.hex $(HIGHLIGHT_CASES)/$(name)_frames.hex)
SKD5_MODEL := $(addprefix $(HIGHLIGHT_COPY)/,$(wildcard model/*.py))
SKD5_GENERATOR := $(HIGHLIGHT_COPY)/tests/gen_cases.py
SKD5_MODEL_LOG := $(SKD5_DIR)/model_tests.log
SKD5_CASES_LOG := $(SKD5_DIR)/cases.log

.PHONY: skd5-model skd5-cases

skd5-model: $(SKD5_MODEL_LOG)

$(SKD5_MODEL_LOG): $(call content,$(SKD5_MODEL))
	mkdir -p $(@D)
	python3 $(HIGHLIGHT_COPY)/model/test_model.py > $@.new || { grep -v '^ok' $@.new; exit 1; }
	mv $@.new $@

skd5-cases: $(SKD5_CASES_LOG)

$(SKD5_CASES_LOG): $(SKD5_MODEL_LOG) $(call content,$(SKD5_MODEL) $(SKD5_GENERATOR) $(SKD5_INPUTS))
	rm -rf $(SKD5_CASES) $(SKD5_CASES).new
	python3 $(SKD5_GENERATOR) --radius $(SKD5_RADIUS) --inputs $(HIGHLIGHT_CASES) --out $(SKD5_CASES).new > $@.new
	mv $(SKD5_CASES).new $(SKD5_CASES)
	mv $@.new $@

# design description
$(SKD5_DESIGN): $(SKD5_CASES_LOG) $(call content,scripts/copy_design.py)
	python3 scripts/copy_design.py --copy $(HIGHLIGHT_COPY) --cases $(SKD5_CASES) --define $(SKD5_DEFINES) \
	  --flow-config flow/skd5_config.mk $@

# the copy's files exist once the patch is applied
$(patsubst %,$(STAMPS)/%.sha256,$(SKD5_MODEL) $(SKD5_GENERATOR) $(SKD5_INPUTS)): $(HIGHLIGHT_DESIGN)

# layout
# The derivative has no held clock arrivals, so its ECO round leaves out the
# trim, and the round mends from its own sign-off point.
# The flow's targets run in the derivative's own work folder with its
# settings, netlist and constraints: make skd5-floorplan, skd5-place,
# skd5-route and so on.
SKD5_FLOW_WORK := $(SKD5_DIR)/flow
SKD5_FLOW = $(MAKE) --no-print-directory FLOW_WORK=$(SKD5_FLOW_WORK) FLOW_CONFIG=flow/skd5_config.mk \
  NETLIST=$(SKD5_SYNTH) FLOW_SDC=$(SKD5_SDC) SPARE_TABLE=$(abspath $(SKD5_SPARE_TABLE)) \
  SIGNOFF_SLACK=$(SKD5_DIR)/signoff_slack SLACK_SIGNOFF="signoff run $(SKD5_CONFIG) -j $(SIGNOFF_CORES)" \
  CLOCK_ARRIVALS=

skd5-%:
	$(SKD5_FLOW) $*

# own checks of the derivative's layout
# The targets of the 7x7 macro's own checks, with the copy's RTL and bench,
# the derivative's define, cases and spare table, at 740.7 ps alone. The
# arrival check is left out, since the derivative holds no arrival band; its
# arrivals are reported for the integration notes.
# make skd5-check-cells and the like run one of them.
SKD5_CHECK_DIR := $(BUILD)/checks/skd5
SKD5_CHECKS = $(SKD5_FLOW) CHECK_DIR=$(SKD5_CHECK_DIR) POWER_POINTS=1350 \
  SPARE_TABLE_FILE=flow/skd5_spare_clusters.tsv CHECK_RTL="$(HIGHLIGHT_RTL)" CHECK_DEFINES=$(SKD5_DEFINES) \
  CHECK_BENCH_FILES="$(HIGHLIGHT_BENCH_FILES)" CHECK_BENCH_DEFINES='CASE_FOLDER=\"$(SKD5_CASES)\"'
SKD5_RESULTS = $(SKD5_FLOW_WORK)/results/asap7/skd/base_eco

.PHONY: skd5-checks skd5-checks-fail skd5-arrivals skd5-early skd5-eq skd5-signoff

skd5-check-%:
	$(SKD5_CHECKS) check-$*

skd5-reset-state skd5-scan-flush skd5-power-ratios skd5-power-groups:
	$(SKD5_CHECKS) $(patsubst skd5-%,%,$@)

skd5-checks: $(SKD5_DESIGN)
	$(SKD5_CHECKS) check-cells scan-flush reset-state power-ratios
	$(SKD5_CHECKS) check-floorplan check-spares LAYOUT_DEF=$(SKD5_RESULTS)/6_final.def
	$(SKD5_CHECKS) check-spare-table

# the damaged copies that each own check must fail, on the derivative's layout
skd5-checks-fail: $(SKD5_DESIGN)
	$(SKD5_CHECKS) check-cells-fails scan-flush-fails reset-state-fails power-ratios-fails \
	  check-cells-spares-fails check-cells-used-fails scan-flush-spares-fails check-spare-table-fails
	$(SKD5_CHECKS) check-floorplan-fails check-spares-fails check-floorplan-spares-fails LAYOUT_DEF=$(SKD5_RESULTS)/6_final.def
	$(MAKE) skd5-check-keepout-fails

# mean clock arrivals at SS, TT and FF, which the integration notes give the
# SoC to balance to
skd5-arrivals:
	$(SKD5_CHECKS) $(foreach corner,ss tt ff,$(SKD5_CHECK_DIR)/arrivals/arrivals_$(corner).txt)
	cat $(foreach corner,ss tt ff,$(SKD5_CHECK_DIR)/arrivals/arrivals_$(corner).txt)

# The floorplan check must fail the layout against a keep-out of 60 x 50 um,
# which the derivative's blockages do not cover and its cells enter.
SKD5_KEEPOUT_CHECK = $(SKD5_DIR)/check_keepout

skd5-check-keepout-fails: $(SKD5_RESULTS)/6_final.def
	mkdir -p $(SKD5_KEEPOUT_CHECK)
	cp flow/config.mk $(SKD5_KEEPOUT_CHECK)/config.mk
	sed 's/^export KEEPOUT_SIZE = .*/export KEEPOUT_SIZE = 60.000 50.000/' flow/skd5_config.mk > $(SKD5_KEEPOUT_CHECK)/skd5_config.mk
	! cmp -s flow/skd5_config.mk $(SKD5_KEEPOUT_CHECK)/skd5_config.mk
	if python3 scripts/check_floorplan.py --config $(SKD5_KEEPOUT_CHECK)/skd5_config.mk \
	  --floorplan $(SKD5_LAYOUTS)/base/2_floorplan.def --lef $(FLOW_LEFS) --layout $< > $(SKD5_KEEPOUT_CHECK)/check.log; then \
	  echo "the check passed the layout against a keep-out of 60 x 50 um"; exit 1; \
	fi
	grep "^FAIL keepout" $(SKD5_KEEPOUT_CHECK)/check.log
	echo "the check failed the layout against a keep-out of 60 x 50 um, as it must"

# sign-off's early run on the derivative's placed layout
skd5-early:
	$(SKD5_FLOW) SIGNOFF_CONFIG=$(SKD5_CONFIG) early

# The project's own equivalence job on the derivative's routed netlist, or on
# the netlist that EQ_NETLIST names.
skd5-eq: $(SKD5_SYNTH)
	$(MAKE) eq EQ_NETLIST=$(or $(SKD5_EQ_NETLIST),$(SKD5_RESULTS)/6_final.v) EQ_RTL="$(HIGHLIGHT_RTL)" \
	  EQ_DEFINES=$(SKD5_DEFINES) EQ_DIR=$(BUILD)/eq_skd5 EQ_STAGES=$(dir $(SKD5_SYNTH))stages

# sign-off of the derivative's layout after its ECO round, then its own checks
skd5-signoff: $(SKD5_DESIGN)
	$(SKD5_FLOW) eco
	signoff run $(SKD5_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) skd5-checks

# macro arrangement study
# The first two pairs stand on the south edge against the west edge, beside
# the line buffer's logic, and the other four keep the row along the north
# edge, as the variant west, taken through the clock tree. The spare table's
# lattice assumes one macro row, so this variant is placed without spares.
SKD5_WEST = $(SKD5_FLOW) FLOW_VARIANT=west MACRO_WEST_PAIRS=2 SKD5_SPARE_TABLE=$(SKD5_DIR)/west_spare_clusters.tsv
SKD5_LAYOUTS = $(SKD5_FLOW_WORK)/results/asap7/skd

.PHONY: skd5-west

$(SKD5_DIR)/west_spare_clusters.tsv: flow/skd5_spare_clusters.tsv
	mkdir -p $(@D)
	grep '^#' $< > $@

skd5-west: $(SKD5_DIR)/west_spare_clusters.tsv
	$(SKD5_WEST) cts

# pictures of the derivative: placed and congestion maps of both arrangements,
# and the routed layout that sign-off judges
define skd5_picture
runs/skd5_$(1).png: $(2)
	mkdir -p $(SKD5_DIR)/pictures
	PICTURE_LEFS="$$(FLOW_LEFS)" DEF_FILE=$$< IMAGE_FILE=$$(abspath $(SKD5_DIR)/pictures/$(1).png) \
	  REPORT_FILE=$$(abspath $(SKD5_DIR)/pictures/$(1).rpt) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/$(3).tcl
	convert $(SKD5_DIR)/pictures/$(1).png -resize 800x -colors 16 $$@
endef
$(eval $(call skd5_picture,placed,$(SKD5_LAYOUTS)/base/3_place.def,picture))
$(eval $(call skd5_picture,west_placed,$(SKD5_LAYOUTS)/west/3_place.def,picture))
$(eval $(call skd5_picture,congestion,$(SKD5_LAYOUTS)/base/4_cts.def,congestion))
$(eval $(call skd5_picture,west_congestion,$(SKD5_LAYOUTS)/west/4_cts.def,congestion))

runs/skd5_routed.png: $(SKD5_RESULTS)/6_final.gds
	mkdir -p $(SKD5_DIR)/pictures
	GDS_FILE=$< LAYER_PROPERTIES=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp PICTURE_LAYERS="20 30 40 50 60 70" \
	  IMAGE_FILE=$(abspath $(SKD5_DIR)/pictures/routed.png) $(PYTHON_EXE) flow/picture_gds.py
	convert $(SKD5_DIR)/pictures/routed.png -resize 800x -colors 16 $@

.PHONY: skd5-pictures
skd5-pictures: runs/skd5_placed.png runs/skd5_west_placed.png runs/skd5_congestion.png runs/skd5_west_congestion.png \
  runs/skd5_routed.png

$(SKD5_LAYOUTS)/%.def: $(SKD5_LAYOUTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) flow/write_def.tcl

$(SKD5_LAYOUTS)/%.v: $(SKD5_LAYOUTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_RUN) flow/write_verilog.tcl

# cells by unit against the 7x7 macro
# The 7x7 copy is synthesized once more with the derivative's constraints
# (740.7 ps), so that both windows are counted at one period, beside the
# 7x7 macro's own netlist at 666.6 ps and both final layouts.
SKD7_740_SYNTH := $(BUILD)/skd7_740_synth/skd_top.v

$(SKD7_740_SYNTH): $(call content,$(HIGHLIGHT_RTL) $(SKD5_SDC) tools/synth.tcl)
	$(call synthesize,$(HIGHLIGHT_RTL),,$(SKD5_SDC))

.PHONY: skd5-cells
skd5-cells: $(SKD5_SYNTH) $(SKD7_740_SYNTH) $(SYNTH_NETLIST)
	python3 scripts/cells_by_unit.py --lef $(FLOW_LEFS) --netlist 5x5=$(SKD5_SYNTH) --netlist 7x7_740=$(SKD7_740_SYNTH) \
	  --netlist 7x7_666=$(SYNTH_NETLIST)
	python3 scripts/cells_by_unit.py --lef $(FLOW_LEFS) --netlist 5x5_final=$(SKD5_RESULTS)/6_final.v \
	  --netlist 7x7_final=$(SIGNOFF_LAYOUT)/6_final.v
