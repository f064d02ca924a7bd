VIEWS_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# hand-off views of the routed layout that sign-off judges, checked against
# sign-off's reports of it at both points
ifeq ($(and $(VIEWS_LAYOUT),$(VIEWS_REPORT),$(if $(VIEWS_SPEED),$(VIEWS_SPEED_REPORT),none)),)
$(error VIEWS_LAYOUT, VIEWS_REPORT or VIEWS_SPEED_REPORT is not set: the top Makefile names the layout and the reports)
endif
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift

# sign-off points
# The views of the 1.35 GHz point keep the names of earlier releases,
# and those of the 1.5 GHz speed grade carry 1500. Only the functional mode
# takes the core period from the point. Shift runs clk at the 10 ns test
# rate at both points, so its constraints and models are written once and
# checked against both reports. A layout signed off at one point alone sets
# VIEWS_SPEED empty.
VIEWS_SPEED := 1500
VIEWS_SPEED_MODES := func
VIEWS_SETS := $(VIEWS_MODES) $(if $(VIEWS_SPEED),$(addprefix $(VIEWS_SPEED)_,$(VIEWS_SPEED_MODES)))
VIEWS_PERIOD_NS ?= $(CORE_PERIOD_NS)
VIEWS_SPEED_PERIOD_NS ?= $(SPEED_PERIOD_NS)
views_ps = $(shell python3 -c 'print(round($(1) * 1000, 3))')
VIEWS_PERIOD_PS := $(call views_ps,$(VIEWS_PERIOD_NS))
VIEWS_SPEED_PERIOD_PS := $(if $(VIEWS_SPEED),$(call views_ps,$(VIEWS_SPEED_PERIOD_NS)))
ifeq ($(and $(VIEWS_PERIOD_PS),$(if $(VIEWS_SPEED),$(VIEWS_SPEED_PERIOD_PS),none)),)
$(error VIEWS_PERIOD_NS or VIEWS_SPEED_PERIOD_NS is not set: the top Makefile names both periods)
endif

views_set_mode = $(lastword $(subst _, ,$(1)))
views_set_speed = $(filter $(VIEWS_SPEED)_%,$(1))
views_set_report = $(if $(call views_set_speed,$(1)),$(VIEWS_SPEED_REPORT),$(VIEWS_REPORT))
views_set_period = $(if $(filter $(VIEWS_SPEED_MODES),$(call views_set_mode,$(1))), \
  $(if $(call views_set_speed,$(1)),$(VIEWS_SPEED_PERIOD_PS),$(VIEWS_PERIOD_PS)))
views_model_name = skd_top_$(patsubst %func_,%,$(1)_)

VIEWS_ODB = $(VIEWS_LAYOUT)/6_final.odb
VIEWS_DEF = $(VIEWS_LAYOUT)/6_final.def
VIEWS_NETLIST = $(VIEWS_DIR)/skd_top.v
VIEWS_SPEF = $(VIEWS_DIR)/skd_top_slow.spef $(VIEWS_DIR)/skd_top_fast.spef
VIEWS_SDC = $(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/skd_top_$(set)_$(corner).sdc))
VIEWS_MODELS = $(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(call views_model_name,$(set))$(corner).lib))
VIEWS_POWER = $(addprefix $(VIEWS_DIR)/power/,workload_tt.rpt quarter_tt.rpt idle_tt.rpt workload_ss.rpt)
VIEWS_FILES = $(VIEWS_DIR)/skd_top.gds $(VIEWS_DIR)/skd_top.lef $(VIEWS_NETLIST) $(VIEWS_DIR)/skd_top_pg.v \
	$(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_MODELS) $(VIEWS_POWER)

VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_THREADS)

