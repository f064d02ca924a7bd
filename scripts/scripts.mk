# own checks of the final layout
# Each check fails on a miss. Each *-fails target runs a check on a
# deliberately damaged copy and fails if the check passes there.
CHECK_STAGE ?= 6_final
CHECK_DIR ?= $(BUILD)/checks/$(CHECK_STAGE)
CHECK_NETLIST = $(SIGNOFF_LAYOUT)/$(CHECK_STAGE).v
CHECK_ODB = $(SIGNOFF_LAYOUT)/$(CHECK_STAGE).odb
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODEL := tb/models/fakeram_256x128.sv
# the flow's report of the stitched chains, or the one that a metal-only ECO
# rewrote
CHAIN_REPORT ?= $(FLOW_REPORTS)/3_scan_chains.rpt
# spares that a metal-only ECO took into the design, which the checks judge
# as the design's own registers
USED_SPARES ?=

.PHONY: own-checks own-checks-fail scan-flush scan-flush-fails check-cells check-cells-fails \
  power-ratios power-ratios-fails power-run0 power-groups check-arrivals check-arrivals-fails references \
  check-cells-spares-fails check-cells-used-fails scan-flush-spares-fails check-spares check-spares-fails

own-checks: check-cells scan-flush reset-state power-ratios check-arrivals
own-checks-fail: check-cells-fails scan-flush-fails reset-state-fails power-ratios-fails check-arrivals-fails \
  check-cells-spares-fails check-cells-used-fails scan-flush-spares-fails
	$(MAKE) check-spares-fails check-floorplan-spares-fails LAYOUT_DEF=$(FINAL_DEF)
	$(MAKE) check-route-spares-fails

# simulation copy of the netlist
$(CHECK_DIR)/netlist_sim.v: $(CHECK_NETLIST) $(call content,scripts/sim_netlist.py)
	mkdir -p $(@D)
	python3 scripts/sim_netlist.py $< $@

# threshold voltages and clock gates
check-cells: $(CHECK_NETLIST)
	python3 scripts/check_cells.py $< $(if $(USED_SPARES),--used-spares $(USED_SPARES))

check-cells-fails: $(CHECK_NETLIST)
	mkdir -p $(CHECK_DIR)/slvt
	python3 scripts/damage_netlist.py $< $(CHECK_DIR)/slvt/netlist.v --to-slvt
	if python3 scripts/check_cells.py $(CHECK_DIR)/slvt/netlist.v; then \
	  echo "the cell check passed a netlist of SLVT cells alone"; exit 1; \
	else \
	  echo "the cell check failed the netlist of SLVT cells alone, as it must"; \
	fi

# damaged spares
# The checks that count flip-flops skip a spare only when it is named spare_
# and its clock is tied low. Each must fail on two copies of the layout, one
# whose spare flip-flop is clocked by a design flip-flop's clock net (untie)
# and one where that flip-flop has lost its spare_ prefix (misname), and must
# name that flip-flop.
SPARE_DAMAGED ?= spare_R00_flop_0
SPARE_DAMAGES := untie misname
SPARE_FINDING = $(patsubst spare_%,%,$(SPARE_DAMAGED))
SPARE_DIR = $(CHECK_DIR)/spares

check-cells-spares-fails: $(CHECK_NETLIST)
	for damage in $(SPARE_DAMAGES); do \
	  mkdir -p $(SPARE_DIR)/$$damage; \
	  python3 scripts/damage_spares.py $< $(SPARE_DIR)/$$damage/netlist.v --$$damage $(SPARE_DAMAGED) || exit 1; \
	  if python3 scripts/check_cells.py $(SPARE_DIR)/$$damage/netlist.v > $(SPARE_DIR)/$$damage/cells.log; then \
	    cat $(SPARE_DIR)/$$damage/cells.log; echo "the cell check passed a netlist with a damaged spare ($$damage)"; exit 1; \
	  fi; \
	  grep "^FAIL spare_registers: .*$(SPARE_FINDING)" $(SPARE_DIR)/$$damage/cells.log \
	    || { cat $(SPARE_DIR)/$$damage/cells.log; echo "the cell check did not name $(SPARE_FINDING) ($$damage)"; exit 1; }; \
	done
	echo "the cell check failed both netlists with a damaged spare, as it must"

