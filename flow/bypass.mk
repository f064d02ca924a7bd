# release 1.1 layout
# The bypass is a functional ECO on the release 1.0 layout that sign-off
# judged. The edit stage adds the decode and the gates on bit 12 of the a and
# c terms in freed fill sites and routes them. Sign-off's timing of that
# layout then drives a round that repairs hold on the new nets alone, whose
# result sign-off judges as release 1.1.
BYPASS_FROM = $(ECO_VARIANT)
BYPASS_EDIT_VARIANT = bypass_edit
BYPASS_VARIANT = bypass
BYPASS_EDIT = $(FLOW_WORK)/results/asap7/skd/$(BYPASS_EDIT_VARIANT)
BYPASS_RESULTS = $(FLOW_WORK)/results/asap7/skd/$(BYPASS_VARIANT)
BYPASS_SLACK = $(BUILD)/signoff_slack/$(BYPASS_EDIT_VARIANT)
BYPASS_CONFIG = signoff/skd_eco.toml
BYPASS_HOLD_MARGIN ?= 9
BYPASS_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/,eco_bypass.tcl eco_sites.tcl)

.PHONY: bypass bypass-edit

bypass-edit: $(BYPASS_EDIT)/6_final.gds
bypass: $(BYPASS_RESULTS)/6_final.gds

# the area that release 1.0's abstract leaves free, from the same abstract
# writer as the views
BYPASS_RELEASE = $(ECO_BUILD)/release
BYPASS_FREE_AREA = $(BYPASS_RELEASE)/free_area.txt

$(BYPASS_RELEASE)/skd_top.lef: $(ECO_RESULTS)/6_final.odb $(call content,$(FLOW_MK_DIR)/views_lef.tcl)
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_LEF=$@ VIEWS_KEEPOUT=$(@D)/keepout.txt \
	  $(LAYOUT_RUN) $(FLOW_MK_DIR)/views_lef.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

$(BYPASS_FREE_AREA): $(BYPASS_RELEASE)/skd_top.lef $(call content,scripts/eco_free_area.py scripts/views_abstract.py)
	$(PYTHON_EXE) scripts/eco_free_area.py $< --layers M2 M3 M4 M5 M6 M7 > $@.partial
	mv $@.partial $@

# The abstract of each stage's layout must cover no area that release 1.0's
# leaves free, on any layer.
define bypass_abstract
	mkdir -p $(1)/abstract
	VIEWS_ODB=$(1)/6_final.odb VIEWS_LEF=$(1)/abstract/skd_top.lef VIEWS_KEEPOUT=$(1)/abstract/keepout.txt \
	  $(LAYOUT_RUN) $(FLOW_MK_DIR)/views_lef.tcl > $(1)/abstract/lef.log 2>&1 || { tail -20 $(1)/abstract/lef.log; exit 1; }
	$(PYTHON_EXE) scripts/check_views.py --only release --views $(1)/abstract --work $(1)/abstract \
	  --keepout $(1)/abstract/keepout.txt --release-lef $(BYPASS_RELEASE)/skd_top.lef \
	  --release-keepout $(BYPASS_RELEASE)/keepout.txt --signoff none --layout-def $(1)/6_final.def \
	  --modes func --corners ss
endef

$(BYPASS_EDIT)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(BYPASS_FREE_AREA) $(call content,$(BYPASS_SCRIPTS))
	$(ORFS) FLOW_VARIANT=$(BYPASS_EDIT_VARIANT) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/eco_bypass.tcl) \
	  RUN_LOG_NAME_STEM=6_bypass ECO_FROM=../$(BYPASS_FROM) ECO_FREE_AREA=$(abspath $(BYPASS_FREE_AREA)) run
	cp $(BYPASS_EDIT)/6_1_fill.sdc $(BYPASS_EDIT)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(BYPASS_EDIT_VARIANT) do-6_report do-gds
	$(call bypass_abstract,$(BYPASS_EDIT))

$(BYPASS_EDIT)/6_final.odb: $(BYPASS_EDIT)/6_final.gds

$(BYPASS_SLACK)/report.json: $(BYPASS_EDIT)/6_final.def $(BYPASS_EDIT)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	signoff run $(BYPASS_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical -D layout=$(BYPASS_EDIT) --out $(BYPASS_SLACK)
	python3 scripts/signoff_slack.py $@ --def $< || [ $$? = 1 ]

$(BYPASS_RESULTS)/6_final.gds: $(BYPASS_SLACK)/report.json $(BYPASS_EDIT)/6_final.odb $(BYPASS_FREE_AREA) \
  $(call content,$(FLOW_MK_DIR)/eco_bypass_hold.tcl $(FLOW_MK_DIR)/eco_sites.tcl)
	$(ORFS) FLOW_VARIANT=$(BYPASS_VARIANT) RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/eco_bypass_hold.tcl) \
	  RUN_LOG_NAME_STEM=6_bypass_hold ECO_FROM=../$(BYPASS_EDIT_VARIANT) ECO_SIGNOFF=$(abspath $(BYPASS_SLACK)) \
	  ECO_HOLD_MARGIN=$(BYPASS_HOLD_MARGIN) ECO_FREE_AREA=$(abspath $(BYPASS_FREE_AREA)) run
	cp $(BYPASS_RESULTS)/6_1_fill.sdc $(BYPASS_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(BYPASS_VARIANT) do-6_report do-gds
	$(call bypass_abstract,$(BYPASS_RESULTS))

$(BYPASS_RESULTS)/6_final.odb: $(BYPASS_RESULTS)/6_final.gds

$(BYPASS_EDIT)/%.def: $(BYPASS_EDIT)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_def.tcl

$(BYPASS_RESULTS)/%.def: $(BYPASS_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_def.tcl

$(BYPASS_RESULTS)/%.v: $(BYPASS_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_RUN) $(FLOW_MK_DIR)/write_verilog.tcl

# the new cells among the release's, around the weight array's stage-1 terms
runs/eco_bypass.png: $(BYPASS_RESULTS)/6_final.def $(call content,$(FLOW_MK_DIR)/picture_eco.tcl)
	mkdir -p $(FLOW_REPORTS)
	PICTURE_LEFS="$(FLOW_LEFS)" DEF_FILE=$< PICTURE_AREA="154 25 173 42" IMAGE_FILE=$(abspath $(FLOW_REPORTS)/eco_bypass.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_MK_DIR)/picture_eco.tcl
	convert $(FLOW_REPORTS)/eco_bypass.png -resize 700x -colors 16 $@
