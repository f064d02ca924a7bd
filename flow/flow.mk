FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The tools' make file names the placement and routing tool.
ifeq ($(LAYOUT_EXE),)
$(error LAYOUT_EXE is not set: include the tools' make file before this one)
endif

SYNTH_NETLIST ?= build/synth/skd_top.v
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/skd.sdc
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
# the flow's settings; the 5x5 derivative names its own
FLOW_CONFIG ?= $(FLOW_MK_DIR)/config.mk

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/skd/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/skd/$(FLOW_VARIANT)
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x128.lef

# DFFHQx4 has no scan twin.  The platform sets DONT_USE_CELLS without regard
# to the design's settings, so the whole list goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NETLIST=$(abspath $(NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# hooks of each stage
FLOOR_HOOKS = $(FLOW_CONFIG) $(addprefix $(FLOW_MK_DIR)/,config.mk geometry.tcl floorplan.tcl pins.tcl north_pins.tcl post_floorplan.tcl \
	macros.tcl pdn.tcl)
PLACE_HOOKS = $(addprefix $(FLOW_MK_DIR)/,scan_stitch.tcl scan_enable.tcl global_place.tcl spares.tcl spare_clusters.tsv \
	detail_place.tcl)
CTS_HOOKS = $(addprefix $(FLOW_MK_DIR)/,geometry.tcl clock_tree.tcl clock_report.tcl tree_repair.tcl)
ROUTE_HOOKS =

.PHONY: floorplan place cts route final gds pictures check-floorplan check-floorplan-fails report-paths path-causes hold-paths \
	route-checks check-route check-route-fails eco eco-round check-floorplan-spares-fails check-route-spares-fails

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds
pictures: runs/placed.png runs/routed.png runs/congestion.png runs/spares.png

# Synthesis results enter the flow as they are.  Each stage reruns when its
# input or one of its own hooks changes, and leaves a database and a DEF.
$(FLOW_RESULTS)/1_synth.odb: $(NETLIST) $(call content,$(FLOW_SDC))
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call content,$(FLOOR_HOOKS))
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call content,$(PLACE_HOOKS))
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call content,$(CTS_HOOKS))
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(call content,$(ROUTE_HOOKS))
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(call content,$(FLOW_MK_DIR)/final_report.tcl)
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# The open tools can't read the router's database, so each stage is also
# written as DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_def.tcl

# failing setup paths of a stage by RTL unit, slow corner
PATH_STAGE ?= 3_place
PATH_SDC ?= $(PATH_STAGE).sdc
report-paths: $(FLOW_RESULTS)/$(PATH_STAGE).odb
	$(ORFS) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/report_paths.tcl) RUN_LOG_NAME_STEM=$(PATH_STAGE)_paths \
	  STAGE_ODB=$(PATH_STAGE).odb STAGE_SDC=$(PATH_SDC) PATH_COUNT=20000 PATH_LIST=40 \
	  PATH_REPORT=$(abspath $(FLOW_REPORTS))/$(PATH_STAGE)_paths.rpt run > /dev/null
	cat $(FLOW_REPORTS)/$(PATH_STAGE)_paths.rpt

# setup paths of a stage below PATH_SLACK_MAX ps at the slow corner, the worst
# of each endpoint, by unit, logic depth and cause, with the worst in full
PATH_SLACK_MAX ?= 0
path-causes: $(FLOW_RESULTS)/$(PATH_STAGE).odb
	$(ORFS) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/path_detail.tcl) RUN_LOG_NAME_STEM=$(PATH_STAGE)_detail \
	  STAGE_ODB=$(PATH_STAGE).odb STAGE_SDC=$(PATH_SDC) PATH_COUNT=30000 PATH_SLACK_MAX=$(PATH_SLACK_MAX) \
	  PATH_REPORT=$(abspath $(FLOW_REPORTS))/$(PATH_STAGE)_detail.rpt run > /dev/null
	python3 scripts/path_causes.py $(FLOW_REPORTS)/$(PATH_STAGE)_detail.rpt

