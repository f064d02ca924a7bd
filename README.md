# Sardinia-SKD

Sardinia-SKD is the steered-kernel luma denoiser of a camera image signal
processor. It filters one 12-bit plane at one pixel per clock over
AXI4-Stream, keeps six lines in twelve 256x128 SRAMs, and replaces each pixel
by a weighted mean of its 7x7 neighbourhood, with weights from an anisotropic
Gaussian steered by the local structure tensor. It is built as one flat hard
macro, `skd_top`, in the ASAP7 kit at 1.5 GHz (666.6 ps) in the slow corner,
signed off at 1.35 GHz (740.7 ps) as well, and is configured over a
register ring on its own 100 MHz clock. Its base carries spare cells, so
that a later change of function can be made in metal only.

![Routed layout](runs/routed.png)

## Status

The main line holds **release 1.4**: release 1.3's function, RTL,
constraints and slot (outline, pins, keep-out, abstract cover and mean clock
arrival held) in a new layout whose base carries 1,677 spare cells in 108
logic and 27 register clusters, and a scripted metal-only ECO stage
(`make metal-eco`) qualified on it by a neutral trial (a buffer splitting a
net's loads and a register clone in its chain). Each layout is signed off at
two points: at 1.35 GHz (740.7 ps) by `signoff/skd.toml` against the limits
that release 1.2 was signed off against, with release 1.2's goals
(standard-cell power at full load at most 46.6 mW, setup and hold at least
6 ps), and at 1.5 GHz (666.6 ps) by `signoff/skd_1500.toml` against the
speed grade's locked limits, with its own goals (standard-cell energy a
pixel at most 34.5 pJ, setup and hold at least 6 ps). Both keep ports,
pins, pin order and outline against release 1.0's reference in
`reference/`. The trial is signed off at both points by
`signoff/skd_trial.toml` and `signoff/skd_trial_1500.toml`, with the same
limits and goals and a frozen table against the base layout that keeps
every base layer and the power layers M8 and M9 with their vias. The bench
and cases are locked as release 1.1 left them.

`make signoff` builds the base from the sources, signs it off at both
points, runs the project's own checks, builds the trial ECO on it, signs
the trial off at both points and runs the trial's own checks. The closing
runs of release 1.4, in the working build of commit 7c3b501's layout
(`signoff run ... --record` for each configuration), ended in SIGNOFF PASS
for the base at both points and for the trial, with 29 checks passed each,
and wrote the figures of `runs/signoff.csv` (`runs/spares.rst`,
`runs/metal_eco.rst`). **Release 1.4** is commit 7f4f828. On a fresh clone
of that commit with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS for the base at both points
and for the trial at both points, 30 checks passed in each with the record
check among them and nothing open, and the own checks of the base and the
trial passed; `make views` then passed its check (`runs/release_6.rst`).
The release run rebuilt the closing runs' layouts exactly (same DEF and
netlist checksums). The sign-off command is the only judge of the design; where a
figure below comes from one of the project's own scripts, the script is
named.

### Releases

Each release is rebuilt from its own commit, in a fresh clone with an empty
build folder. What changed for the SoC at each drop is in the integration
notes.

| Release | Commit | What changed | Clock and limits signed off against | Rebuild | Run record |
|---|---|---|---|---|---|
| 1.0 | 58378c8 | the denoiser as specified, first signed-off layout | 740.7 ps, `signoff/skd.limits.toml` of that commit | `make signoff SIGNOFF_FLAGS=--release`, then `make views` | `runs/release_2.rst` |
| 1.1 | 5bc4959 | pass-through at `STRENGTH` = 0, as a functional ECO of 15 cells on release 1.0's layout | 740.7 ps, `signoff/skd.limits.toml` of that commit | `make signoff SIGNOFF_FLAGS=--release` (both layouts), then `make views` | `runs/release_3.rst`, `runs/eco_bypass.rst` |
| 1.2 | bd01af3 | release 1.1's function in a new layout with 18% less standard-cell power, release 1.0's outline and pins, release 1.1's clock arrival, an abstract that covers M1 to M7 | 740.7 ps, `signoff/skd.limits.toml` of that commit | `make signoff SIGNOFF_FLAGS=--release`, then `make views` | `runs/release_4.rst`, `runs/power_recovery.rst` |
| 1.3 | 4f18e97 | the 1.5 GHz speed grade: release 1.2's RTL closed at 666.6 ps in the same slot, no added cycle | 740.7 ps (`signoff/skd.toml`, `signoff/skd.limits.toml`) and 666.6 ps (`signoff/skd_1500.toml`, `signoff/skd_1500.limits.toml`) | `make signoff SIGNOFF_FLAGS=--release` (both points), then `make views` | `runs/release_5.rst`, `runs/speed_grade.rst` |
| 1.4 | 7f4f828 | release 1.3's function in a new layout with spare cells in its base, and a metal-only ECO stage qualified by a trial | as release 1.3, and the trial by `signoff/skd_trial.toml` and `signoff/skd_trial_1500.toml` | `make signoff SIGNOFF_FLAGS=--release` (base and trial, both points), then `make views` | `runs/release_6.rst`, `runs/spares.rst`, `runs/metal_eco.rst` |