# A spare that a metal-only ECO lists as used must have a real clock: the
# base netlist, whose spare_R00_flop_0 is still tied, must fail with it
# listed.
check-cells-used-fails: $(CHECK_NETLIST)
	mkdir -p $(SPARE_DIR)/used
	echo $(SPARE_DAMAGED) > $(SPARE_DIR)/used/spares_used.txt
	if python3 scripts/check_cells.py $< --used-spares $(SPARE_DIR)/used/spares_used.txt > $(SPARE_DIR)/used/cells.log; then \
	  cat $(SPARE_DIR)/used/cells.log; echo "the cell check passed a used spare with its clock tied low"; exit 1; \
	fi
	grep "^FAIL spare_registers: .*$(SPARE_FINDING).* used spare" $(SPARE_DIR)/used/cells.log
	echo "the cell check failed the used spare with its clock tied low, as it must"

scan-flush-spares-fails: $(CHECK_NETLIST)
	for damage in $(SPARE_DAMAGES); do \
	  mkdir -p $(SPARE_DIR)/$$damage; \
	  python3 scripts/damage_spares.py $< $(SPARE_DIR)/$$damage/netlist.v --$$damage $(SPARE_DAMAGED) || exit 1; \
	  if $(SCAN_FLUSH) --netlist $(SPARE_DIR)/$$damage/netlist.v --work $(SPARE_DIR)/$$damage/scan_flush \
	    > $(SPARE_DIR)/$$damage/scan_flush.log; then \
	    cat $(SPARE_DIR)/$$damage/scan_flush.log; echo "the scan flush passed a netlist with a damaged spare ($$damage)"; exit 1; \
	  fi; \
	  grep -E "^FAIL scan_flush: (.*$(SPARE_FINDING)|[0-9]+ scan flip-flops in the netlist)" $(SPARE_DIR)/$$damage/scan_flush.log; \
	  grep -q "^FAIL scan_flush: .*$(SPARE_FINDING)" $(SPARE_DIR)/$$damage/scan_flush.log \
	    || { cat $(SPARE_DIR)/$$damage/scan_flush.log; echo "the scan flush did not name $(SPARE_FINDING) ($$damage)"; exit 1; }; \
	done
	echo "the scan flush failed both netlists with a damaged spare, as it must"

# spare clusters and their reach
# Every cluster of the table stands in the layout with its cells, kept in
# place, and every register lies within reach of a logic and of a register
# cluster. The layout is the placed one unless LAYOUT_DEF names another.
SPARE_TABLE_FILE := flow/spare_clusters.tsv
CHECK_SPARES = python3 scripts/check_spares.py --lef $(FLOW_LEFS)

check-spares: $(LAYOUT_DEF) $(SPARE_TABLE_FILE)
	$(CHECK_SPARES) --def $(LAYOUT_DEF) --table $(SPARE_TABLE_FILE)

# The damaged copy lacks the logic cluster that alone is within reach of the
# most registers. It must fail on the reach both with the table, where the
# cluster is also missing, and with the table less that cluster's row.
check-spares-fails: $(LAYOUT_DEF) $(SPARE_TABLE_FILE)
	mkdir -p $(SPARE_DIR)/removed
	$(CHECK_SPARES) --def $(LAYOUT_DEF) --table $(SPARE_TABLE_FILE) --sole-cover > $(SPARE_DIR)/removed/cluster.txt \
	  || { cat $(SPARE_DIR)/removed/cluster.txt; exit 1; }
	read cluster registers < $(SPARE_DIR)/removed/cluster.txt; \
	echo "cluster $$cluster alone is within reach of $$registers registers"; \
	python3 scripts/damage_spares.py $(LAYOUT_DEF) $(SPARE_DIR)/removed/layout.def --remove-cluster $$cluster || exit 1; \
	awk -F '\t' -v cluster=$$cluster '$$1 != cluster' $(SPARE_TABLE_FILE) > $(SPARE_DIR)/removed/table.tsv; \
	for table in $(SPARE_TABLE_FILE) $(SPARE_DIR)/removed/table.tsv; do \
	  log=$(SPARE_DIR)/removed/$$(basename $$table .tsv).log; \
	  if $(CHECK_SPARES) --def $(SPARE_DIR)/removed/layout.def --table $$table > $$log; then \
	    cat $$log; echo "the spare check passed the layout without $$cluster against $$table"; exit 1; \
	  fi; \
	  grep "^FAIL logic reach" $$log \
	    || { cat $$log; echo "the spare check passed the reach without $$cluster against $$table"; exit 1; }; \
	done; \
	grep "^FAIL spare clusters: .*$$cluster" $(SPARE_DIR)/removed/$(basename $(notdir $(SPARE_TABLE_FILE))).log \
	  || { echo "the spare check did not miss $$cluster against the table"; exit 1; }; \
	echo "the spare check failed the layout without cluster $$cluster, as it must"