# hold paths at the fast corner below HOLD_LIMIT ps by endpoint pin, and
# whether launch and capture hang from one clock gate, with the count of scan
# stitches across gated branches; sign-off's parasitics where HOLD_SPEF names
# them
HOLD_STAGE ?= 6_final
HOLD_LIMIT ?= 10
hold-paths: $(FLOW_RESULTS)/$(HOLD_STAGE).odb
	$(ORFS) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/hold_paths.tcl) RUN_LOG_NAME_STEM=$(HOLD_STAGE)_hold \
	  STAGE_ODB=$(HOLD_STAGE).odb STAGE_SDC=$(HOLD_STAGE).sdc HOLD_LIMIT=$(HOLD_LIMIT) \
	  $(if $(HOLD_SPEF),STAGE_SPEF_FAST=$(abspath $(HOLD_SPEF))) \
	  PATH_REPORT=$(abspath $(FLOW_REPORTS))/$(HOLD_STAGE)_hold.rpt run | grep -E '^(SI|D|other|[A-Z]+ |stitches)'

# The routed layout is judged by the flow's own reports: constraints that
# match nothing, unconstrained endpoints, macros, supplies, unrouted nets,
# router violations and negative slack, each failing unless sign-off's
# pending list names its check.
ROUTE_CHECKS = $(FLOW_REPORTS)/5_route_checks.rpt
CHECK_ROUTE = python3 scripts/check_route.py --drc $(FLOW_REPORTS)/5_route_drc.rpt \
	--pending signoff/pending --design skd

route-checks: $(ROUTE_CHECKS)

$(ROUTE_CHECKS): $(FLOW_RESULTS)/5_route.odb $(call content,$(FLOW_MK_DIR)/route_checks.tcl)
	$(ORFS) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/route_checks.tcl) RUN_LOG_NAME_STEM=5_route_checks \
	  CHECK_REPORT=$(abspath $@) run > /dev/null

check-route: $(ROUTE_CHECKS)
	$(CHECK_ROUTE) --report $<

# The check must fail on a report with one hold miss added.
check-route-fails: $(ROUTE_CHECKS)
	mkdir -p $(FLOW_WORK)/check
	sed -e 's/^count hold .*/count hold 1/' -e '$$a item hold -1.00 u_damaged/D' $< > $(FLOW_WORK)/check/route_checks.rpt
	sed -i '/^item hold /{/u_damaged/!d}' $(FLOW_WORK)/check/route_checks.rpt
	if $(CHECK_ROUTE) --report $(FLOW_WORK)/check/route_checks.rpt; then \
	  echo "the check passed a layout with a hold miss"; exit 1; \
	else \
	  echo "the check failed the layout with a hold miss, as it must"; \
	fi

# The check must fail on the routed layout with one spare flip-flop damaged
# in memory, as the own checks' damaged copies are (SPARE_DAMAGES), and must
# name it. A run that did not damage the spare leaves no report.
ROUTE_DAMAGED = $(FLOW_WORK)/check/route_checks_$$damage
check-route-spares-fails: $(FLOW_RESULTS)/5_route.odb \
  $(call content,$(FLOW_MK_DIR)/route_checks.tcl $(FLOW_MK_DIR)/route_checks_damaged.tcl)
	mkdir -p $(FLOW_WORK)/check
	for damage in $(SPARE_DAMAGES); do \
	  rm -f $(ROUTE_DAMAGED).rpt; \
	  $(ORFS) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/route_checks_damaged.tcl) RUN_LOG_NAME_STEM=5_route_checks_$$damage \
	    SPARE_DAMAGE=$$damage SPARE_DAMAGED=$(SPARE_DAMAGED) CHECK_REPORT=$(abspath $(ROUTE_DAMAGED)).rpt run \
	    > $(ROUTE_DAMAGED).log 2>&1; \
	  grep -Eq "FLW-099[14]" $(ROUTE_DAMAGED).log && test -s $(ROUTE_DAMAGED).rpt \
	    || { tail -20 $(ROUTE_DAMAGED).log; echo "the route checks did not run on the damaged layout ($$damage)"; exit 1; }; \
	  if $(CHECK_ROUTE) --report $(ROUTE_DAMAGED).rpt > $(ROUTE_DAMAGED).txt; then \
	    cat $(ROUTE_DAMAGED).txt; echo "the check passed a layout with a damaged spare ($$damage)"; exit 1; \
	  fi; \
	  grep -A2 "^spares .*FAIL" $(ROUTE_DAMAGED).txt | grep "$(SPARE_FINDING)" \
	    || { cat $(ROUTE_DAMAGED).txt; echo "the check did not name $(SPARE_FINDING) ($$damage)"; exit 1; }; \
	done
	echo "the check failed both layouts with a damaged spare, as it must"

