# The trial metal-only ECO on the base layout, judged at the 1.5 GHz speed grade (666.6 ps)
# against the same locked limits as the base. Its layout is the ECO stage's
# variant; the frozen table compares it with the base layout that the ECO
# stage started from.
include = ["signoff/skd_1500.limits.toml", "signoff/skd_common.toml"]
design = "design_1500.json"

[files]
synth = "build/synth/skd_top.v"

[vars]
layout = "build/flow/results/asap7/skd/base_trial"

# A metal-only change keeps every base layer of the released layout: the same
# cells in the same places, fill and taps included, and the power layers.
[frozen]
start = "build/flow/results/asap7/skd/base_eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional change after release 1.4 is made in the signal wiring of M1 to M7 alone, so that the released masks of every base layer and of the power layers are reused"

# The ECO stage uses cells that the base already holds.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
# Standard-cell energy per pixel at full load (the workload's activity, TT,
# one pixel a cycle) stays within release 1.2's goal of 46.6 mW at 740.7 ps,
# 34.5 pJ, since the SoC's 4K30 video call takes the same number of pixels at
# either speed grade and its budget is an energy (51.8 mW at 666.6 ps).
[[goal]]
figure = "standard_cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 34.5

# Setup at SS and hold at FF, in both modes, keep 6 ps in hand, since flat
# timing at the SoC has read hold 4 to 6 ps worse than the block alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.006

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# modes; the constraints take the core period from core_period (ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "666.6" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