# power at both sign-off points
# Standard-cell power of the routed layout at the typical corner, with
# extracted parasitics and the activity of three bench runs on its netlist.
# Each point's runs clock the bench at its period, and its power session
# takes its constraints at that period. Both points read one extraction.
POWER_POINTS := 1350 1500
POWER_PERIOD_NS_1350 = $(CORE_PERIOD_NS)
POWER_PERIOD_NS_1500 = $(SPEED_PERIOD_NS)
POWER_DIR_1350 = $(CHECK_DIR)/power
POWER_DIR_1500 = $(CHECK_DIR)/power_1500
POWER_DIR = $(POWER_DIR_1350)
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
point_reports = $(addprefix $(POWER_DIR_$(1))/,workload.rpt quarter.rpt idle.rpt)
POWER_REPORTS = $(call point_reports,1350)

# The extraction does not depend on the period, and the session reads the
# constraints at the first point's.
$(POWER_DIR)/typical.spef: $(CHECK_ODB) $(call content,scripts/power.tcl)
	mkdir -p $(@D)
	rm -f $@
	POWER_PERIOD_NS=$(POWER_PERIOD_NS_1350) $(POWER_RUN) > $(POWER_DIR)/extract.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/extract.log; exit 1; }

# With POWER_SPEF_RULE=estimate the reports take a stage's estimated wires.
POWER_PARASITICS = $(if $(filter estimate,$(POWER_SPEF_RULE)),$(call content,scripts/power.tcl),$(POWER_DIR)/typical.spef)

# reports of one point, in folder $(1) at period $(2) ns
define power_rules
$(1)/%.rpt $(1)/%.tsv &: $(1)/%.vcd $$(POWER_PARASITICS)
	POWER_ACTIVITY=$$< POWER_REPORT=$(1)/$$*.rpt POWER_INSTANCES=$(1)/$$*.tsv POWER_PERIOD_NS=$(2) \
	  $$(if $$(POWER_ESTIMATE),POWER_ESTIMATE=$$(POWER_ESTIMATE)) $$(POWER_RUN) > $(1)/$$*_power.log 2>&1 \
	  || { tail -20 $(1)/$$*_power.log; exit 1; }
endef
$(foreach point,$(POWER_POINTS),$(eval $(call power_rules,$(POWER_DIR_$(point)),$(POWER_PERIOD_NS_$(point)))))

# power by group and unit of each run, from the same sessions' instance tables
power-groups: $(POWER_REPORTS) $(CHECK_NETLIST)
	for run in workload quarter idle; do \
	  python3 scripts/power_groups.py --netlist $(CHECK_NETLIST) --lef $(FLOW_LEFS) --instances $(POWER_DIR)/$$run.tsv \
	    --power-report $(POWER_DIR)/$$run.rpt --run $$run --csv $(POWER_DIR)/groups_$$run.csv || exit 1; \
	done

# Run 0 is the first layout of release 1.1's function with release 1.1's
# flow, simulated at 740.7 ps. Its record predates the period key, so the
# period is named here.
POWER_RUN0 ?= reference/power_run0.json
POWER_RUN0_PERIOD_NS := 0.7407

# run 0's figures, written once from its layout (make power-run0 with
# SIGNOFF_LAYOUT naming it)
power-run0: $(POWER_REPORTS)
	python3 scripts/power_ratios.py --period-ns $(POWER_PERIOD_NS_1350) --full $(POWER_DIR)/workload.rpt \
	  --quarter $(POWER_DIR)/quarter.rpt --idle $(POWER_DIR)/idle.rpt --record $(POWER_RUN0)

# ratios and energies of one point; $(2) replaces the reports' folder
power_ratios = python3 scripts/power_ratios.py --period-ns $(POWER_PERIOD_NS_$(1)) \
  --full $(or $(2),$(POWER_DIR_$(1)))/workload.rpt --quarter $(or $(2),$(POWER_DIR_$(1)))/quarter.rpt \
  --idle $(or $(2),$(POWER_DIR_$(1)))/idle.rpt --run0 $(POWER_RUN0) --run0-period-ns $(POWER_RUN0_PERIOD_NS)

