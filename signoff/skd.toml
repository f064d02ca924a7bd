# The main line at 1.35 GHz (740.7 ps), judged against the limits that
# release 1.2 was signed off against, with release 1.2's goals.
include = ["signoff/skd.limits.toml", "signoff/skd_common.toml"]
design = "design.json"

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
