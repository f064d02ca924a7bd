export DESIGN_NAME = skd_top
export DESIGN_NICKNAME = skd
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# inputs from synthesis
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_SDC)

# libraries
# The first threshold voltage gives the ties, taps, fill and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline is frozen: the 3:2 die of 654 rows whose core the frozen netlist
# fills to 62% at the start of placement.
export START_UTILIZATION = 62
export DIE_AREA = 0 0 264.870 176.580
export CORE_AREA = 2.052 2.160 262.818 172.800
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SCAN_CHAINS = clk 15 ring_clk 1
# The registers of the top level's five reset synchronizers keep their plain
# flip-flops. The crossings' own synchronizers are stitched like the rest.
export SCAN_EXCLUDE = u_core_reset_sync.* u_input_reset_sync.* u_output_reset_sync.* u_ring_reset_sync.* \
  u_ring_port_reset_sync.*
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export GPL_TIMING_DRIVEN = 1
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
# spare clusters, generated from the floorplan by scripts/spare_grid.py
export SPARE_TABLE = $(FLOW_DIR)/spare_clusters.tsv
export SPARE_BLOCK_WIDTH = 4.0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.68

# clock tree
# Leaves aim at a slew of 55 ps at the registers at the slow corner (the
# builder's own aim was 37.5 ps), since sign-off's limit of 60 ps holds at
# the typical corner, where edges take about 0.7 times as long: fewer leaf
# buffers, 0.9 mW less at full load at the clock tree stage. The tree comes
# out some 15 ps later for it, and the ECO round trims the mean arrival back
# to release 1.1's. SLVT buffers alone gave 250 ps of latency where the
# builder's own choice of RVT gave 360. Timing repair waits for the hooks,
# which hang the SRAM clocks on the tree and read the constraints again.
export CORE_CLOCK = clk
export MIN_CLK_ROUTING_LAYER = M5
CLOCK_BUFFERS = $(foreach size,4 8 10 12 16f,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -max_sink_slew 75 -max_slew 55 -max_skew 40 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_ADVANCE = 50
export SRAM_GATE_CELL = ICGx5_ASAP7_75t_SL
export SRAM_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export SRAM_TAP_REACH = 120
# The ECO round trims each clock's mean arrival to release 1.1's with
# buffers of the tree's threshold on the root net.
export CLOCK_TRIM_CELLS = $(foreach size,2 3 4 6f 8,BUFx$(size)_ASAP7_75t_SL)
export CLOCK_REPORT_PORTS = s_axis_* m_axis_* ring_sdi ring_shift ring_capture ring_update ring_sdo
export FLOW_CONSTRAINTS = $(FLOW_SDC)

# repair
# Hold is repaired with 5 ps in hand at both corners, setup with 10, which
# the extraction after routing takes back on the worst paths.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