# Both points are judged and printed before the verdict.
power-ratios: $(foreach point,$(POWER_POINTS),$(call point_reports,$(point)))
	status=0; \
	$(foreach point,$(POWER_POINTS),$(call power_ratios,$(point)) || status=1;) \
	exit $$status

# Two damaged copies at each point: an idle run with the full load's
# activity must fail the idle ratio, and every power figure doubled, which
# holds the ratios, must fail both energies a cycle.
DOUBLE_POWER = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  text, count = re.subn(r"\d\.\d+e[-+]\d+", lambda figure: f"{2.0 * float(figure.group()):.6e}", text); \
  count or sys.exit(f"no power figure in {sys.argv[1]}"); open(sys.argv[2], "w").write(text)'

power-ratios-fails: $(foreach point,$(POWER_POINTS),$(call point_reports,$(point)))
	$(foreach point,$(POWER_POINTS),$(call power_ratios_fail,$(point)))

define power_ratios_fail
	mkdir -p $(POWER_DIR_$(1))/idle_full $(POWER_DIR_$(1))/doubled
	cp $(POWER_DIR_$(1))/workload.rpt $(POWER_DIR_$(1))/idle_full/workload.rpt
	cp $(POWER_DIR_$(1))/quarter.rpt $(POWER_DIR_$(1))/idle_full/quarter.rpt
	cp $(POWER_DIR_$(1))/workload.rpt $(POWER_DIR_$(1))/idle_full/idle.rpt
	if $(call power_ratios,$(1),$(POWER_DIR_$(1))/idle_full) > $(POWER_DIR_$(1))/idle_full/check.log; then \
	  cat $(POWER_DIR_$(1))/idle_full/check.log; echo "the power check passed an idle run with the full load's activity"; exit 1; \
	fi
	cat $(POWER_DIR_$(1))/idle_full/check.log
	grep -q 'FAIL power_ratios: idle standard-cell power is 100.0% of full load' $(POWER_DIR_$(1))/idle_full/check.log
	echo "the power check failed the idle run with the full load's activity, as it must"
	for run in workload quarter idle; do \
	  $(DOUBLE_POWER) $(POWER_DIR_$(1))/$$run.rpt $(POWER_DIR_$(1))/doubled/$$run.rpt || exit 1; \
	done
	if $(call power_ratios,$(1),$(POWER_DIR_$(1))/doubled) > $(POWER_DIR_$(1))/doubled/check.log; then \
	  cat $(POWER_DIR_$(1))/doubled/check.log; echo "the power check passed every power figure doubled"; exit 1; \
	fi
	cat $(POWER_DIR_$(1))/doubled/check.log
	grep -q 'FAIL power_ratios: quarter load standard-cell energy is .* pJ a cycle, above 12.9 pJ' $(POWER_DIR_$(1))/doubled/check.log
	grep -q 'FAIL power_ratios: idle standard-cell energy is .* pJ a cycle, above 2.9 pJ' $(POWER_DIR_$(1))/doubled/check.log
	echo "the power check failed every power figure doubled on both energies a cycle, as it must"

endef

# mean clock arrival at the registers
# Each corner is timed in a session of its own, on the parasitics that the
# views extract from the layout's DEF with sign-off's rules, against the
# arrivals of release 1.1.
ARRIVAL_CORNERS := ss tt ff
ARRIVAL_PERIOD_NS = $(POWER_PERIOD_NS_1350)
arrival_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
arrival_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib

# extraction and one measurement a corner of the layout in folder $(2), in folder $(1)
define arrival_rules
$(1)/skd_top.spef: $(2)/6_final.def $(call content,flow/views_spef.tcl)
	mkdir -p $(1)
	VIEWS_LEFS="$$(FLOW_LEFS)" VIEWS_DEF=$(2)/6_final.def VIEWS_SPEF=$$@ \
	  VIEWS_RC_RULES=$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_RC_ESTIMATES=$$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $$(VIEWS_OPENROAD) flow/views_spef.tcl > $(1)/spef.log 2>&1 || { tail -20 $(1)/spef.log; exit 1; }