# libraries of one corner (SS, TT or FF)
# The clock gates' output arc holds only while ENA or SE is high, and the
# timer passes no clock edge through a gate whose SE is held at 1, as
# scan_en holds it in shift. Every register behind a gate would go untimed,
# so the views read copies of the sequential libraries without that
# condition.
VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty
VIEWS_SEQ_LIBS = $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
views_libs = $(foreach vt,LVT RVT SLVT, \
  $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/fakeram_256x128.lib
views_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The slow and the typical corner read the slow parasitics, the fast corner
# the fast ones.
views_spef = $(VIEWS_DIR)/skd_top_$(if $(filter ff,$(1)),fast,slow).spef

.PHONY: views check-views check-views-fails
.SECONDARY: $(foreach run,workload quarter idle,$(VIEWS_WORK)/sim/power/$(run).vcd)

views: check-views

# references of the releases that the SoC holds: release 1.0's abstract and
# keep-out, and release 1.1's mean clock arrivals with their band
VIEWS_REFERENCE_LEF ?= reference/release_1.0_abstract.lef
VIEWS_REFERENCE_KEEPOUT ?= reference/release_1.0_keepout.txt
VIEWS_ARRIVALS ?= reference/clock_arrivals.json
VIEWS_REFERENCES = $(VIEWS_REFERENCE_LEF) $(VIEWS_REFERENCE_KEEPOUT) $(VIEWS_ARRIVALS)

# The layout tool runs with the views' own thread count, which the flow
# stages behind them do not inherit.
$(VIEWS_FILES): private FLOW_THREADS = $(VIEWS_THREADS)

$(VIEWS_LIBERTY)/%.lib: $(VIEWS_LIB_DIR)/%.lib $(call content,scripts/views_liberty.py)
	mkdir -p $(@D)
	python3 scripts/views_liberty.py < $< > $@

# layout
$(VIEWS_DIR)/skd_top.gds: $(VIEWS_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Release 1.2 and later layouts cover M1 to M7 over the whole outline, less
# M1 to M5 over the keep-out, which the SoC routes to its process monitor.
# The layout tool's abstract, whose obstructions follow the wires, gives the
# pins, the outline, the other layers and the keep-out.
$(VIEWS_DIR)/skd_top.lef: $(VIEWS_ODB) $(call content,$(VIEWS_SCRIPTS)/views_lef.tcl scripts/views_cover.py scripts/views_abstract.py)
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_LEF=$(VIEWS_WORK)/wires.lef VIEWS_KEEPOUT=$(VIEWS_WORK)/keepout.txt \
	  $(LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	python3 scripts/views_cover.py $(VIEWS_WORK)/wires.lef --keepout $(VIEWS_WORK)/keepout.txt > $@.partial 2>> $(VIEWS_WORK)/lef.log \
	  || { tail -5 $(VIEWS_WORK)/lef.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@

# netlists, with and without supplies
$(VIEWS_NETLIST) $(VIEWS_DIR)/skd_top_pg.v &: $(VIEWS_ODB) $(call content,$(VIEWS_SCRIPTS)/views_netlist.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_NETLIST_PG=$(VIEWS_DIR)/skd_top_pg.v \
	  $(LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }

# parasitics
# The layout tool's extraction gave 10% more capacitance than sign-off's, so
# the open extractor runs the same rules on the DEF, as sign-off does. ASAP7's
# rules hold one model, so the fast corner's file equals the slow one's.
$(VIEWS_DIR)/skd_top_slow.spef: $(VIEWS_DEF) $(call content,$(VIEWS_SCRIPTS)/views_spef.tcl)
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_LEFS="$(FLOW_LEFS)" VIEWS_DEF=$< VIEWS_SPEF=$@ VIEWS_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  VIEWS_RC_ESTIMATES=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1 || { tail -20 $(VIEWS_WORK)/spef.log; exit 1; }

$(VIEWS_DIR)/skd_top_fast.spef: $(VIEWS_DIR)/skd_top_slow.spef
	cp $< $@

# constraints by point and mode, resolved on the routed layout
# The port budgets count from the register nearest the mean clock arrival.
# Registers within a femtosecond of the mean differ by up to 1 ps in their
# derated arrival, and the layout tool, OpenSTA and sign-off each took
# another one on the release 1.1 layout at FF. Each file therefore takes the
# register that sign-off's session of its point took, so the SoC gets the
# constraints that were signed off.
views_signoff_sdc = $(dir $(call views_set_report,$(1)))timing/$(call views_set_mode,$(1))/$(call views_corner,$(2))/effective.sdc

# The functional mode is given the point's period, as sign-off's
# configuration of that point gives it, since the constraints' own default
# is the flow's closing period.
define views_sdc_rule
$(VIEWS_DIR)/skd_top_$(1)_$(2).sdc: constraints/$(call views_set_mode,$(1)).sdc constraints/skd.sdc $(VIEWS_ODB) $(VIEWS_SPEF) \
  $(VIEWS_SEQ_LIBS) $(call views_set_report,$(1)) $(call content,$(VIEWS_SCRIPTS)/views_sdc.tcl scripts/views_reference.py)
	mkdir -p $(VIEWS_WORK)
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$(2)))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$(2)) \
	  VIEWS_CONSTRAINTS=constraints/$(call views_set_mode,$(1)).sdc VIEWS_CORE_PERIOD=$(strip $(call views_set_period,$(1))) \
	  VIEWS_SDC=$$@ $(LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; exit 1; }
	python3 scripts/views_reference.py $(call views_signoff_sdc,$(1),$(2)) $$@ >> $(VIEWS_WORK)/sdc_$(1)_$(2).log
endef

$(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(set),$(corner)))))