The main line can no longer build release 1.1's ECO stage, which worked on
release 1.0's layout: its patch, stage and configuration (`eco/`,
`flow/bypass.mk`, `signoff/skd_eco.toml`) are in commit 5bc4959, and their
run records stay in `runs/` (the `skd_eco` rows of `runs/signoff.csv`
among them). The references that release 1.2 is compared against are
committed in `reference/` with the script that extracted them from the
builds of 58378c8 and 5bc4959.

**RTL freeze** was declared at commit efed99c. Since then an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. Release 1.2's RTL changes are the three circular buffers,
for the causes that sign-off's instance power report named. Release 1.3
changes no RTL: run 0 at 666.6 ps failed no path after the flow's repair.

**Outline.** The die is frozen at 264.87 x 176.58 um (654 rows). Release
1.3's netlist, synthesized at 666.6 ps, fills it to 62.44% at the start of
placement (61.96% in release 1.2, 62.06% in release 1.0), and the locked
limits hold the die as a goal.

**Planned size.** The statement of work estimated about 80,000 placed
cells. At `KERNEL = 7`, the highest accepted window, release 1.3 has 71,227,
and the planned size is corrected to the measured figure, with no padding
and no cut of function.

## Targets

The release 1.4 figures come from its release run on commit 7f4f828
(`runs/release_6.rst`), which equal those of its closing runs
(`runs/spares.rst`, `runs/metal_eco.rst`). Release 1.4's layout is judged at 666.6 ps (1.5 GHz,
`signoff/skd_1500.toml`) and at 740.7 ps (1.35 GHz, `signoff/skd.toml`);
figures that do not depend on the period are given once. The release 1.3
figures come from its release run on commit 4f18e97 (`runs/release_5.rst`).
Cell counts give the design's cells and the spares apart.