$(1)/arrivals_%.txt: $(1)/skd_top.spef $(2)/6_final.odb $(call content,scripts/clock_arrivals.tcl)
	rm -f $$@
	ARRIVAL_LIBS="$$(call arrival_libs,$$(call arrival_corner,$$*))" ARRIVAL_DB=$(2)/6_final.odb \
	  ARRIVAL_PERIOD_NS=$$(ARRIVAL_PERIOD_NS) ARRIVAL_SPEF=$(1)/skd_top.spef ARRIVAL_SDC=constraints/func.sdc \
	  ARRIVAL_CORNER=$$* ARRIVAL_REPORT=$$@ \
	  $$(LAYOUT_RUN) scripts/clock_arrivals.tcl > $(1)/arrivals_$$*.log 2>&1 || { tail -20 $(1)/arrivals_$$*.log; exit 1; }
endef

ARRIVAL_DIR = $(CHECK_DIR)/arrivals
ARRIVAL_REPORTS = $(foreach corner,$(ARRIVAL_CORNERS),$(ARRIVAL_DIR)/arrivals_$(corner).txt)
ARRIVAL_REFERENCE ?= reference/clock_arrivals.json
$(eval $(call arrival_rules,$(ARRIVAL_DIR),$(SIGNOFF_LAYOUT)))

check-arrivals: $(ARRIVAL_REPORTS)
	python3 scripts/check_arrivals.py --reference $(ARRIVAL_REFERENCE) --measured $^

# Two damaged copies move every reference arrival 6 ps later and 6 ps
# earlier. A measured arrival within the 5 ps band lies more than 5 ps from
# one of them, so each copy must fail, and each clock and corner must fail
# against one of the two at least.
check-arrivals-fails: $(ARRIVAL_REPORTS)
	for shift in +6 -6; do \
	  mkdir -p $(ARRIVAL_DIR)/shifted$$shift; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); d = float(sys.argv[3]); \
	    [r[c].update({k: v + d for k, v in r[c].items()}) for c in ("clk", "ring_clk")]; \
	    json.dump(r, open(sys.argv[2], "w"), indent=2)' $(ARRIVAL_REFERENCE) $(ARRIVAL_DIR)/shifted$$shift/clock_arrivals.json $$shift \
	    || exit 1; \
	  if python3 scripts/check_arrivals.py --reference $(ARRIVAL_DIR)/shifted$$shift/clock_arrivals.json \
	    --measured $^ > $(ARRIVAL_DIR)/shifted$$shift/check.log; then \
	    cat $(ARRIVAL_DIR)/shifted$$shift/check.log; echo "the arrival check passed a reference shifted by $$shift ps"; exit 1; \
	  fi; \
	  cat $(ARRIVAL_DIR)/shifted$$shift/check.log; \
	done
	for clock in clk ring_clk; do for corner in ss tt ff; do \
	  cat $(ARRIVAL_DIR)/shifted+6/check.log $(ARRIVAL_DIR)/shifted-6/check.log \
	    | grep -q "FAIL check_arrivals: $$clock at $$corner arrives" \
	    || { echo "the arrival check passed $$clock at $$corner against both shifted references"; exit 1; }; \
	done; done
	echo "the arrival check failed both references shifted by 6 ps, each clock and corner against one at least, as it must"

# references of releases 1.0 and 1.1
# Each release is built from its own commit, and these rules read its build
# folder: release 1.0's pins, outline and abstract, release 1.1's clock
# arrivals and its power by group. The quarter-load and idle tables come
# from the own power run on release 1.1's layout with the activity of its
# views' simulations, and the full-load table from its sign-off.
RELEASE10_BUILD ?=
RELEASE11_BUILD ?=
RELEASE11_LAYOUT = $(RELEASE11_BUILD)/flow/results/asap7/skd/bypass
RELEASE11_SIGNOFF = $(RELEASE11_BUILD)/signoff/skd_eco
REFERENCE_WORK = $(BUILD)/references
REFERENCE_ARRIVALS = $(foreach corner,$(ARRIVAL_CORNERS),$(REFERENCE_WORK)/arrivals/arrivals_$(corner).txt)
$(eval $(call arrival_rules,$(REFERENCE_WORK)/arrivals,$(RELEASE11_LAYOUT)))

REFERENCE_POWER = $(REFERENCE_WORK)/power
# release 1.1's views simulated its runs at 740.7 ps
RELEASE11_PERIOD_NS := 0.7407
REFERENCE_POWER_RUN = POWER_PERIOD_NS=$(RELEASE11_PERIOD_NS) \
  POWER_LIBS="$(TYPICAL_LIBS)" POWER_DB=$(RELEASE11_LAYOUT)/6_final.odb POWER_SDC=constraints/func.sdc \
  POWER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_SPEF=$(REFERENCE_POWER)/typical.spef \
  POWER_SCOPE=power_dump/bench/dut $(LAYOUT_RUN) scripts/power.tcl