# timing models, one session for each point, mode and corner, with that
# corner's libraries alone
VIEWS_MODEL = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SETUP=$(LAYOUT_MODEL_SETUP) $(LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_model.tcl

define views_model_rule
$(VIEWS_DIR)/$(call views_model_name,$(1))$(2).lib: $(VIEWS_DIR)/skd_top_$(1)_$(2).sdc $(VIEWS_SPEF) $(VIEWS_ODB) $(VIEWS_SEQ_LIBS) \
  $(call content,$(VIEWS_SCRIPTS)/views_model.tcl $(LAYOUT_MODEL_SETUP))
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$(2)))" VIEWS_SPEF=$(call views_spef,$(2)) VIEWS_SDC=$$< \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$(1)_$(2).sdc VIEWS_LIBRARY=$(call views_model_name,$(1))$(2) VIEWS_MODEL=$$@ \
	  $(VIEWS_MODEL) > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; exit 1; }
endef

$(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(set),$(corner)))))

# power
# The simulator's rule for the activity dumps is used once more, on the
# netlist of the layout that sign-off judges and in a folder of the views.
# In that second run the simulator's rule comes first and is the one taken,
# but only where the stamps of its sources exist, so they are made here
# first. In a new build folder the second run otherwise took this rule
# again, without end.
VIEWS_SIM = $(VIEWS_WORK)/sim

$(VIEWS_SIM)/power/%.vcd: $(VIEWS_LAYOUT)/6_final.v $(call content,$(VIEWS_BENCH_FILES) tests/netlist/power_dump.sv)
	$(MAKE) --no-print-directory CHECK_DIR=$(VIEWS_SIM) CHECK_NETLIST=$< \
	  CHECK_BENCH_FILES="$(VIEWS_BENCH_FILES)" CHECK_BENCH_DEFINES='$(VIEWS_BENCH_DEFINES)' $@

