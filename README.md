# Sardinia-SKD

Sardinia-SKD is the steered-kernel luma denoiser of a camera image signal
processor. It filters one 12-bit plane at one pixel per clock over
AXI4-Stream, keeps six lines in twelve 256x128 SRAMs, and replaces each pixel
by a weighted mean of its 7x7 neighbourhood, with weights from an anisotropic
Gaussian steered by the local structure tensor. It is built as one flat hard
macro, `skd_top`, in the ASAP7 kit at 1.5 GHz (666.6 ps) in the slow corner,
signed off at 1.35 GHz (740.7 ps) as well, and is configured over a
register ring on its own 100 MHz clock.

![Routed layout](runs/routed.png)

## Status

The main line holds **release 1.3**, the 1.5 GHz speed grade: release
1.1's function, bit for bit and cycle for cycle at every port, closed at
666.6 ps in release 1.2's slot (outline, pins, keep-out, abstract cover and
mean clock arrival held). Each layout is signed off at two points: at
1.35 GHz (740.7 ps) by `signoff/skd.toml` against the limits that release
1.2 was signed off against, with release 1.2's goals (standard-cell power at
full load at most 46.6 mW, setup and hold at least 6 ps), and at 1.5 GHz
(666.6 ps) by `signoff/skd_1500.toml` against the speed grade's locked
limits, which differ only in the functional period of `clk`, with its own
goals (standard-cell energy a pixel at most 34.5 pJ, setup and hold at
least 6 ps). Both keep ports, pins, pin order and outline against release
1.0's reference in `reference/`. No cycle was added: the RTL is release
1.2's, and run 0, release 1.2's sources and flow with only the period
changed, failed no path after the flow's repair (`runs/speed_grade.rst`).
The bench and cases are locked as release 1.1 left them.

`make signoff` builds the layout from the sources, signs it off with both
configurations, one after the other, and then runs the project's own
checks at both points. The closing run, `make signoff
SIGNOFF_FLAGS=--record` in the working build of commit 6135f2b, ended in
SIGNOFF PASS at both points with 29 checks passed each and wrote the
figures of `runs/signoff.csv`. **Release 1.3** is commit 4f18e97. On a
fresh clone of that commit with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS at both points with 30
checks passed each, the record check among them and nothing open, and the
own checks passed at both points; `make views` then passed its check at
both points (`runs/release_5.rst`). The release run rebuilt the closing
run's layout exactly (same DEF and netlist checksums).
The sign-off command is the only judge of the design; where a figure below
comes from one of the project's own scripts, the script is named.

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

The release 1.3 figures come from its release run on commit 4f18e97
(`runs/release_5.rst`), which equal those of its closing run in the
working build of 6135f2b. Release 1.3's layout is
judged at 666.6 ps (1.5 GHz, `signoff/skd_1500.toml`) and at 740.7 ps (1.35
GHz, `signoff/skd.toml`); figures that do not depend on the period are given
once. The release 1.2 figures come from its release run on commit bd01af3
(`runs/release_4.rst`).

| Target | Limit | Release 1.3, 666.6 ps | Release 1.3, 740.7 ps | Release 1.2, 740.7 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (goal, both points) | +19.6 ps | +93.7 ps | +21.3 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (goal, both points) | +11.3 ps | +11.3 ps | +10.9 ps | sign-off slack, goals |
| Standard-cell energy a pixel, full load, TT | <= 34.5 pJ (goal at 666.6 ps) | 32.37 pJ (48.56 mW) | 32.77 pJ | 31.5 pJ | sign-off power, goals |
| Standard-cell power, full load, TT | <= 46.6 mW at 740.7 ps (goal) | 48.56 mW | 44.24 mW | 42.57 mW | sign-off power, goals |
| Quarter load, own power run | <= 12.9 pJ a cycle and <= 40% of full load | 11.66 pJ (17.49 mW), 35.8% | 11.74 pJ (15.85 mW), 35.6% | 11.52 pJ (15.56 mW), 36.2% | `scripts/power_ratios.py` |
| Idle, own power run | <= 2.9 pJ a cycle and <= 15% of full load | 2.02 pJ (3.04 mW), 6.2% | 2.04 pJ (2.76 mW), 6.2% | 2.24 pJ (3.03 mW), 7.0% | same script |
| Quarter load against run 0 of release 1.2 | <= 90% of 14.39 pJ | 81.0% | 81.6% | 80.1% | same script |
| Mean clock arrival, clk, SS / TT / FF | within 5 ps of 243.9 / 187.2 / 157.1 ps | +4.2 / +3.5 / +3.2 ps | same | -1.6 / -2.1 / -2.3 ps | `scripts/check_arrivals.py` |
| Mean clock arrival, ring_clk | within 5 ps of 138.6 / 104.2 / 86.0 ps | -0.5 / +0.8 / +1.4 ps | same | -1.8 / -1.1 / -0.4 ps | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times, status window | <= 72 cycles; status 43 cycles before the last output | 51, bench passed | 51, bench passed | 51 | sign-off bench (locked bench) |
| Pass-through at STRENGTH = 0 | output equals input | run `bypass` passed | same | passed | sign-off bench (locked bench) |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2 | same | 46,771 um2 | sign-off goals |
| Ports, pins, pin order, outline | release 1.0's | 4 of 4 kept | same | 4 of 4 kept | sign-off frozen |
| Abstract | M1 to M7 covered, less M1 to M5 over the keep-out; pins and outline of 1.0 | pass: cover complete, 85 pins and outline equal; newly covered as in release 1.2 | same | pass | `scripts/check_views.py`, `make views` |
| Timing models against flat timing | within 5 ps | 1.00 ps | 1.00 ps | 1.20 ps | same |
| Starting utilization | 62% +- 0.5 in the held outline | 62.46% | same | 61.97% | `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 71,227 | same | 69,562 | sign-off placement |
| SLVT share of cells | <= 35% | 27.4% | same | 16.8% | `scripts/check_cells.py` |
| Flip-flops behind clock gates | >= 90% | 96.3% | same | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.77% (VDD), 0.80% (VSS) | 0.70%, 0.72% | 0.82%, 0.61% | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 37.7 ps | same | 39.1 ps | sign-off clocks |
| Port register skew, worst corner | <= 5% of the period: 33.3 ps at 666.6 ps, 37.0 ps at 740.7 ps | 12.0 ps | 12.0 ps | 16.1 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 | same | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| DRC beyond stock blocks | none | none (98 of 486 windows) | same | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 95% | 86.7%, 100% | 86.7%, 100% | sign-off mutants |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, release bars | SIGNOFF PASS, 30 passed, release bars | SIGNOFF PASS, 30 passed, release bars | `runs/release_5.rst`, `runs/release_4.rst` |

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
* The mean clock arrival of `clk` at SS is 4.2 ps above release 1.1's, inside
  the 5 ps band with 0.8 ps to spare; the ECO round's trim chose the buffer
  nearest the reference among five sizes.
* The flow's own final report gives 8.65% and 8.51% static drop under its
  default activity at SS; sign-off's drop at the workload is 0.77% and 0.80%
  at 666.6 ps (`runs/ir_drop.rst` says where the two differ).

Closed in release 1.3: the speed grade closes 666.6 ps with release 1.2's
RTL and no added cycle; both points are signed off on one layout; the own
checks and the views hold both points.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
| `reference/` | the references of releases 1.0 and 1.1 that releases 1.2 and 1.3 are compared against, with `README.rst`; generated |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, simulation, placement and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configurations of both points, their shared settings, the locked limits and the pending list |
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
the floorplan check and the equivalence check.