POWER_GROUPS = python3 scripts/power_groups.py --netlist $(RELEASE11_LAYOUT)/6_final.v --lef $(FLOW_LEFS)

$(REFERENCE_POWER)/typical.spef: $(RELEASE11_LAYOUT)/6_final.odb $(call content,scripts/power.tcl)
	mkdir -p $(@D)
	rm -f $@
	$(REFERENCE_POWER_RUN) > $(REFERENCE_POWER)/extract.log 2>&1 || { tail -20 $(REFERENCE_POWER)/extract.log; exit 1; }

$(REFERENCE_POWER)/%.tsv $(REFERENCE_POWER)/%.rpt &: $(RELEASE11_BUILD)/views/work/sim/power/%.vcd $(REFERENCE_POWER)/typical.spef
	POWER_ACTIVITY=$< POWER_REPORT=$(REFERENCE_POWER)/$*.rpt POWER_INSTANCES=$(REFERENCE_POWER)/$*.tsv \
	  $(REFERENCE_POWER_RUN) > $(REFERENCE_POWER)/$*.log 2>&1 || { tail -20 $(REFERENCE_POWER)/$*.log; exit 1; }

references: $(REFERENCE_ARRIVALS) $(REFERENCE_POWER)/quarter.tsv $(REFERENCE_POWER)/idle.tsv \
  $(call content,scripts/extract_references.py scripts/power_groups.py)
	test -n "$(RELEASE10_BUILD)" -a -n "$(RELEASE11_BUILD)" || { echo "set RELEASE10_BUILD and RELEASE11_BUILD"; exit 1; }
	python3 scripts/extract_references.py --release10-build $(RELEASE10_BUILD) --release11-build $(RELEASE11_BUILD) \
	  --arrivals $(REFERENCE_ARRIVALS) --out reference
	$(POWER_GROUPS) --instances $(RELEASE11_SIGNOFF)/power/instances.tsv --signoff-report $(RELEASE11_SIGNOFF)/report.json \
	  --run workload --csv $(REFERENCE_POWER)/workload.csv | tee $(REFERENCE_POWER)/workload.txt
	for run in quarter idle; do \
	  $(POWER_GROUPS) --instances $(REFERENCE_POWER)/$$run.tsv --power-report $(REFERENCE_POWER)/$$run.rpt \
	    --run $$run --csv $(REFERENCE_POWER)/$$run.csv | tee $(REFERENCE_POWER)/$$run.txt || exit 1; \
	done
	awk 'FNR > 1 || NR == 1' $(addprefix $(REFERENCE_POWER)/,workload.csv quarter.csv idle.csv) > reference/power_groups_1.1.csv

# power of a stage before routing
# Each idea is judged at placement and after the clock tree with the
# workload's activity: the bench runs on the stage's netlist, and the power
# reports take the wires that the placement estimates. The figures are
# printed, not judged, since no target applies before routing.
STAGE ?= 4_cts
STAGE_POWER_DIR = $(BUILD)/stage_power/$(FLOW_VARIANT)/$(STAGE)

.PHONY: stage-power

stage-power: $(FLOW_RESULTS)/$(STAGE).v $(FLOW_RESULTS)/$(STAGE).odb
	$(MAKE) $(addprefix $(STAGE_POWER_DIR)/power/,workload.rpt quarter.rpt idle.rpt) CHECK_STAGE=$(STAGE) \
	  SIGNOFF_LAYOUT=$(FLOW_RESULTS) CHECK_DIR=$(STAGE_POWER_DIR) \
	  POWER_SPEF_RULE=estimate POWER_ESTIMATE=$(FLOW_HOME)/platforms/asap7/setRC.tcl
	$(call power_ratios,1350,$(STAGE_POWER_DIR)/power) > $(STAGE_POWER_DIR)/power.txt || true
	python3 scripts/power_groups.py --netlist $(FLOW_RESULTS)/$(STAGE).v --lef $(FLOW_LEFS) \
	  --instances $(STAGE_POWER_DIR)/power/workload.tsv --power-report $(STAGE_POWER_DIR)/power/workload.rpt \
	  --run workload --csv $(STAGE_POWER_DIR)/groups_workload.csv >> $(STAGE_POWER_DIR)/power.txt
	cat $(STAGE_POWER_DIR)/power.txt