VIEWS_POWER_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/skd_top_slow.spef \
  VIEWS_SCOPE=power_dump/bench/dut $(LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_power.tcl
VIEWS_POWER_INPUTS = $(VIEWS_ODB) $(VIEWS_SEQ_LIBS) $(VIEWS_DIR)/skd_top_slow.spef \
  $(call content,$(VIEWS_SCRIPTS)/views_power.tcl)

$(VIEWS_DIR)/power/%_tt.rpt: $(VIEWS_SIM)/power/%.vcd $(VIEWS_DIR)/skd_top_func_tt.sdc $(VIEWS_POWER_INPUTS)
	mkdir -p $(@D)
	VIEWS_LIBS="$(call views_libs,TT)" VIEWS_SDC=$(VIEWS_DIR)/skd_top_func_tt.sdc VIEWS_ACTIVITY=$< VIEWS_REPORT=$@ VIEWS_TITLE="$* run at the typical corner" \
	  $(VIEWS_POWER_RUN) > $(VIEWS_WORK)/power_$*_tt.log 2>&1 || { tail -20 $(VIEWS_WORK)/power_$*_tt.log; exit 1; }

$(VIEWS_DIR)/power/%_ss.rpt: $(VIEWS_SIM)/power/%.vcd $(VIEWS_DIR)/skd_top_func_ss.sdc $(VIEWS_POWER_INPUTS)
	mkdir -p $(@D)
	VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SDC=$(VIEWS_DIR)/skd_top_func_ss.sdc VIEWS_ACTIVITY=$< VIEWS_REPORT=$@ VIEWS_TITLE="$* run at the slow corner" \
	  $(VIEWS_POWER_RUN) > $(VIEWS_WORK)/power_$*_ss.log 2>&1 || { tail -20 $(VIEWS_WORK)/power_$*_ss.log; exit 1; }

# check of the views
# The layout tool's timer gave 6.1 ps of setup slack where sign-off's gave
# 22.7 ps, so the timing of the check runs in the open timer that sign-off
# uses.
VIEWS_CHECK = $(VIEWS_WORK)/check
VIEWS_CASES = $(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS),$(set)_$(corner)))
VIEWS_SLACK = $(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK)/slack_$(case).txt)
VIEWS_PORT_SLACK = $(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK)/model_$(case).txt $(VIEWS_CHECK)/flat_$(case).txt)

views_case_corner = $(lastword $(subst _, ,$(1)))

$(VIEWS_CHECK)/slack_%.txt: $(VIEWS_DIR)/skd_top_%.sdc $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SEQ_LIBS) $(call content,$(VIEWS_SCRIPTS)/views_slack.tcl)
	mkdir -p $(@D)
	VIEWS_LIBS="$(call views_libs,$(call views_corner,$(call views_case_corner,$*)))" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_SDC=$< VIEWS_SPEF=$(call views_spef,$(call views_case_corner,$*)) \
	  VIEWS_REPORT=$@ $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_slack.tcl > $(VIEWS_CHECK)/slack_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/slack_$*.log; exit 1; }

# wrapper with a register at each port, clocked by the port's clock
# The flat run puts the same registers into the netlist, and into the
# parasitics of the port's wire, which in a wrapper of the netlist would end
# at the block's port and be lost.
$(VIEWS_CHECK)/wrapper_%.v $(VIEWS_CHECK)/wrapper_%.sdc $(VIEWS_CHECK)/ports_%.txt: \
  $(VIEWS_DIR)/skd_top_%_ss.sdc $(VIEWS_NETLIST) $(call content,scripts/views_wrapper.py scripts/views_ports.py)
	mkdir -p $(@D)
	python3 scripts/views_wrapper.py --netlist $(VIEWS_NETLIST) --sdc $< --verilog $(VIEWS_CHECK)/wrapper_$*.v \
	  --constraints $(VIEWS_CHECK)/wrapper_$*.sdc --ports $(VIEWS_CHECK)/ports_$*.txt

# The flat netlist is made once for each mode. The speed grade's wrapper of
# a mode registers the same ports on the same clocks, which its flat run
# compares before it takes that netlist.
$(VIEWS_CHECK)/flat_%.v $(VIEWS_CHECK)/flat_%_slow.spef $(VIEWS_CHECK)/flat_%_fast.spef: $(VIEWS_CHECK)/ports_%.txt \
  $(VIEWS_NETLIST) $(VIEWS_SPEF) $(call content,scripts/views_flat.py)
	python3 scripts/views_flat.py --netlist $(VIEWS_NETLIST) --ports $< --verilog $(VIEWS_CHECK)/flat_$*.v \
	  --spef $(VIEWS_DIR)/skd_top_slow.spef $(VIEWS_CHECK)/flat_$*_slow.spef \
	  --spef $(VIEWS_DIR)/skd_top_fast.spef $(VIEWS_CHECK)/flat_$*_fast.spef

# port slack in the wrapper, with the model and with the netlist
define views_port_rules
$(VIEWS_CHECK)/model_$(1)_$(2).txt: $(VIEWS_DIR)/$(call views_model_name,$(1))$(2).lib \
  $(VIEWS_CHECK)/wrapper_$(1).v $(VIEWS_SEQ_LIBS) $(call content,$(VIEWS_SCRIPTS)/views_wrapper.tcl)
	VIEWS_BLOCK=model VIEWS_MODEL=$$< VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper_$(1).v VIEWS_REPORT=$$@ \
	  $(call views_wrapper_run,$(1),$(2)) > $(VIEWS_CHECK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/model_$(1)_$(2).log; exit 1; }

