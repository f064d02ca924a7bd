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