# ECO round
# The routed layout is mended where sign-off's own timing, with its own
# parasitics, leaves less than the ECO margins.  Hold keeps at least 6 ps at
# FF in the block, since flat timing at the SoC has read hold 4 to 6 ps worse
# than the block alone, and the round aims 3 ps higher for the wires that it
# changes.  Setup paths below 20 ps are resized, which takes back what the
# hold buffers cost.  The mended layout is the variant $(ECO_VARIANT), from
# its fill on, and is the one that sign-off judges.
SIGNOFF_SLACK ?= $(BUILD)/signoff_slack/$(FLOW_VARIANT)
SLACK_SIGNOFF ?= $(SIGNOFF_SPEED)
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/skd/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 9
# release 1.1's mean clock arrivals, which the round's clock trim aims at
CLOCK_ARRIVALS ?= reference/clock_arrivals.json

# the root buffer of a tree that comes out late beyond the band
CLOCK_ROOT_CELL ?= BUFx24_ASAP7_75t_SL

ECO_ROUND = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_FROM=../$(FLOW_VARIANT) ECO_SIGNOFF=$(abspath $(SIGNOFF_SLACK)) CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  CLOCK_ARRIVALS=$(abspath $(CLOCK_ARRIVALS)) run && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# sign-off's timing of the routed layout, which must have read this DEF, at
# the speed grade's point (666.6 ps), which binds setup; hold does not depend
# on the period. The 5x5 derivative takes its own point (SLACK_SIGNOFF). A
# failed check is what the round mends, so only the script below judges
# whether the run can be used.
$(SIGNOFF_SLACK)/report.json: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds
	$(SLACK_SIGNOFF) --only slack,electrical -D layout=$(FLOW_RESULTS) --out $(SIGNOFF_SLACK) || [ $$? = 1 ]
	python3 scripts/signoff_slack.py $@ --def $< || [ $$? = 1 ]