$(VIEWS_CHECK)/flat_$(1)_$(2).txt: $(VIEWS_CHECK)/flat_$(3).v $(VIEWS_CHECK)/wrapper_$(1).sdc $(VIEWS_CHECK)/ports_$(1).txt \
  $(VIEWS_SEQ_LIBS) $(call content,$(VIEWS_SCRIPTS)/views_wrapper.tcl)
	$(if $(filter-out $(3),$(1)),cmp $(VIEWS_CHECK)/ports_$(1).txt $(VIEWS_CHECK)/ports_$(3).txt)
	VIEWS_BLOCK=flat VIEWS_WRAPPER=$(VIEWS_CHECK)/flat_$(3).v \
	  VIEWS_SPEF=$(VIEWS_CHECK)/flat_$(3)_$(if $(filter ff,$(2)),fast,slow).spef VIEWS_REPORT=$$@ \
	  $(call views_wrapper_run,$(1),$(2)) > $(VIEWS_CHECK)/flat_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/flat_$(1)_$(2).log; exit 1; }
endef

views_wrapper_run = VIEWS_WRAPPER_SDC=$(VIEWS_CHECK)/wrapper_$(1).sdc VIEWS_PORTS=$(VIEWS_CHECK)/ports_$(1).txt \
  VIEWS_LIBS="$(call views_libs,$(call views_corner,$(2)))" $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_wrapper.tcl

$(foreach set,$(VIEWS_SETS),$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_port_rules,$(set),$(corner),$(call views_set_mode,$(set))))))

# A layout in an outline of its own has no release to compare with. It
# names its keep-out's size instead (VIEWS_KEEPOUT_SIZE, um), and its views
# are checked against that box at the die's south-east corner.
VIEWS_CHECK_REFERENCES = $(if $(VIEWS_KEEPOUT_SIZE),--keepout-size $(VIEWS_KEEPOUT_SIZE)$(if $(VIEWS_ARRIVALS), \
  --arrivals $(VIEWS_ARRIVALS)),--release-lef $(VIEWS_REFERENCE_LEF) \
  --release-keepout $(VIEWS_REFERENCE_KEEPOUT) --arrivals $(VIEWS_ARRIVALS))
VIEWS_CHECK_SPEED = $(if $(VIEWS_SPEED), --speed $(VIEWS_SPEED) --speed-modes $(VIEWS_SPEED_MODES) \
  --speed-signoff $(VIEWS_SPEED_REPORT))

CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_CHECK) --keepout $(VIEWS_WORK)/keepout.txt \
  $(VIEWS_CHECK_REFERENCES) \
  --signoff $(VIEWS_REPORT) --layout-def $(VIEWS_DEF) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)$(VIEWS_CHECK_SPEED)

.SECONDARY: $(foreach set,$(VIEWS_SETS),$(addprefix $(VIEWS_CHECK)/,wrapper_$(set).v wrapper_$(set).sdc ports_$(set).txt)) \
  $(foreach mode,$(VIEWS_MODES),$(addprefix $(VIEWS_CHECK)/,flat_$(mode).v flat_$(mode)_slow.spef flat_$(mode)_fast.spef))

# The table of the area that the abstract newly covers against release 1.0's
# is written for the integration notes.
check-views: $(VIEWS_FILES) $(VIEWS_REFERENCES) $(VIEWS_SLACK) $(VIEWS_PORT_SLACK)
	$(CHECK_VIEWS) --cover-table $(VIEWS_CHECK)/newly_covered.rst

# The integration notes include the table of the release's views.
.PHONY: newly-covered
newly-covered: check-views
	cp $(VIEWS_CHECK)/newly_covered.rst doc/newly_covered.rst

