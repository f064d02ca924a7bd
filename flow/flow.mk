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
	DESIGN_CONFIG=$(abspath $(FLOW_MK_DIR)/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NETLIST=$(abspath $(NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# hooks of each stage
FLOOR_HOOKS = $(addprefix $(FLOW_MK_DIR)/,config.mk geometry.tcl floorplan.tcl pins.tcl post_floorplan.tcl \
	macros.tcl pdn.tcl)
PLACE_HOOKS = $(addprefix $(FLOW_MK_DIR)/,scan_stitch.tcl scan_enable.tcl global_place.tcl detail_place.tcl)
CTS_HOOKS = $(addprefix $(FLOW_MK_DIR)/,geometry.tcl clock_tree.tcl clock_report.tcl tree_repair.tcl)
ROUTE_HOOKS =

.PHONY: floorplan place cts route final gds pictures check-floorplan check-floorplan-fails report-paths

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds
pictures: runs/placed.png

# Synthesis results enter the flow as they are.  Each stage reruns when its
# input or one of its own hooks changes, and leaves a database and a DEF.
$(FLOW_RESULTS)/1_synth.odb: $(NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOOR_HOOKS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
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
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(FLOW_MK_DIR)/config.mk \
	--floorplan $(FLOW_RESULTS)/2_floorplan.def --lef $(FLOW_LEFS)

check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_DEF)
	$(CHECK_FLOORPLAN) --layout $(LAYOUT_DEF)

# The check must fail on a layout whose clock pin has moved to the south edge.
check-floorplan-fails: $(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_DEF)
	mkdir -p $(FLOW_WORK)/check
	python3 scripts/move_pin.py clk south < $(LAYOUT_DEF) > $(FLOW_WORK)/check/moved_pin.def
	if $(CHECK_FLOORPLAN) --layout $(FLOW_WORK)/check/moved_pin.def; then \
	  echo "the check passed a layout with clk on the south edge"; exit 1; \
	else \
	  echo "the check failed the layout with clk on the south edge, as it must"; \
	fi

# layout picture, reduced to a small palette image
runs/placed.png: $(PLACED_DEF)
	mkdir -p $(FLOW_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< IMAGE_FILE=$(abspath $(FLOW_REPORTS)/placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_MK_DIR)/picture.tcl
	convert $(FLOW_REPORTS)/placed.png -resize 900x -colors 16 $@