$(ECO_RESULTS)/6_final.gds: $(SIGNOFF_SLACK)/report.json $(FLOW_RESULTS)/6_final.odb \
  $(call content,$(FLOW_MK_DIR)/eco.tcl $(CLOCK_ARRIVALS))
	$(ECO_ROUND)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/%.def: $(ECO_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_def.tcl

$(ECO_RESULTS)/%.v: $(ECO_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_verilog.tcl

# a round on the layout as it stands, from the sign-off run in SIGNOFF_SLACK
eco-round:
	$(ECO_ROUND)

# Netlist of a stage, for equivalence: FLOW_NETLIST follows the stage that
# CI runs to.
FLOW_STAGE_floorplan = 2_floorplan
FLOW_STAGE_place = 3_place
FLOW_STAGE_cts = 4_cts
FLOW_STAGE_route = 5_route
FLOW_STAGE_final = 6_final
FLOW_NETLIST = $(FLOW_RESULTS)/$(FLOW_STAGE_$(CI_FLOW_STAGE)).v

$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_verilog.tcl

# floorplan and scan targets on the placed layout, or on a later one
LAYOUT_DEF ?= $(PLACED_DEF)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	--floorplan $(FLOW_RESULTS)/2_floorplan.def --lef $(FLOW_LEFS)

check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_DEF)
	$(CHECK_FLOORPLAN) --layout $(LAYOUT_DEF) $(if $(USED_SPARES),--used-spares $(USED_SPARES))

# The check must fail on a layout whose clock pin has moved to the south edge.
check-floorplan-fails: $(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_DEF)
	mkdir -p $(FLOW_WORK)/check
	python3 scripts/move_pin.py clk south < $(LAYOUT_DEF) > $(FLOW_WORK)/check/moved_pin.def
	if $(CHECK_FLOORPLAN) --layout $(FLOW_WORK)/check/moved_pin.def; then \
	  echo "the check passed a layout with clk on the south edge"; exit 1; \
	else \
	  echo "the check failed the layout with clk on the south edge, as it must"; \
	fi

# The check must fail on the layout with one spare flip-flop damaged, as the
# own checks' damaged copies are (SPARE_DAMAGES), and must name it.
check-floorplan-spares-fails: $(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_DEF)
	mkdir -p $(FLOW_WORK)/check
	for damage in $(SPARE_DAMAGES); do \
	  python3 scripts/damage_spares.py $(LAYOUT_DEF) $(FLOW_WORK)/check/spare_$$damage.def --$$damage $(SPARE_DAMAGED) \
	    || exit 1; \
	  if $(CHECK_FLOORPLAN) --layout $(FLOW_WORK)/check/spare_$$damage.def > $(FLOW_WORK)/check/spare_$$damage.log; then \
	    cat $(FLOW_WORK)/check/spare_$$damage.log; echo "the check passed a layout with a damaged spare ($$damage)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_WORK)/check/spare_$$damage.log; \
	  grep -q "^FAIL spare registers: .*$(SPARE_FINDING)" $(FLOW_WORK)/check/spare_$$damage.log \
	    || { echo "the check did not name $(SPARE_FINDING) ($$damage)"; exit 1; }; \
	done
	echo "the check failed both layouts with a damaged spare, as it must"

# layout pictures, reduced to small palette images
runs/placed.png: $(PLACED_DEF)
	mkdir -p $(FLOW_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< IMAGE_FILE=$(abspath $(FLOW_REPORTS)/placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_MK_DIR)/picture.tcl
	convert $(FLOW_REPORTS)/placed.png -resize 900x -colors 16 $@

# the spare clusters among the design's cells, on the layout that sign-off judges
runs/spares.png: $(SIGNOFF_LAYOUT)/6_final.def
	mkdir -p $(FLOW_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< IMAGE_FILE=$(abspath $(FLOW_REPORTS)/spares.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_MK_DIR)/picture_spares.tcl
	convert $(FLOW_REPORTS)/spares.png -resize 900x -colors 16 $@

# The routed picture is drawn from the GDS that sign-off judges, M2 to M7,
# since the layout viewer leaves out wires at the scale of the whole die.
runs/routed.png: $(SIGNOFF_LAYOUT)/6_final.gds
	mkdir -p $(FLOW_REPORTS)
	GDS_FILE=$< LAYER_PROPERTIES=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp PICTURE_LAYERS="20 30 40 50 60 70" \
	  IMAGE_FILE=$(abspath $(FLOW_REPORTS)/routed.png) $(PYTHON_EXE) $(FLOW_MK_DIR)/picture_gds.py
	convert $(FLOW_REPORTS)/routed.png -resize 800x -colors 16 $@

# congestion of the clock-tree layout, routed globally again by the open tool
runs/congestion.png: $(FLOW_RESULTS)/4_cts.def
	mkdir -p $(FLOW_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< IMAGE_FILE=$(abspath $(FLOW_REPORTS)/congestion.png) \
	  REPORT_FILE=$(abspath $(FLOW_REPORTS)/congestion_picture.rpt) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_MK_DIR)/congestion.tcl
	convert $(FLOW_REPORTS)/congestion.png -resize 800x -colors 16 $@

# spare clusters
# The table is generated from the floorplan and committed, since the placement
# hook reads it; the check compares it with the table that the floorplan now
# gives, and must fail on a copy with one cluster moved.
SPARE_TABLE = $(FLOW_MK_DIR)/spare_clusters.tsv
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_GRID = python3 scripts/spare_grid.py $(FLOW_RESULTS)/2_floorplan.def
SPARE_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_*.lib*

.PHONY: spare-table check-spare-table check-spare-table-fails spare-summary

spare-table: $(FLOW_RESULTS)/2_floorplan.def
	$(SPARE_GRID) $(SPARE_TABLE) --lef $(CELL_LEFS)

check-spare-table: $(FLOW_RESULTS)/2_floorplan.def
	$(SPARE_GRID) $(SPARE_TABLE) --lef $(CELL_LEFS) --check

check-spare-table-fails: $(FLOW_RESULTS)/2_floorplan.def
	mkdir -p $(FLOW_WORK)/check
	awk -F'\t' -v OFS='\t' '/^L00\t/ { $$3 = $$3 + 1.0 } { print }' $(SPARE_TABLE) > $(FLOW_WORK)/check/spare_clusters.tsv
	if $(SPARE_GRID) $(FLOW_WORK)/check/spare_clusters.tsv --lef $(CELL_LEFS) --check; then \
	  echo "the check passed a table with cluster L00 moved"; exit 1; \
	else \
	  echo "the check failed the table with cluster L00 moved, as it must"; \
	fi

# spares by cell: count, area and leakage at TT and SS
spare-summary:
	python3 scripts/spare_summary.py $(SPARE_TABLE) --lef $(CELL_LEFS) \
	  --typical $(wildcard $(call SPARE_LIBS,TT)) --slow $(wildcard $(call SPARE_LIBS,SS))

