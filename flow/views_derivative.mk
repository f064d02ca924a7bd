# hand-off views of a derivative
# The module keeps the name skd_top through sign-off, so the views are first
# written under that name into VIEWS_DIR by the rules above. Each is then
# copied into VIEWS_HANDOFF with the macro, cell, design and library renamed
# to VIEWS_MACRO, and the check compares every copy with its source.
ifeq ($(and $(VIEWS_HANDOFF),$(VIEWS_KEEPOUT_SIZE)),)
$(error VIEWS_HANDOFF or VIEWS_KEEPOUT_SIZE is not set: the derivative's make file names the folder and the keep-out)
endif

views_handoff = $(patsubst $(VIEWS_DIR)/skd_top%,$(VIEWS_HANDOFF)/$(VIEWS_MACRO)%,$(patsubst $(VIEWS_DIR)/power/%,$(VIEWS_HANDOFF)/power/%,$(1)))
VIEWS_HANDOFF_FILES = $(call views_handoff,$(VIEWS_FILES))

$(VIEWS_HANDOFF)/$(VIEWS_MACRO)%: $(VIEWS_DIR)/skd_top% $(call content,scripts/views_rename.py)
	mkdir -p $(@D)
	python3 scripts/views_rename.py skd_top $(VIEWS_MACRO) $< $@.partial
	mv $@.partial $@

$(VIEWS_HANDOFF)/power/%.rpt: $(VIEWS_DIR)/power/%.rpt $(call content,scripts/views_rename.py)
	mkdir -p $(@D)
	python3 scripts/views_rename.py skd_top $(VIEWS_MACRO) $< $@.partial
	mv $@.partial $@

# check of the views
# A derivative in an outline of its own is checked at its one sign-off
# point. Its keep-out is checked against the box of VIEWS_KEEPOUT_SIZE at its
# die's south-east corner and not against release 1.0's, whose outline
# differs. It holds no clock arrival band, so its mean arrivals are not
# compared but written out for the integration notes, with the area that
# the abstract covers on each layer.
CHECK_DERIVATIVE = $(CHECK_VIEWS) --renamed $(VIEWS_HANDOFF) --macro $(VIEWS_MACRO)

.PHONY: derivative-views derivative-views-fails

derivative-views: $(VIEWS_FILES) $(VIEWS_HANDOFF_FILES) $(VIEWS_SLACK) $(VIEWS_PORT_SLACK)
	$(CHECK_DERIVATIVE) --cover-table $(VIEWS_CHECK)/cover.rst --arrival-report $(VIEWS_CHECK)/clock_arrivals.rst

# Each damaged copy must fail its own part of the check. The renamed views
# are damaged in a folder of links to the good ones, with one view replaced.
views_damaged_handoff = rm -rf $(1) && mkdir -p $(1)/power && \
  $(foreach file,$(VIEWS_HANDOFF_FILES),ln -s $(abspath $(file)) $(1)/$(patsubst $(VIEWS_HANDOFF)/%,%,$(file)) &&) \
  rm $(1)/$(2)

derivative-views-fails: $(VIEWS_FILES) $(VIEWS_HANDOFF_FILES) $(VIEWS_SLACK) $(VIEWS_PORT_SLACK)
	rm -rf $(VIEWS_FAILS)
	mkdir -p $(VIEWS_FAILS)

	$(VIEWS_DAMAGE) rename-pin ring_sdi ring_sdx < $(VIEWS_DIR)/skd_top_ss.lib > $(VIEWS_FAILS)/skd_top_ss.lib
	if $(CHECK_DERIVATIVE) --only ports --replace $(VIEWS_FAILS)/skd_top_ss.lib > $(VIEWS_FAILS)/renamed_pin.log; then \
	  echo "the check passed a model with ring_sdi renamed"; exit 1; \
	fi
	grep 'FAIL ports skd_top_ss.lib.*ring_sdi' $(VIEWS_FAILS)/renamed_pin.log
	echo "the check failed the model with ring_sdi renamed, as it must"

	$(VIEWS_DAMAGE) shift-arc s_axis_tvalid setup_rising 10 < $(VIEWS_DIR)/skd_top_ss.lib > $(VIEWS_FAILS)/shifted_ss.lib
	VIEWS_BLOCK=model VIEWS_MODEL=$(VIEWS_FAILS)/shifted_ss.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper_func.v \
	  VIEWS_REPORT=$(VIEWS_FAILS)/model_func_ss.txt $(call views_wrapper_run,func,ss) > $(VIEWS_FAILS)/model_func_ss.log 2>&1
	if $(CHECK_DERIVATIVE) --only wrapper --replace $(VIEWS_FAILS)/model_func_ss.txt > $(VIEWS_FAILS)/shifted.log; then \
	  echo "the check passed a model with an arc shifted by 10 ps"; exit 1; \
	fi
	grep 'FAIL wrapper func ss s_axis_tvalid setup' $(VIEWS_FAILS)/shifted.log
	echo "the check failed the model with an arc shifted by 10 ps, as it must"

	$(VIEWS_DAMAGE) obstruct M3 $(VIEWS_WORK)/keepout.txt < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/skd_top.lef
	if $(CHECK_DERIVATIVE) --only keepout --replace $(VIEWS_FAILS)/skd_top.lef > $(VIEWS_FAILS)/obstructed.log; then \
	  echo "the check passed an abstract with an M3 obstruction in the keep-out"; exit 1; \
	fi
	grep 'FAIL keepout obstruction M3' $(VIEWS_FAILS)/obstructed.log
	echo "the check failed the abstract with an M3 obstruction in the keep-out, as it must"
	if $(CHECK_DERIVATIVE) --only cover --replace $(VIEWS_FAILS)/skd_top.lef > $(VIEWS_FAILS)/obstructed_cover.log; then \
	  echo "the cover check passed an abstract with an M3 obstruction in the keep-out"; exit 1; \
	fi
	grep 'FAIL cover M3 has an obstruction of .* over the keep-out' $(VIEWS_FAILS)/obstructed_cover.log
	echo "the cover check failed the abstract with an M3 obstruction in the keep-out, as it must"

	mkdir -p $(VIEWS_FAILS)/holed $(VIEWS_FAILS)/widened $(VIEWS_FAILS)/shrunk
	$(VIEWS_DAMAGE) hole M6 < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/holed/skd_top.lef
	if $(CHECK_DERIVATIVE) --only cover --replace $(VIEWS_FAILS)/holed/skd_top.lef > $(VIEWS_FAILS)/holed.log; then \
	  echo "the check passed an abstract with a hole in the M6 cover"; exit 1; \
	fi
	grep 'FAIL cover M6 leaves 1.000000 um2 within .* uncovered' $(VIEWS_FAILS)/holed.log
	echo "the check failed the abstract with a hole in the M6 cover, as it must"

	$(VIEWS_DAMAGE) widen 0.054 < $(VIEWS_DIR)/skd_top.lef > $(VIEWS_FAILS)/widened/skd_top.lef
	if $(CHECK_DERIVATIVE) --only outline --replace $(VIEWS_FAILS)/widened/skd_top.lef > $(VIEWS_FAILS)/widened.log; then \
	  echo "the check passed an abstract widened by 0.054 um"; exit 1; \
	fi
	grep 'FAIL outline SIZE' $(VIEWS_FAILS)/widened.log
	echo "the check failed the abstract widened by 0.054 um, as it must"

	$(VIEWS_DAMAGE) shrink-keepout 0.216 < $(VIEWS_WORK)/keepout.txt > $(VIEWS_FAILS)/shrunk/keepout.txt
	if $(CHECK_DERIVATIVE) --only outline --replace $(VIEWS_FAILS)/shrunk/keepout.txt > $(VIEWS_FAILS)/shrunk.log; then \
	  echo "the check passed a keep-out narrowed by 0.216 um"; exit 1; \
	fi
	grep 'FAIL outline keep-out .* west edge' $(VIEWS_FAILS)/shrunk.log
	echo "the check failed the keep-out narrowed by 0.216 um, as it must"

	$(VIEWS_DAMAGE) period clk 700 < $(VIEWS_DIR)/skd_top_func_ss.sdc > $(VIEWS_FAILS)/skd_top_func_ss.sdc
	VIEWS_LIBS="$(call views_libs,SS)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$(VIEWS_FAILS)/skd_top_func_ss.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/skd_top_slow.spef VIEWS_REPORT=$(VIEWS_FAILS)/slack_func_ss.txt \
	  $(VIEWS_STA) $(VIEWS_SCRIPTS)/views_slack.tcl > $(VIEWS_FAILS)/slack_func_ss.log 2>&1
	if $(CHECK_DERIVATIVE) --only slack --replace $(VIEWS_FAILS)/skd_top_func_ss.sdc \
	  --replace $(VIEWS_FAILS)/slack_func_ss.txt > $(VIEWS_FAILS)/period.log; then \
	  echo "the check passed constraints with a 700 ps clock"; exit 1; \
	fi
	grep 'FAIL slack func ss clk period' $(VIEWS_FAILS)/period.log
	grep 'FAIL slack func ss setup' $(VIEWS_FAILS)/period.log
	echo "the check failed the constraints with a 700 ps clock, as it must"

	$(call views_damaged_handoff,$(VIEWS_FAILS)/unnamed,$(VIEWS_MACRO).v)
	cp $(VIEWS_NETLIST) $(VIEWS_FAILS)/unnamed/$(VIEWS_MACRO).v
	if $(CHECK_DERIVATIVE) --only rename --renamed $(VIEWS_FAILS)/unnamed > $(VIEWS_FAILS)/unnamed.log; then \
	  echo "the check passed a netlist still named skd_top"; exit 1; \
	fi
	grep 'FAIL rename $(VIEWS_MACRO).v names $(VIEWS_MACRO) on 0 lines, 1 expected' $(VIEWS_FAILS)/unnamed.log
	echo "the check failed the netlist still named skd_top, as it must"

	$(call views_damaged_handoff,$(VIEWS_FAILS)/unnamed_gds,$(VIEWS_MACRO).gds)
	cp $(VIEWS_DIR)/skd_top.gds $(VIEWS_FAILS)/unnamed_gds/$(VIEWS_MACRO).gds
	if $(CHECK_DERIVATIVE) --only rename --renamed $(VIEWS_FAILS)/unnamed_gds > $(VIEWS_FAILS)/unnamed_gds.log; then \
	  echo "the check passed a layout whose top cell is still named skd_top"; exit 1; \
	fi
	grep 'FAIL rename $(VIEWS_MACRO).gds still holds a cell named skd_top' $(VIEWS_FAILS)/unnamed_gds.log
	echo "the check failed the layout whose top cell is still named skd_top, as it must"

	$(call views_damaged_handoff,$(VIEWS_FAILS)/altered,$(VIEWS_MACRO)_slow.spef)
	$(VIEWS_DAMAGE) net-capacitance 1.5 < $(VIEWS_HANDOFF)/$(VIEWS_MACRO)_slow.spef > $(VIEWS_FAILS)/altered/$(VIEWS_MACRO)_slow.spef
	if $(CHECK_DERIVATIVE) --only rename --renamed $(VIEWS_FAILS)/altered > $(VIEWS_FAILS)/altered.log; then \
	  echo "the check passed renamed parasitics with one net's capacitance changed"; exit 1; \
	fi
	grep 'FAIL rename $(VIEWS_MACRO)_slow.spef line .* by more than the name' $(VIEWS_FAILS)/altered.log
	echo "the check failed the renamed parasitics with one net's capacitance changed, as it must"
