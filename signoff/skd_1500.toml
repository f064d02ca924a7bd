# The 1.5 GHz speed grade (666.6 ps): the same layout as signoff/skd.toml,
# judged against the speed grade's locked limits, which differ only in the
# functional period of clk. design_1500.json is design.json with that period,
# so the bench and the power run clock the workload at 666.6 ps.
include = ["signoff/skd_1500.limits.toml", "signoff/skd_common.toml"]
design = "design_1500.json"

# the layout that sign-off judges: the routed base after its ECO round
[files]
synth = "build/synth/skd_top.v"

[vars]
layout = "build/flow/results/asap7/skd/base_eco"

# The SoC holds release 1.0's outline, ports, pins, pin shapes and pin order,
# so the layout is compared with release 1.0's (reference/release_1.0_pins.def,
# which holds its die, rows, pins and the twelve SRAMs that stand in the
# frozen floorplan). Sign-off's frozen check has no keep-out item; the
# floorplan check and the views' check hold the keep-out.
[frozen]
start = "reference/release_1.0_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each layout since release 1.2 is new in release 1.0's outline, with its ports, pins, pin shapes and pin order, which the SoC holds"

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
