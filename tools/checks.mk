# four-state checks
# The simulator starts every register and memory unknown. Netlist cells take
# the kit's models without their timing.
SIM_CHECK_THREADS ?= 2
RESET_STATE_BENCH := tests/netlist/reset_state_tb.sv
RESET_STATE = $(SIMULATOR) sim --threads $(SIM_CHECK_THREADS) --top reset_state_tb --timescale 1ns/1ps --seed 1 +period_ns=$(CORE_PERIOD_NS)
RESET_STATE_NETLIST = $(RESET_STATE) -nospecify $(SRAM_MODEL) $(CELL_MODELS) $(RESET_STATE_BENCH)
RTL_CHECK_DIR = $(CHECK_DIR)/rtl
CHECK_RTL ?= $(RTL_FILES)
CHECK_BENCH_FILES ?= $(BENCH_FILES)
CHECK_BENCH_DEFINES ?=
CHECK_DEFINES ?=

.PHONY: reset-state reset-state-rtl reset-state-netlist reset-state-fails

reset-state: reset-state-rtl reset-state-netlist

reset-state-rtl: $(CHECK_RTL) $(BENCH_MODELS) $(RESET_STATE_BENCH)
	mkdir -p $(RTL_CHECK_DIR)
	$(RESET_STATE) $(addprefix -D ,$(CHECK_DEFINES)) $(CHECK_RTL) $(BENCH_MODELS) $(RESET_STATE_BENCH) > $(RTL_CHECK_DIR)/reset_state.log 2>&1 \
	  || { grep -v ': warning:' $(RTL_CHECK_DIR)/reset_state.log | tail -20; exit 1; }
	grep '^RESET STATE PASS' $(RTL_CHECK_DIR)/reset_state.log

reset-state-netlist: $(CHECK_DIR)/netlist_sim.v $(RESET_STATE_BENCH)
	$(RESET_STATE_NETLIST) $< > $(CHECK_DIR)/reset_state.log 2>&1 \
	  || { grep -v ': warning:' $(CHECK_DIR)/reset_state.log | tail -20; exit 1; }
	grep '^RESET STATE PASS' $(CHECK_DIR)/reset_state.log

reset-state-fails: $(CHECK_DIR)/netlist_sim.v $(RESET_STATE_BENCH)
	mkdir -p $(CHECK_DIR)/floating
	python3 scripts/damage_netlist.py $< $(CHECK_DIR)/floating/netlist.v --float-output m_axis_tuser
	if $(RESET_STATE_NETLIST) $(CHECK_DIR)/floating/netlist.v > $(CHECK_DIR)/floating/reset_state.log 2>&1 \
	  && grep -q '^RESET STATE PASS' $(CHECK_DIR)/floating/reset_state.log; then \
	  echo "the reset check passed a netlist with m_axis_tuser undriven"; exit 1; \
	else \
	  grep '^RESET STATE FAIL' $(CHECK_DIR)/floating/reset_state.log; \
	  echo "the reset check failed the netlist with m_axis_tuser undriven, as it must"; \
	fi

# scan chains
# Every chain shifts a random pattern in shift mode, which must come out of
# its scan output after exactly the chain's length.
SCAN_FLUSH_BENCH := tests/netlist/scan_flush_tb.sv
SCAN_FLUSH = python3 scripts/scan_flush.py --chains $(CHAIN_REPORT) $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
  --bench $(SCAN_FLUSH_BENCH) --models $(CELL_MODELS) $(SRAM_MODEL) \
  --simulate "$(SIMULATOR) sim --threads $(SIM_CHECK_THREADS) -nospecify --top scan_flush_tb --timescale 1ns/1ps --seed 1"

scan-flush: $(CHECK_NETLIST) $(SCAN_FLUSH_BENCH)
	$(SCAN_FLUSH) --netlist $< --work $(CHECK_DIR)/scan_flush

scan-flush-fails: $(CHECK_NETLIST) $(SCAN_FLUSH_BENCH)
	mkdir -p $(CHECK_DIR)/scan_cut
	python3 scripts/damage_netlist.py $< $(CHECK_DIR)/scan_cut/netlist.v --cut-scan
	if $(SCAN_FLUSH) --netlist $(CHECK_DIR)/scan_cut/netlist.v --work $(CHECK_DIR)/scan_cut; then \
	  echo "the scan flush passed a netlist with a cut chain"; exit 1; \
	else \
	  echo "the scan flush failed the netlist with a cut chain, as it must"; \
	fi

# activity for power
# The bench runs on the final netlist at the period of each sign-off point
# and dumps the design's nets for the whole run.
define power_activity_rules
$(1)/%.vcd: $$(CHECK_DIR)/netlist_sim.v $$(call content,$$(CHECK_BENCH_FILES) tests/netlist/power_dump.sv)
	mkdir -p $$(@D)
	$$(SIMULATOR) sim --threads $$(SIM_CHECK_THREADS) -nospecify --top power_dump --timescale 1ns/1ps --seed 1 \
	  $$(addprefix +define+,$$(CHECK_BENCH_DEFINES)) $$< $$(SRAM_MODEL) $$(CELL_MODELS) $$(CHECK_BENCH_FILES) tests/netlist/power_dump.sv \
	  +test=$$* +period_ns=$(2) +activity=$$@.partial > $$(@D)/$$*.log 2>&1 \
	  || { grep -v ': warning:' $$(@D)/$$*.log | tail -20; exit 1; }
	grep -q '^BENCH PASS' $$(@D)/$$*.log && ! grep -q 'BENCH FAIL' $$(@D)/$$*.log \
	  || { grep -v ': warning:' $$(@D)/$$*.log | tail -20; exit 1; }
	mv $$@.partial $$@
endef
$(foreach point,$(POWER_POINTS),$(eval $(call power_activity_rules,$(POWER_DIR_$(point)),$(POWER_PERIOD_NS_$(point)))))