| Target | Limit | Release 1.4, 666.6 ps | Release 1.4, 740.7 ps | Release 1.3, 666.6 / 740.7 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (goal, both points) | +24.8 ps | +98.9 ps | +19.6 / +93.7 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (goal, both points) | +11.4 ps | +11.4 ps | +11.3 ps | sign-off slack, goals |
| Standard-cell energy a pixel, full load, TT | <= 34.5 pJ (goal at 666.6 ps) | 32.40 pJ (48.60 mW) | 32.79 pJ | 32.37 / 32.77 pJ | sign-off power, goals |
| Standard-cell power, full load, TT | <= 46.6 mW at 740.7 ps (goal) | 48.60 mW | 44.27 mW | 48.56 / 44.24 mW | sign-off power, goals |
| Quarter load, own power run | <= 12.9 pJ a cycle and <= 40% of full load | 11.77 pJ (17.65 mW), 36.2% | 11.85 pJ (15.99 mW), 36.0% | 11.66 / 11.74 pJ, 35.8 / 35.6% | `scripts/power_ratios.py` |
| Idle, own power run | <= 2.9 pJ a cycle and <= 15% of full load | 2.20 pJ (3.29 mW), 6.7% | 2.21 pJ (2.99 mW), 6.7% | 2.02 / 2.04 pJ, 6.2% | same script |
| Quarter load against run 0 of release 1.2 | <= 90% of 14.39 pJ | 81.8% | 82.3% | 81.0 / 81.6% | same script |
| Mean clock arrival, clk, SS / TT / FF | within 5 ps of 243.9 / 187.2 / 157.1 ps | +2.8 / +1.2 / +0.6 ps | same | +4.2 / +3.5 / +3.2 ps | `scripts/check_arrivals.py` |
| Mean clock arrival, ring_clk | within 5 ps of 138.6 / 104.2 / 86.0 ps | +2.6 / +3.3 / +3.7 ps | same | -0.5 / +0.8 / +1.4 ps | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times, status window | <= 72 cycles; status 43 cycles before the last output | 51, bench passed | 51, bench passed | 51 | sign-off bench (locked bench) |
| Pass-through at STRENGTH = 0 | output equals input | run `bypass` passed | same | passed | sign-off bench (locked bench) |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2 | same | 46,771 um2 | sign-off goals |
| Ports, pins, pin order, outline | release 1.0's | 4 of 4 kept | same | 4 of 4 kept | sign-off frozen |
| Abstract | M1 to M7 covered, less M1 to M5 over the keep-out; pins and outline of 1.0 | pass: cover complete, 85 pins and outline equal; newly covered as in release 1.2 | same | pass | `scripts/check_views.py`, `make views` |
| Timing models against flat timing | within 5 ps | 0.77 ps | 0.77 ps | 1.00 ps | same |
| Starting utilization | 62% +- 0.5 in the held outline | 62.46% | same | 62.46% | `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 71,037 design cells and 1,677 spares (72,714) | same | 71,227 | sign-off placement, `make spare-summary` |
| Spares | every register within 15 um of a logic cluster and 40 um of a register cluster | 14.86 um, 38.76 um; 206.58 um2, 2.31% of the placed cells | same | none | `scripts/check_spares.py` |
| SLVT share of cells, spares included | <= 35% | 25.8% | same | 27.4% | `scripts/check_cells.py` |
| Flip-flops behind clock gates, spares apart | >= 90% | 96.3% | same | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.77% (VDD), 0.75% (VSS) | 0.70%, 0.68% | 0.77 / 0.70% (VDD) | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 40.2 ps | same | 37.7 ps | sign-off clocks |
| Port register skew, worst corner | <= 5% of the period: 33.3 ps at 666.6 ps, 37.0 ps at 740.7 ps | 12.2 ps | 12.2 ps | 12.0 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 | same | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| DRC beyond stock blocks | none | none (98 of 486 windows) | same | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 95% | 86.7%, 100% | 86.7%, 95 / 100% | sign-off mutants |
| Trial metal-only ECO | frozen base layers, M8, M9 and vias; no cell added, removed, moved or resized; setup and hold >= 6 ps | SIGNOFF PASS, frozen 9 of 9, 9 nets rerouted, setup +24.8 ps, hold +11.4 ps, 32.40 pJ | SIGNOFF PASS, frozen 9 of 9, 9 nets rerouted, setup +98.9 ps, hold +11.4 ps | none | sign-off frozen, goals (`runs/metal_eco.rst`) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, release bars (base and trial) | SIGNOFF PASS, 30 passed, release bars (base and trial) | SIGNOFF PASS, 30 passed, release bars | `runs/release_6.rst`, `runs/release_5.rst` |

Release 1.1's quarter-load and idle figures are the own power run on its
layout (`reference/power_groups_1.1.csv`); the plan's 19.4 and 4.2 mW came
from the views' reports. The own scripts ran by `make checks` on the same
layout. The constraints set no slew limit on clock paths, so the clock pin
slew is judged by sign-off's clocks check alone. Figures that rest on the
SRAM's typical-only timing view and its abstract model are estimates.

## Hand-off views

`make views`, after `make signoff`, writes the views of the layout that
sign-off judged into `build/views` and checks them. The integration notes
describe each view and its use, and what changes for the SoC at each drop.

| View | Files |
|---|---|
| Layout | `skd_top.gds` |
| Abstract | `skd_top.lef` |
| Netlist | `skd_top.v`, and `skd_top_pg.v` with supply pins |
| Parasitics | `skd_top_slow.spef`, `skd_top_fast.spef` |
| Constraints by point, mode and corner | `skd_top_func_{ss,tt,ff}.sdc` (740.7 ps), `skd_top_1500_func_{ss,tt,ff}.sdc` (666.6 ps), `skd_top_shift_{ss,tt,ff}.sdc` (both) |
| Timing models | `skd_top_{ss,tt,ff}.lib` (func, 740.7 ps), `skd_top_1500_{ss,tt,ff}.lib` (func, 666.6 ps), `skd_top_shift_{ss,tt,ff}.lib` |
| Power | `power/workload_tt.rpt`, `quarter_tt.rpt`, `idle_tt.rpt`, `workload_ss.rpt` (740.7 ps) |

The check compares the abstract with release 1.0's committed abstract and
keep-out (pins, pin shapes, outline and keep-out equal, the cover complete),
holds the mean clock arrivals in their band, and times the models and the
constraints of each point against flat timing and against that point's
sign-off report. Tools and the steps that open tools take
over are given in `tools/README.rst`.

## Open items

* The spares number 1,677, 2.31% of the placed cells and 206.58 um2,
  above the plan's 1,100 to 1,200 (1.5 to 1.7%, about 150 um2): the plan
  covered the block south of the macro row, where the lattice matches it
  (66 logic and 13 register clusters), but the layout places registers in
  the strips beside the macro row and in its pin channels too, which take
  42 logic and 14 register clusters more to keep every register within
  reach (the specification, section Spare cells).
* The project's own equivalence job did not decide the trial's netlist
  (INCONCLUSIVE after 16 minutes): the clone of a register without a reset
  can start apart from it. Sign-off's equivalence check proved the trial's
  netlist against the synthesized netlist with no point open, and the job
  proves the base's netlist with its spares.
* The trial's record at 740.7 ps (`skd_trial` rows) was made on its first
  routing; the stage's timer fix routed one net 0.6 um shorter. The release
  run, on the final routing, matched those rows within the record's 2%.
* The trial exercises a buffer and a register clone. The stage's enable and
  reset expansions, the `nearest` scan enable, named spares and inverter
  pairs ran only on development patches whose function was not simulated.
* The ECO round of the base runs in the layout tool with joint-input timing
  on, which reads some paths slower than sign-off; it repairs only with
  margin to spare, and was not changed.
* Control mutant 105 (`read_pending[1]` of the line buffer stuck at 1)
  survives sign-off's mutant check at 666.6 ps, whose locked bench reaches
  the case only at 740.7 ps (run `gaps`). The line buffer's unit bench,
  run by `make unit` in CI, fails it at both seeds; sign-off still counts
  it as a survivor at 666.6 ps, where the control figure is 95% (bar 70%).
* Mutant survivor `step_pack` in `skd_axis_in` is argued to change no
  output, but the equivalence checker ended without an answer, so it stays
  an argument. The other three survivors are proved equal
  (`doc/verification.rst`).
* Sign-off's rtl check leaves part of its compare points on random cycles.
  The project's equivalence job proves the final netlist at every output
  and SRAM pin with no point open (`make eq`).
* SRAM timing and power rest on a typical-only view and an abstract model,
  so those figures are estimates. DRC is judged on the windows that
  sign-off draws, 98 of 486.
* Free-running registers (the delay lines' valid bits, the pointers, the
  configuration crossing's word) were not gated; they take about 0.7 mW at
  idle together.
* The views' power reports are written at 740.7 ps only; the own checks
  give power and energy at both points.
* The flow's own final report gives its static drop under its default
  activity at SS, several times sign-off's drop at the workload
  (`runs/ir_drop.rst` says where the two differ).

Closed in release 1.4: spare cells in the base at their grid points, every
register within reach; the own checks tell spares from the design's
registers; a metal-only ECO stage that refuses a patch below +6 ps, with a
trial signed off at both points under sign-off's frozen check of the base
layers. Closed in release 1.3: the speed grade closes 666.6 ps with
release 1.2's RTL and no added cycle.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
| `reference/` | the references of releases 1.0 and 1.1 that releases 1.2 to 1.4 are compared against, with `README.rst`; generated |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, pins, macros, power grid, scan, spares, placement, clock tree, routing and ECO scripts, and the generated spare cluster table |
| `eco/` | the trial patch of the metal-only ECO stage |
| `tools/` | everything that names the synthesis, simulation, placement and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configurations of both points and of the trial, their shared settings, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, verification plan and design review |
| `runs/` | the run table and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Python 3, the tools listed in `tools/README.rst`, and the machine's
sign-off command `signoff`, which is the project's sign-off.

    make bench      # the testbench in Verilator and in the four-state simulator
    make unit       # the unit benches and the damaged copies of the delay line and line buffer
    make synth      # synthesis
    make place      # floorplan, power grid, scan and placement
    make route      # clock tree and routing
    make gds        # the merged GDS
    make eco        # sign-off's timing of the routed layout, the ECO round and its clock trim
    make metal-eco  # the trial metal-only ECO (eco/trial.eco) on the base after its ECO round
    make spare-table     # the spare cluster table, generated from the floorplan by scripts/spare_grid.py
    make spare-summary   # spares by cell: count, area and leakage at TT and SS
    make signoff    # everything from a clean checkout, then sign-off and the own checks
    make views      # the hand-off views of the layout, and their check
    make stage-power STAGE=4_cts   # power of a stage before routing, with the workload's activity
    make references RELEASE10_BUILD=... RELEASE11_BUILD=...   # the files of reference/
    make design-points   # design_1500.json, generated from design.json by scripts/design_point.py
    make path-causes PATH_STAGE=4_cts PATH_SLACK_MAX=20   # a stage's setup paths by unit, depth and cause

The test command, which CI runs, is

    make ci

It checks that `design_1500.json` is what its generator gives, runs
sign-off's lock, design, bench, coverage and mutant checks at 740.7 ps and
its lock, design and bench checks at 666.6 ps, the unit benches and the
damaged copies of the delay line and the line buffer, synthesis, the flow
at full size through routing, the early sign-off run on the placed design,
the floorplan check, the spare table and reach checks, and the equivalence
check.
