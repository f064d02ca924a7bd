# The 7x7 macro: release 1.5's function, laid out from the patched copy
# that eco/highlight.patch gives, judged at the 1.5 GHz speed grade (666.6 ps) against
# the same locked limits as the base. The RTL, model, bench and cases are
# the copy's, and the synthesized netlist is the copy's.
include = ["signoff/skd_1500.limits.toml", "signoff/skd_common.toml"]
design = "build/highlight/skd_highlight_1500.json"

[files]
synth = "build/highlight_synth/skd_top.v"

[vars]
layout = "build/highlight_flow/results/asap7/skd/base_eco"

# The SoC holds release 1.0's outline, ports, pins, pin shapes and pin
# order, as for the base.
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

# Faults of the highlight change, which the drawn mutants seldom reach. Each
# is planted in the copy's RTL and must fail the copy's bench.

# the flag stuck at 0
[[fault]]
patch = "eco/faults/flag_stuck_at_zero.patch"
fails = "bench"

# the flag stuck at 1
[[fault]]
patch = "eco/faults/flag_stuck_at_one.patch"
fails = "bench"

# the flag one stage early, seven flip-flops
[[fault]]
patch = "eco/faults/flag_one_stage_early.patch"
fails = "bench"

# the flag one stage late, nine flip-flops
[[fault]]
patch = "eco/faults/flag_one_stage_late.patch"
fails = "bench"

# a detect of 4094 in place of 4095
[[fault]]
patch = "eco/faults/flag_detects_4094.patch"
fails = "bench"

# an unflagged 4095 left unclamped
[[fault]]
patch = "eco/faults/unflagged_full_scale_kept.patch"
fails = "bench"
