# The 5x5 derivative at 1.35 GHz (740.7 ps), in its own outline, against its
# own limits. The RTL, bench and model are release 1.5's copy, elaborated with
# SKD_KERNEL=5, and the expected outputs are the model's at R = 2.
include = ["signoff/skd5.limits.toml", "signoff/skd_common.toml"]
design = "build/skd5/skd5.json"

[files]
synth = "build/skd5_synth/skd_top.v"

# the layout that sign-off judges: the derivative's routed layout after its
# ECO round
[vars]
layout = "build/skd5/flow/results/asap7/skd/base_eco"

# modes; the constraints take the core period from core_period (ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Faults of release 1.5's highlight change, planted in the copy's RTL, which
# the derivative shares. Each must fail the derivative's bench.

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

# Faults of the 5x5 window, planted in the copy's RTL. Each must fail the
# derivative's bench.

# the filter window one row off centre
[[fault]]
patch = "eco/faults/window_row_off_centre.patch"
fails = "bench"

# the filter window one column (one cycle) off centre
[[fault]]
patch = "eco/faults/window_column_off_centre.patch"
fails = "bench"

# the pair (1, 0) left out of num and den
[[fault]]
patch = "eco/faults/pair_left_out.patch"
fails = "bench"
