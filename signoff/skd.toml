# The main line at 1.35 GHz (740.7 ps), judged against the limits that
# release 1.2 was signed off against, with release 1.2's goals.
include = ["signoff/skd.limits.toml", "signoff/skd_common.toml"]
design = "design.json"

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

# Standard-cell power at full load (the workload's activity, TT) is 10% below
# release 1.1's 51.9 mW, since the 4K30 video call, the SoC's longest use
# case, needs the margin at quarter load that release 1.1 lacks.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 46.6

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
vars = { core_period = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