# Each damaged copy must fail its own part of the check, at the speed grade
# too, where constraints with the 1.35 GHz point's period and the 1.35 GHz point's
# report in place of the speed grade's must both fail. A clock arrival
# within the band lies more than the band from one of two references shifted
# by 6 ps either way, so each clock, mode and corner must fail against one of
# them at least.
VIEWS_FAILS = $(VIEWS_WORK)/fails
VIEWS_DAMAGE = python3 scripts/views_damage.py

check-views-fails: $(VIEWS_FILES) $(VIEWS_REFERENCES) $(VIEWS_SLACK) $(VIEWS_PORT_SLACK)
	rm -rf $(VIEWS_FAILS)
	mkdir -p $(VIEWS_FAILS)

	$(VIEWS_DAMAGE) rename-pin ring_sdi ring_sdx < $(VIEWS_DIR)/skd_top_ss.lib > $(VIEWS_FAILS)/skd_top_ss.lib
	if $(CHECK_VIEWS) --only ports --replace $(VIEWS_FAILS)/skd_top_ss.lib > $(VIEWS_FAILS)/renamed.log; then \
	  echo "the check passed a model with ring_sdi renamed"; exit 1; \
	fi
	grep 'FAIL ports skd_top_ss.lib.*ring_sdi' $(VIEWS_FAILS)/renamed.log
	echo "the check failed the model with ring_sdi renamed, as it must"

	$(VIEWS_DAMAGE) shift-arc s_axis_tvalid setup_rising 10 < $(VIEWS_DIR)/skd_top_ss.lib > $(VIEWS_FAILS)/shifted_ss.lib
	VIEWS_BLOCK=model VIEWS_MODEL=$(VIEWS_FAILS)/shifted_ss.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper_func.v \
	  VIEWS_REPORT=$(VIEWS_FAILS)/model_func_ss.txt $(call views_wrapper_run,func,ss) > $(VIEWS_FAILS)/model_func_ss.log 2>&1
	if $(CHECK_VIEWS) --only wrapper --replace $(VIEWS_FAILS)/model_func_ss.txt > $(VIEWS_FAILS)/shifted.log; then \
	  echo "the check passed a model with an arc shifted by 10 ps"; exit 1; \
	fi
	grep 'FAIL wrapper func ss s_axis_tvalid setup' $(VIEWS_FAILS)/shifted.log
	echo "the check failed the model with an arc shifted by 10 ps, as it must"

	$(VIEWS_DAMAGE) obstruct M3 $(VIEWS_WORK)/keepout.txt < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/skd_top.lef
	if $(CHECK_VIEWS) --only keepout --replace $(VIEWS_FAILS)/skd_top.lef > $(VIEWS_FAILS)/obstructed.log; then \
	  echo "the check passed an abstract with an M3 obstruction in the keep-out"; exit 1; \
	fi
	grep 'FAIL keepout obstruction M3' $(VIEWS_FAILS)/obstructed.log
	echo "the check failed the abstract with an M3 obstruction in the keep-out, as it must"
	if $(CHECK_VIEWS) --only cover --replace $(VIEWS_FAILS)/skd_top.lef > $(VIEWS_FAILS)/obstructed_cover.log; then \
	  echo "the cover check passed an abstract with an M3 obstruction in the keep-out"; exit 1; \
	fi
	grep 'FAIL cover M3 has an obstruction of .* over the keep-out' $(VIEWS_FAILS)/obstructed_cover.log
	echo "the cover check failed the abstract with an M3 obstruction in the keep-out, as it must"

	mkdir -p $(VIEWS_FAILS)/holed $(VIEWS_FAILS)/grown $(VIEWS_FAILS)/moved $(VIEWS_FAILS)/widened $(VIEWS_FAILS)/shrunk
	$(VIEWS_DAMAGE) hole M6 < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/holed/skd_top.lef
	if $(CHECK_VIEWS) --only cover --replace $(VIEWS_FAILS)/holed/skd_top.lef > $(VIEWS_FAILS)/holed.log; then \
	  echo "the check passed an abstract with a hole in the M6 cover"; exit 1; \
	fi
	grep 'FAIL cover M6 leaves 1.000000 um2 within .* uncovered' $(VIEWS_FAILS)/holed.log
	echo "the check failed the abstract with a hole in the M6 cover, as it must"

	$(VIEWS_DAMAGE) obstruct-free M8 $(VIEWS_REFERENCE_LEF) < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/grown/skd_top.lef
	if $(CHECK_VIEWS) --only cover --replace $(VIEWS_FAILS)/grown/skd_top.lef > $(VIEWS_FAILS)/grown.log; then \
	  echo "the check passed an abstract with an M8 obstruction over area that release 1.0 leaves free"; exit 1; \
	fi
	grep 'FAIL cover M8 is not a covered layer and newly covers' $(VIEWS_FAILS)/grown.log
	echo "the check failed the abstract with an M8 obstruction over area that release 1.0 leaves free, as it must"

	$(VIEWS_DAMAGE) move-pin ring_sdi 0.216 < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/moved/skd_top.lef
	if $(CHECK_VIEWS) --only release --replace $(VIEWS_FAILS)/moved/skd_top.lef > $(VIEWS_FAILS)/moved.log; then \
	  echo "the check passed an abstract with ring_sdi moved by 0.216 um"; exit 1; \
	fi
	grep 'FAIL release pin ring_sdi shape' $(VIEWS_FAILS)/moved.log
	echo "the check failed the abstract with ring_sdi moved by 0.216 um, as it must"

	$(VIEWS_DAMAGE) widen 0.054 < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/widened/skd_top.lef
	if $(CHECK_VIEWS) --only release --replace $(VIEWS_FAILS)/widened/skd_top.lef > $(VIEWS_FAILS)/widened.log; then \
	  echo "the check passed an abstract widened by 0.054 um"; exit 1; \
	fi
	grep 'FAIL release SIZE' $(VIEWS_FAILS)/widened.log
	echo "the check failed the abstract widened by 0.054 um, as it must"

	$(VIEWS_DAMAGE) shrink-keepout 0.216 < $(VIEWS_WORK)/keepout.txt > $(VIEWS_FAILS)/shrunk/keepout.txt
	if $(CHECK_VIEWS) --only release --replace $(VIEWS_FAILS)/shrunk/keepout.txt > $(VIEWS_FAILS)/shrunk.log; then \
	  echo "the check passed a keep-out narrowed by 0.216 um"; exit 1; \
	fi
	grep 'FAIL release keep-out' $(VIEWS_FAILS)/shrunk.log
	echo "the check failed the keep-out narrowed by 0.216 um, as it must"

	$(VIEWS_DAMAGE) period clk 700 < $(VIEWS_DIR)/skd_top_func_ss.sdc > $(VIEWS_FAILS)/skd_top_func_ss.sdc
	VIEWS_LIBS="$(call views_libs,SS)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS_FAILS)/skd_top_func_ss.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/skd_top_slow.spef VIEWS_REPORT=$(VIEWS_FAILS)/slack_func_ss.txt \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_slack.tcl > $(VIEWS_FAILS)/slack_func_ss.log 2>&1
	if $(CHECK_VIEWS) --only slack --replace $(VIEWS_FAILS)/slack_func_ss.txt > $(VIEWS_FAILS)/period.log; then \
	  echo "the check passed constraints with a 700 ps clock"; exit 1; \
	fi
	grep 'FAIL slack func ss setup' $(VIEWS_FAILS)/period.log
	echo "the check failed the constraints with a 700 ps clock, as it must"

	$(VIEWS_DAMAGE) period clk $(VIEWS_PERIOD_PS) < $(VIEWS_DIR)/skd_top_$(VIEWS_SPEED)_func_ss.sdc \
	  > $(VIEWS_FAILS)/skd_top_$(VIEWS_SPEED)_func_ss.sdc
	VIEWS_LIBS="$(call views_libs,SS)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS_FAILS)/skd_top_$(VIEWS_SPEED)_func_ss.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/skd_top_slow.spef VIEWS_REPORT=$(VIEWS_FAILS)/slack_$(VIEWS_SPEED)_func_ss.txt \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_slack.tcl > $(VIEWS_FAILS)/slack_$(VIEWS_SPEED)_func_ss.log 2>&1
	if $(CHECK_VIEWS) --only slack --replace $(VIEWS_FAILS)/skd_top_$(VIEWS_SPEED)_func_ss.sdc \
	  --replace $(VIEWS_FAILS)/slack_$(VIEWS_SPEED)_func_ss.txt > $(VIEWS_FAILS)/speed_period.log; then \
	  echo "the check passed the speed grade's constraints with the 1.35 GHz point's $(VIEWS_PERIOD_PS) ps clock"; exit 1; \
	fi
	grep 'FAIL slack $(VIEWS_SPEED)_func ss clk period' $(VIEWS_FAILS)/speed_period.log
	grep 'FAIL slack $(VIEWS_SPEED)_func ss setup' $(VIEWS_FAILS)/speed_period.log
	echo "the check failed the speed grade's constraints with the 1.35 GHz point's $(VIEWS_PERIOD_PS) ps clock, as it must"

	if $(CHECK_VIEWS) --only slack --speed-signoff $(VIEWS_REPORT) > $(VIEWS_FAILS)/speed_report.log; then \
	  echo "the check passed the speed grade's views against the 1.35 GHz point's report"; exit 1; \
	fi
	grep 'FAIL slack $(VIEWS_SPEED)_func ss clk period' $(VIEWS_FAILS)/speed_report.log
	echo "the check failed the speed grade's views against the 1.35 GHz point's report, as it must"

	$(VIEWS_DAMAGE) shift-arc s_axis_tvalid setup_rising 10 < $(VIEWS_DIR)/skd_top_$(VIEWS_SPEED)_ss.lib \
	  > $(VIEWS_FAILS)/shifted_$(VIEWS_SPEED)_ss.lib
	VIEWS_BLOCK=model VIEWS_MODEL=$(VIEWS_FAILS)/shifted_$(VIEWS_SPEED)_ss.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper_$(VIEWS_SPEED)_func.v \
	  VIEWS_REPORT=$(VIEWS_FAILS)/model_$(VIEWS_SPEED)_func_ss.txt $(call views_wrapper_run,$(VIEWS_SPEED)_func,ss) \
	  > $(VIEWS_FAILS)/model_$(VIEWS_SPEED)_func_ss.log 2>&1
	if $(CHECK_VIEWS) --only wrapper --replace $(VIEWS_FAILS)/model_$(VIEWS_SPEED)_func_ss.txt > $(VIEWS_FAILS)/speed_shifted.log; then \
	  echo "the check passed a speed grade model with an arc shifted by 10 ps"; exit 1; \
	fi
	grep 'FAIL wrapper $(VIEWS_SPEED)_func ss s_axis_tvalid setup' $(VIEWS_FAILS)/speed_shifted.log
	echo "the check failed the speed grade model with an arc shifted by 10 ps, as it must"

	mkdir -p $(VIEWS_FAILS)/later $(VIEWS_FAILS)/earlier
	$(VIEWS_DAMAGE) shift-arrivals 6 < $(VIEWS_ARRIVALS) > $(VIEWS_FAILS)/later/clock_arrivals.json
	$(VIEWS_DAMAGE) shift-arrivals -6 < $(VIEWS_ARRIVALS) > $(VIEWS_FAILS)/earlier/clock_arrivals.json
	for shift in later earlier; do \
	  $(CHECK_VIEWS) --only arrivals --replace $(VIEWS_FAILS)/$$shift/clock_arrivals.json > $(VIEWS_FAILS)/arrivals_$$shift.log; \
	done; \
	for set in $(VIEWS_SETS); do for corner in $(VIEWS_CORNERS); do for clock in clk ring_clk; do \
	  cat $(VIEWS_FAILS)/arrivals_later.log $(VIEWS_FAILS)/arrivals_earlier.log | grep "FAIL arrivals $$set $$corner $$clock " \
	    || { echo "the check passed $$clock at $$set $$corner against references 6 ps later and earlier"; exit 1; }; \
	done; done; done
	echo "the check failed clock arrivals against references 6 ps later and earlier, as it must"

# A derivative hands its views off under a macro name of its own.
ifneq ($(VIEWS_MACRO),)
include $(VIEWS_SCRIPTS)/views_derivative.mk
endif
