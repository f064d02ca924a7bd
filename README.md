# Sardinia-SKD

Sardinia-SKD is the steered-kernel luma denoiser of a camera image signal
processor. It filters one 12-bit plane at one pixel per clock over
AXI4-Stream, keeps six lines in twelve 256x128 SRAMs, and replaces each pixel
by a weighted mean of its 7x7 neighbourhood, with weights from an anisotropic
Gaussian steered by the local structure tensor. It is built as one flat hard
macro, `skd_top`, in the ASAP7 kit at 1.35 GHz (740.7 ps) in the slow corner,
and is configured over a register ring on its own 100 MHz clock.

![Routed layout](runs/routed.png)

## Status

The main line holds **release 1.2**: release 1.1's function, bit for bit,
laid out anew in release 1.0's outline with release 1.0's pins and release
1.1's mean clock arrival, and with less standard-cell power. The chains
that only carry data (the delay line, the tensor's column sums and the
steering's direction terms) are circular buffers, clock gates hold up to
128 bits, the tree's leaves aim at 55 ps of slew, and the ECO round trims
the mean clock arrival to release 1.1's (`runs/power_recovery.rst`). The
bench and cases are locked as release 1.1 left them.

`make signoff` builds the layout from the sources and signs it off with
`signoff/skd.toml`, which includes the locked limits, holds release 1.2's
goals (standard-cell power at full load, setup and hold of 6 ps) and keeps
ports, pins, pin order and outline against release 1.0's reference in
`reference/`; then the project's own checks run. The closing run, `make
signoff SIGNOFF_FLAGS=--record` in the working build of commit d275434,
ended in SIGNOFF PASS with 29 checks passed and wrote the figures of
`runs/signoff.csv`. **Release 1.2** is commit bd01af3. On a fresh clone of
that commit with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
ended in SIGNOFF PASS with 30 checks passed, the record check among them
and nothing open, and the own checks passed, in 44 minutes; `make views`
then passed its check in 13 minutes (`runs/release_4.rst`). The release
run rebuilt the closing run's layout exactly (same DEF and netlist
checksums).
The sign-off command is the only judge of the design; where a figure below
comes from one of the project's own scripts, the script is named.

### Releases

Each release is rebuilt from its own commit, in a fresh clone with an empty
build folder. What changed for the SoC at each drop is in the integration
notes.

| Release | Commit | What changed | Rebuild | Run record |
|---|---|---|---|---|
| 1.0 | 58378c8 | the denoiser as specified, first signed-off layout | `make signoff SIGNOFF_FLAGS=--release`, then `make views` | `runs/release_2.rst` |
| 1.1 | 5bc4959 | pass-through at `STRENGTH` = 0, as a functional ECO of 15 cells on release 1.0's layout | `make signoff SIGNOFF_FLAGS=--release` (both layouts), then `make views` | `runs/release_3.rst`, `runs/eco_bypass.rst` |
| 1.2 | bd01af3 | release 1.1's function in a new layout with 18% less standard-cell power, release 1.0's outline and pins, release 1.1's clock arrival, an abstract that covers M1 to M7 | `make signoff SIGNOFF_FLAGS=--release`, then `make views` | `runs/release_4.rst`, `runs/power_recovery.rst` |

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
for the causes that sign-off's instance power report named.

**Outline.** The die is frozen at 264.87 x 176.58 um (654 rows). Release
1.2's netlist fills it to 61.96% at the start of placement (62.06% in
release 1.0), and the locked limits hold the die as a goal.

**Planned size.** The statement of work estimated about 80,000 placed
cells. At `KERNEL = 7`, the highest accepted window, release 1.2 has 69,562,
and the planned size is corrected to the measured figure, with no padding
and no cut of function.

## Targets

The release 1.2 figures come from its release run on commit bd01af3
(`runs/release_4.rst`), which equal those of its closing run in the working
build of d275434; those of release 1.1 from its release run on commit
5bc4959 (`runs/release_3.rst`).

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Standard-cell power, full load, TT | <= 46.6 mW (goal) | 42.57 mW | 51.87 mW | sign-off power, goals |
| Standard-cell power, quarter load | <= 17.4 mW and <= 90% of run 0's | 15.56 mW, 80.1% | 19.55 mW | `scripts/power_ratios.py` (own power run) |
| Standard-cell power, idle | <= 3.9 mW | 3.03 mW | 4.17 mW | same script |
| Quarter load / full load | <= 40% | 36.2% | 37.3% | same script |
| Idle / full load | <= 15% | 7.0% | 7.9% | same script |
| Mean clock arrival, clk, SS / TT / FF | within 5 ps of 243.9 / 187.2 / 157.1 ps | -1.6 / -2.1 / -2.3 ps | reference | `scripts/check_arrivals.py` |
| Mean clock arrival, ring_clk | within 5 ps of 138.6 / 104.2 / 86.0 ps | -1.8 / -1.1 / -0.4 ps | reference | same script |
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (goal) | +21.3 ps | +20.6 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (goal) | +10.9 ps | +11.2 ps | sign-off slack, goals |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times | <= 72 cycles | 51 | 51 | sign-off bench and goals |
| Pass-through at STRENGTH = 0 | output equals input | 1,408 of 1,408 pixels, run `bypass` | same | sign-off bench (locked bench) |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2 | 46,771 um2 | sign-off goals |
| Ports, pins, pin order, outline | release 1.0's | 4 of 4 kept | kept | sign-off frozen |
| Abstract | M1 to M7 covered, less M1 to M5 over the keep-out; pins and outline of 1.0 | pass: cover complete, 85 pins and outline equal; newly covered M1 to M7 4,594 to 36,817 um2 a layer | per-wire, no new area | `scripts/check_views.py`, `make views` |
| Timing models against flat timing | within 5 ps | 1.20 ps | 2.60 ps | same |
| Starting utilization | 62% +- 0.5 | 61.96% | 62.08% | floorplan report, `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 69,562 | 70,617 | sign-off placement |
| SLVT share of cells | <= 35% | 16.8% | 17.5% | `scripts/check_cells.py` |
| Flip-flops behind clock gates | >= 90% | 96.3% | 96.5% | same script |
| Static IR drop per rail | <= 3% | 0.82% (VDD), 0.61% (VSS) | 0.77% | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 39.1 ps | 26.3 ps | sign-off clocks |
| Port register skew at SS | <= 37.0 ps | 16.1 ps | 11.5 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| DRC beyond stock blocks | none | none (98 of 486 windows) | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | 86.7%, 100% | sign-off mutants |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed, release bars | SIGNOFF PASS, release bars | `runs/release_4.rst`, `runs/release_3.rst` |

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
| Constraints by mode and corner | `skd_top_func_ss.sdc` to `skd_top_shift_ff.sdc` |
| Timing models | `skd_top_{ss,tt,ff}.lib` (func), `skd_top_shift_{ss,tt,ff}.lib` |
| Power | `power/workload_tt.rpt`, `quarter_tt.rpt`, `idle_tt.rpt`, `workload_ss.rpt` |

The check compares the abstract with release 1.0's committed abstract and
keep-out (pins, pin shapes, outline and keep-out equal, the cover complete),
holds the mean clock arrivals in their band, and times the models and the
constraints against flat timing. Tools and the steps that open tools take
over are given in `tools/README.rst`.

## Open items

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

Closed in release 1.2: the clock arrival is held by a trim in the ECO round
and checked in the own checks and the views; the abstract changes once to
a full cover, checked against release 1.0's; the 16 fill and decap cells
that release 1.1's ECO removed are no item of release 1.2, whose layout is
new and filled by the flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
| `reference/` | the references of releases 1.0 and 1.1 that release 1.2 is compared against, with `README.rst`; generated |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | everything that names the synthesis, simulation, placement and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, verification plan and design review |
| `runs/` | the run table and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Python 3, the tools listed in `tools/README.rst`, and the machine's
sign-off command `signoff`, which is the project's sign-off.

    make bench      # the testbench in Verilator and in the four-state simulator
    make unit       # the unit benches and the delay line's damaged copies
    make synth      # synthesis
    make place      # floorplan, power grid, scan and placement
    make route      # clock tree and routing
    make gds        # the merged GDS
    make eco        # sign-off's timing of the routed layout, the ECO round and its clock trim
    make signoff    # everything from a clean checkout, then sign-off and the own checks
    make views      # the hand-off views of the layout, and their check
    make stage-power STAGE=4_cts   # power of a stage before routing, with the workload's activity
    make references RELEASE10_BUILD=... RELEASE11_BUILD=...   # the files of reference/

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
unit benches and the delay line's damaged copies, synthesis, the flow at
full size through routing, the early sign-off run on the placed design, the
floorplan check and the equivalence check.
