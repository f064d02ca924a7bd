# own checks of the final layout
# Each check fails on a miss. Each *-fails target runs a check on a
# deliberately damaged copy and fails if the check passes there.
CHECK_STAGE ?= 6_final
CHECK_DIR ?= $(BUILD)/checks/$(CHECK_STAGE)
CHECK_NETLIST = $(SIGNOFF_LAYOUT)/$(CHECK_STAGE).v
CHECK_ODB = $(SIGNOFF_LAYOUT)/$(CHECK_STAGE).odb
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODEL := tb/models/fakeram_256x128.sv

.PHONY: own-checks own-checks-fail scan-flush scan-flush-fails check-cells check-cells-fails \
  power-ratios power-ratios-fails

own-checks: check-cells scan-flush reset-state power-ratios
own-checks-fail: check-cells-fails scan-flush-fails reset-state-fails power-ratios-fails

# simulation copy of the netlist
$(CHECK_DIR)/netlist_sim.v: $(CHECK_NETLIST) $(call content,scripts/sim_netlist.py)
	mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

# threshold voltages and clock gates
check-cells: $(CHECK_NETLIST)
	python3 scripts/check_cells.py $<

check-cells-fails: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/slvt
	python3 scripts/damage_netlist.py $< $(CHECK_DIR)/slvt/netlist.v --to-slvt
	if python3 scripts/check_cells.py $(CHECK_DIR)/slvt/netlist.v; then \
	  echo "the cell check passed a netlist of SLVT cells alone"; exit 1; \
	else \
	  echo "the cell check failed the netlist of SLVT cells alone, as it must"; \
	fi

# power ratios
# Standard-cell power of the routed layout at the typical corner, with
# extracted parasitics and the activity of three bench runs on its netlist.
POWER_DIR = $(CHECK_DIR)/power
TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib
POWER_RUN = POWER_LIBS="$(TYPICAL_LIBS)" POWER_DB=$(CHECK_ODB) POWER_SDC=constraints/func.sdc \
  POWER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_SPEF=$(POWER_DIR)/typical.spef \
  POWER_SCOPE=power_dump/bench/dut $(LAYOUT_RUN) scripts/power.tcl
POWER_REPORTS = $(POWER_DIR)/workload.rpt $(POWER_DIR)/quarter.rpt $(POWER_DIR)/idle.rpt

$(POWER_DIR)/typical.spef: $(CHECK_ODB) $(call content,scripts/power.tcl)
	mkdir -p $(@D)
	rm -f $@
	$(POWER_RUN) > $(POWER_DIR)/extract.log 2>&1 || { tail -20 $(POWER_DIR)/extract.log; exit 1; }

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd $(POWER_DIR)/typical.spef
	POWER_ACTIVITY=$< POWER_REPORT=$@ $(POWER_RUN) > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*_power.log; exit 1; }

power-ratios: $(POWER_REPORTS)
	python3 scripts/power_ratios.py --full $(POWER_DIR)/workload.rpt --quarter $(POWER_DIR)/quarter.rpt \
	  --idle $(POWER_DIR)/idle.rpt

power-ratios-fails: $(POWER_REPORTS)
	if python3 scripts/power_ratios.py --full $(POWER_DIR)/workload.rpt --quarter $(POWER_DIR)/quarter.rpt \
	  --idle $(POWER_DIR)/workload.rpt; then \
	  echo "the power check passed an idle run with the full load's activity"; exit 1; \
	else \
	  echo "the power check failed the idle run with the full load's activity, as it must"; \
	fi
