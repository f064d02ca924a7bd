# Sardinia-SKD

Sardinia-SKD is the steered-kernel luma denoiser of a camera image signal
processor. It filters one 12-bit plane at one pixel per clock over
AXI4-Stream, keeps six lines in twelve 256x128 SRAMs, and replaces each pixel
by a weighted mean of its 7x7 neighbourhood, with weights from an anisotropic
Gaussian steered by the local structure tensor. It is built as one flat hard
macro, `skd_top`, in the ASAP7 kit at 1.5 GHz (666.6 ps) in the slow corner,
signed off at 1.35 GHz (740.7 ps) as well, and is configured over a
register ring on its own 100 MHz clock. An output of 4,095 marks exactly a
clipped input pixel (release 1.5's function). Its layout carries spare
cells, so that a later change of function can be made in metal only. A
second macro, `skd5_top`, is the same function with a 5x5 window in an
outline of its own, signed off at 1.35 GHz.

![Routed layout](runs/routed.png)

## Status

Release 1.7 mends two defects of the clock-domain crossings. Its layouts
are signed off in closing runs, and its release run is still to come. The
published status word of the input unit has no reset
and is written only at a publication outside reset, so it changes only
together with its flag's toggle and a core reset can no longer tear the
word that the ring captures. The scan exclusion names exactly the five
reset synchronizers of the top level, so the crossings' own synchronizers
are stitched into the chains like any other register, and the receivers'
reset is controllable in test mode. Both mends change base layers, so
each layout is new:

* the **7x7 macro**, `skd_top` with release 1.5's function, laid out in
  full from the main line's RTL with `eco/highlight.patch` applied
  (`make highlight-flow-eco`), with the output unit kept in a placement
  region beside its pins (`flow/highlight_config.mk`), signed off at both
  points with `signoff/skd_highlight.toml` and
  `signoff/skd_highlight_1500.toml`;
* the **base**, the main line's RTL with release 1.4's function, which the
  locked bench and cases judge, signed off at both points with
  `signoff/skd.toml` and `signoff/skd_1500.toml`;
* the **5x5 derivative**, `skd5_top`, signed off at 740.7 ps with
  `signoff/skd5.toml`.

The closing runs (`signoff run ... --record` for each configuration, one
at a time, on the layouts of the sources of commit 03fd985; the base and
the derivative in build folders of their own) ended in SIGNOFF PASS: the
7x7 macro at 666.6 ps and 740.7 ps with 30 checks passed each (setup
+20.4 and +94.5 ps, hold +11.2 ps, 32.64 pJ a pixel and 44.61 mW of
standard cells), the derivative with 29 (setup +24.7 ps, hold +11.2 ps),
and the base at both points with 29 each (setup +19.3 and +93.4 ps, hold
+11.4 ps, 32.30 pJ a pixel and 44.15 mW). The own checks of the three
layouts passed, scan flush through every chain among them, and each of
their damaged copies failed on the 7x7 macro; the project's own
equivalence jobs proved the three routed netlists, and `make views` and
`make skd5-views` passed (`runs/crossings.rst`). The release run on a fresh
clone has not been made yet.

Release 1.5's 7x7 macro was a metal-only ECO on release 1.4's base. Its
ECO description, release 1.4's trial and the make rules of the metal-only
ECO stage (`eco/highlight.eco`, `eco/trial.eco`, `scripts/highlight_eco.py`,
`flow/metal_eco.mk`, `flow/metal_eco.tcl`, `signoff/skd_trial*.toml`) stay
in the tree, but no make file includes them and CI does not run them: they
run at commit a268f21 (release 1.6), on release 1.4's base. Every layout
still carries spare cells by release 1.4's rules, so that a later change
of function can be made in metal only.

Each 7x7 layout is signed off at two points: at 1.35 GHz (740.7 ps) against
the limits that release 1.2 was signed off against, with release 1.2's
goals (standard-cell power at full load at most 46.6 mW, setup and hold at
least 6 ps), and at 1.5 GHz (666.6 ps) against the speed grade's locked
limits, with its own goals (standard-cell energy a pixel at most 34.5 pJ,
setup and hold at least 6 ps). Every configuration keeps ports, pins, pin
order and outline against release 1.0's reference in `reference/`. The
7x7 macro's configurations take the copy's RTL, bench and cases for every
bench-driven check, the copy's synthesized netlist for equivalence, and
six faults of the highlight change that the bench must catch. The main
line's bench and cases are locked as release 1.1 left them; the copy's
bench replaces the second `gaps` run with a `highlight` run that keeps its
checks.

`make signoff` builds the base from the sources, signs it off at both
points and runs its own checks, then builds the copy, lays out the 7x7
macro, signs it off at both points and runs its own checks with the copy's
bench and cases, then builds the derivative from the copy, lays it out,
signs it off and runs its own checks. The sign-off command is the only
judge of the design; where a figure below comes from one of the project's
own scripts, the script is named.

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
| 1.5 | c71fce9 | clipped highlights held at 4,095 and every other output at 4,094 at most, as a metal-only ECO of 49 spares on release 1.4's base | as release 1.4 for the base, and the ECO by `signoff/skd_highlight.toml` and `signoff/skd_highlight_1500.toml` | `make signoff SIGNOFF_FLAGS=--release` (base and ECO, both points), then `make views` | `runs/release_7.rst`, `runs/highlight_eco.rst` |
| 1.6 | a268f21 | the 5x5 derivative `skd5_top` (release 1.5's function, 12 pairs) in its own outline; the 7x7 macro as release 1.5 | as release 1.5 for the 7x7 macro, and the derivative at 740.7 ps by `signoff/skd5.toml` and `signoff/skd5.limits.toml` | `make signoff SIGNOFF_FLAGS=--release` (7x7 base and ECO at both points, then the derivative), then `make views` and `make skd5-views` | `runs/release_8.rst`, `runs/derivative_5x5.rst` |

The main line can no longer build release 1.1's ECO stage, which worked on
release 1.0's layout: its patch, stage and configuration (`eco/`,
`flow/bypass.mk`, `signoff/skd_eco.toml`) are in commit 5bc4959, and their
run records stay in `runs/` (the `skd_eco` rows of `runs/signoff.csv`
among them). Release 1.4's trial and release 1.5's metal-only ECO run at
commit a268f21, on release 1.4's base, with `make trial-signoff` and `make
highlight-eco`; their files stay in the tree outside the build, and their
rows of `runs/signoff.csv` (`skd_trial*`) stay as recorded. The references that release 1.2 is compared against are
committed in `reference/` with the script that extracted them from the
builds of 58378c8 and 5bc4959.

**RTL freeze** was declared at commit efed99c. Since then an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. Release 1.2's RTL changes are the three circular buffers,
for the causes that sign-off's instance power report named. Release 1.3
changes no RTL: run 0 at 666.6 ps failed no path after the flow's repair.
The status word of the input unit, written only at a publication outside
reset, is the RTL change for the crossings' defect (design review row 42),
which the status bench shows failing on the earlier RTL.

**Outline.** The die is frozen at 264.87 x 176.58 um (654 rows). The
base's netlist, synthesized at 666.6 ps, fills it to 62.37% at the start of
placement and the 7x7 macro's to 62.45% (62.44% in release 1.3, 61.96% in
release 1.2, 62.06% in release 1.0), and the locked limits hold the die as a
goal.

**Planned size.** The statement of work estimated about 80,000 placed
cells. At `KERNEL = 7`, the highest accepted window, release 1.3 has 71,227,
and the planned size is corrected to the measured figure, with no padding
and no cut of function.

## Targets

The 7x7 macro's figures come from its closing runs (`signoff run
signoff/skd_highlight_1500.toml --record` and `signoff run
signoff/skd_highlight.toml --record`) and `make highlight-checks` on its
layout, in the working build of the sources of commit 03fd985, the base's
from its closing runs (`signoff/skd_1500.toml`, `signoff/skd.toml`) and
`make checks` in a working build of its own of the same sources
(`runs/crossings.rst`). Release 1.5's figures, from its release run on commit
c71fce9 (`runs/release_7.rst`), stand beside them. Figures that do not depend
on the period are given once. Cell counts give the design's cells and the
spares apart.

| Target | Limit | 7x7 macro, 666.6 ps | 7x7 macro, 740.7 ps | Base, 666.6 / 740.7 ps | Release 1.5, 666.6 / 740.7 ps | Run |
|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (goal, both points) | +20.4 ps | +94.5 ps | +19.3 / +93.4 ps | +24.8 / +98.9 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (goal, both points) | +11.2 ps | +11.2 ps | +11.4 ps | +11.4 ps | sign-off slack, goals |
| Standard-cell energy a pixel, full load, TT | <= 34.5 pJ (goal at 666.6 ps) | 32.64 pJ (48.97 mW) | 33.04 pJ | 32.30 / 32.70 pJ | 32.42 / 32.82 pJ | sign-off power, goals |
| Standard-cell power, full load, TT | <= 46.6 mW at 740.7 ps (goal) | 48.97 mW | 44.61 mW | 48.46 / 44.15 mW | 48.64 / 44.31 mW | sign-off power, goals |
| Quarter load, own power run | <= 12.9 pJ a cycle and <= 40% of full load | 11.83 pJ (17.75 mW), 36.0% | 11.91 pJ (16.08 mW), 35.8% | 11.60 / 11.68 pJ, 35.8 / 35.6% | 11.79 / 11.86 pJ, 36.2 / 36.0% | `scripts/power_ratios.py` |
| Idle, own power run | <= 2.9 pJ a cycle and <= 15% of full load | 2.16 pJ (3.24 mW), 6.6% | 2.18 pJ (2.94 mW), 6.6% | 2.00 / 2.02 pJ, 6.2% | 2.21 / 2.23 pJ, 6.8% | same script |
| Quarter load against run 0 of release 1.2 | <= 90% of 14.39 pJ | 82.2% | 82.8% | 80.6 / 81.1% | 81.9 / 82.4% | same script |
| Mean clock arrival, clk, SS / TT / FF | within 5 ps of 243.9 / 187.2 / 157.1 ps | +2.6 / +1.9 / +1.6 ps | same | +4.6 / +3.6 / +3.5 ps | +2.9 / +1.3 / +0.6 ps | `scripts/check_arrivals.py` |
| Mean clock arrival, ring_clk | within 5 ps of 138.6 / 104.2 / 86.0 ps | -1.6 / +0.1 / +0.8 ps | same | +4.0 / +4.1 / +4.3 ps | +2.6 / +3.3 / +3.7 ps | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times | <= 72 cycles | 51, bench passed | 51, bench passed | 51 | 51 | sign-off bench |
| Clipped pixels (release 1.5's rule) | 4,095 out exactly where 4,095 in | run `highlight` passed | same | not the base's rule | passed | sign-off bench (copy's bench) |
| Faults of the highlight change | each fails the bench | 6 of 6 | 6 of 6 | none | 6 of 6 | sign-off faults |
| Pass-through at STRENGTH = 0 | output equals input | run `bypass` passed | same | passed | passed | sign-off bench |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2 | same | 46,771 um2 | 46,771 um2 | sign-off goals |
| Ports, pins, pin order, outline | release 1.0's | 4 of 4 kept | same | 4 of 4 kept | kept | sign-off frozen |
| Abstract | M1 to M7 covered, less M1 to M5 over the keep-out; pins and outline of 1.0 | pass: cover complete, pins, pin shapes, outline and keep-out of 1.0, equal to the base's abstract | same | not handed off | pass | `make views` |
| Timing models against flat timing | within 5 ps | 1.06 ps | same | not handed off | 0.77 ps | `scripts/check_views.py` |
| Starting utilization | 62% +- 0.5 in the held outline | 62.47% | same | 62.38% | 62.46% | `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 71,766 design cells and 1,677 spares (73,443) | same | 70,725 design cells and 1,677 spares (72,402) | 71,037 and 1,677 (49 used) | sign-off placement |
| Spares | every register within 15 um of a logic cluster and 40 um of a register cluster | 14.88 um, 38.49 um | same | 14.61 um, 38.01 um | 14.86 um, 38.76 um | `scripts/check_spares.py` |
| SLVT share of cells, spares included | <= 35% | 24.4% | same | 26.4% | 25.8% | `scripts/check_cells.py` |
| Flip-flops behind clock gates, spares apart | >= 90% | 96.3% (13,740 of 14,270) | same | 96.3% (13,740 of 14,262) | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.94% (VDD), 1.19% (VSS) | 0.85%, 1.07% | 0.96 / 0.87% (VDD), 0.91 / 0.83% (VSS) | 0.77 / 0.70% (VDD) | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 41.5 ps | same | 39.4 ps | 40.2 ps | sign-off clocks |
| Port register skew, worst corner | <= 5% of the period: 33.3 ps at 666.6 ps, 37.0 ps at 740.7 ps | 24.2 ps | 24.2 ps | 9.6 / 9.6 ps | 12.3 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 (14,258 flip-flops) | same | 16 of 16 (14,250) | 16 of 16 (14,254) | `scripts/scan_flush.py` in the four-state simulator |
| Registers off the chains | exactly the five reset synchronizers' | 12 | same | 12 | 16 (four of the crossings' synchronizers among them) | `scripts/check_floorplan.py` |
| DRC beyond stock blocks | none | none | none | none | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% (copy's RTL) | same | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 95% | 86.7%, 100% | 86.7%, 95 / 100% | 86.7%, 95 / 100% | sign-off mutants |
| Equivalence | proved | sign-off equiv and rtl pass; the own job EQUIVALENT | same | sign-off equiv and rtl pass; the own job EQUIVALENT | sign-off pass; own job undecided | sign-off equiv, rtl; `make highlight-eq` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 / 29 passed | SIGNOFF PASS under the release bars | `runs/crossings.rst`, `runs/release_7.rst` |

The own scripts ran by `make highlight-checks` and `make checks` on the same
layouts. The constraints set no slew limit on clock paths, so the clock pin
slew is judged by sign-off's clocks check alone. Figures that rest on the
SRAM's typical-only timing view and its abstract model are estimates. The
7x7 macro's port register skew is 24.2 ps against release 1.5's 12.3 ps: its
latest port register, `u_axis_out.m_axis_tdata[2]`, is clocked 24.2 ps
after the mean at SS, within the limit of 33.3 ps at 666.6 ps.

### Targets of the 5x5 derivative

The derivative's figures come from its closing run (`signoff run
signoff/skd5.toml --record`), `make skd5-checks` and `make skd5-arrivals`
on its new layout, in a working build of its own of the sources of commit
03fd985 (`runs/crossings.rst`), set against the 7x7 macro at 740.7 ps
and against its own release 1.6 layout (`runs/derivative_5x5.rst`).

| Target | Limit | `skd5_top`, 740.7 ps | `skd5_top`, release 1.6 | `skd_top`, 740.7 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (locked goal) | +24.7 ps | +22.1 ps | +94.5 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (locked goal) | +11.2 ps | +11.4 ps | +11.2 ps | sign-off slack, goals |
| Standard-cell power, full load, TT | recorded against the 7x7 macro | 34.82 mW (25.79 pJ a pixel) | 34.24 mW (25.36 pJ) | 44.61 mW (33.04 pJ) | sign-off power |
| Quarter load, own power run | <= 40% of full load | 36.5% (12.84 mW) | 36.7% | 35.8% (16.08 mW) | `scripts/power_ratios.py` |
| Idle, own power run | <= 15% of full load | 7.4% (2.60 mW) | 7.5% | 6.6% (2.94 mW) | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle (locked goal) | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times | <= 72 cycles (locked goal) | 51 | 51 | 51 | sign-off bench |
| Outline | 3:2 at 62% +- 0.5 starting utilization | 254.340 x 169.560 um, 61.94% (own check 61.96%) | 61.92% | 264.870 x 176.580 um, 62.45% | floorplan step, `scripts/check_floorplan.py` |
| Keep-out | release 1.0's box, 55.026 x 46.440 um at the south-east corner; no cells, no M1 to M5 | pass | pass | pass | `scripts/check_floorplan.py` |
| Placed cells | about a third fewer than 7x7 (statement of work), corrected | 54,659 design cells and 1,616 spares (56,275) | 54,470 and 1,616 | 71,766 and 1,677 | sign-off placement |
| Spares | every register within 15 um of a logic cluster and 40 um of a register cluster | 14.37 um, 38.76 um | pass | 14.88 um, 38.49 um | `scripts/check_spares.py` |
| SLVT share of cells, spares included | <= 35% | 23.9% | 18.1% | 24.4% | `scripts/check_cells.py` |
| Flip-flops behind clock gates, spares apart | >= 90% | 95.6% (11,394 of 11,924) | 95.6% | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.71% (VDD), 0.65% (VSS) | 0.64%, 0.73% | 0.85%, 1.07% | sign-off ir |
| Clock-pin slew at TT, port register skew | <= 60 ps, <= 37.0 ps | 39.8 ps, 8.6 ps | 39.4 ps, 8.9 ps | 41.5 ps, 24.2 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 (11,912 flip-flops, chain 15 of 134) | 16 of 16 (11,908) | 16 of 16 | `scripts/scan_flush.py` |
| Four-state reset | no unknown control output | RTL with the define and netlist pass | pass | pass | `tests/netlist/reset_state_tb.sv` |
| DRC beyond stock blocks | none | none | none | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | 86.7%, 100% | 86.7%, 100% | sign-off mutants |
| Faults | each fails the bench | 9 of 9 (three of the window, six of release 1.5) | 9 of 9 | 6 of 6 | sign-off faults |
| Equivalence | proved | sign-off equiv and rtl pass; the own job EQUIVALENT | sign-off pass, own job EQUIVALENT | sign-off pass, own job EQUIVALENT | `make skd5-eq` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed (closing run) | SIGNOFF PASS | SIGNOFF PASS, 30 passed | `runs/crossings.rst` |

## Hand-off views

`make views`, after `make signoff`, writes the views of the 7x7 macro's
layout into `build/views` and checks them, and checks that its abstract
equals the base layout's. The integration notes
describe each view and its use, and what changes for the SoC at each drop.

| View | Files |
|---|---|
| Layout | `skd_top.gds` |
| Abstract | `skd_top.lef` |
| Netlist | `skd_top.v`, and `skd_top_pg.v` with supply pins |
| Parasitics | `skd_top_slow.spef`, `skd_top_fast.spef` |
| Constraints by point, mode and corner | `skd_top_func_{ss,tt,ff}.sdc` (740.7 ps), `skd_top_1500_func_{ss,tt,ff}.sdc` (666.6 ps), `skd_top_shift_{ss,tt,ff}.sdc` (both) |
| Timing models | `skd_top_{ss,tt,ff}.lib` (func, 740.7 ps), `skd_top_1500_{ss,tt,ff}.lib` (func, 666.6 ps), `skd_top_shift_{ss,tt,ff}.lib` |
| Power | `power/workload_tt.rpt`, `quarter_tt.rpt`, `idle_tt.rpt`, `workload_ss.rpt` (740.7 ps, with the copy's bench and cases) |

`make skd5-views` writes the derivative's views into `build/skd5/views`
at 740.7 ps, named `skd5_top` (GDS top cell, LEF macro, netlist module,
SPEF design, Liberty library and cell), and checks each renamed view
against the one written under the module's name, the abstract against the
derivative's die and keep-out box, the models against flat timing and the
constraints against the derivative's sign-off report.

The check compares the abstract with release 1.0's committed abstract and
keep-out (pins, pin shapes, outline and keep-out equal, the cover complete),
holds the mean clock arrivals in their band, and times the models and the
constraints of each point against flat timing and against that point's
sign-off report. Tools and the steps that open tools take
over are given in `tools/README.rst`.

## Open items

* The layouts of this change are signed off in closing runs in working
  builds. The release run on a fresh clone with an empty build folder (`make
  signoff SIGNOFF_FLAGS=--release`, then `make views` and `make skd5-views`),
  which would declare the release, has not been made yet.
* The 7x7 macro keeps its output unit in a placement region that only its
  own settings give (`flow/highlight_config.mk`). The base and the
  derivative place it freely; the base's came out beside its pins, and no
  layout was tried with the region at the derivative.
* The base's mean `clk` arrival lies +4.6 ps from the reference at SS,
  0.4 ps inside the 5 ps band, after the ECO round's root upsizing; its
  `ring_clk` arrivals lie +4.0 to +4.3 ps off.
* The 7x7 macro's port register skew rose from 12.3 ps (release 1.5) to
  24.2 ps, within the limit of 33.3 ps at 666.6 ps.
* The derivative catches 26 of 30 drawn mutants, exactly the bar of 85%.
  Its four survivors are the draws that survive the 7x7 macro and the main
  line too, none on the window's logic; one more survivor would fail the
  check (`runs/derivative_5x5.rst`).
* The derivative's arrangement with two pairs on the west edge was judged
  without spares, since the spare table's lattice assumes one macro row; it
  lost on wire and timing with 1,616 fewer cells than the north row.
* The derivative's die is held by its floorplan settings and the own
  floorplan check; its locked limits do not yet hold it as a goal.
* The spares number 1,677 in each 7x7 layout (2.28% of the 7x7 macro's
  placed cells, 206.58 um2) and 1,616 in the derivative, above the plan's
  1,100 to 1,200 (1.5 to 1.7%, about 150 um2): the plan covered the block
  south of the macro row, where the lattice matches it (66 logic and 13
  register clusters), but the layouts place registers in the strips beside
  the macro row and in its pin channels too, which take 42 logic and 14
  register clusters more to keep every register within reach (the
  specification, section Spare cells).
* No sign-off mutant is drawn on release 1.5's highlight lines at the
  default seed; the six fault entries cover them, and each fails the copy's
  bench at both points (the missing clamp only in the `highlight` run).
* The metal-only ECO stage was qualified on release 1.4's base only (trial
  and release 1.5), and its make rules are outside the build: a later change
  in metal on the new layouts needs them back in the build and a trial
  first. The stage's enable and reset expansions, the `nearest` scan
  enable, named spares and inverter pairs ran only on development patches
  whose function was not simulated.
* Control mutant 105 (`read_pending[1]` of the line buffer stuck at 1)
  survives sign-off's mutant check at 666.6 ps, whose locked bench reaches
  the case only at 740.7 ps (run `gaps`). The line buffer's unit bench,
  run by `make unit` in CI, fails it at both seeds; sign-off still counts
  it as a survivor at 666.6 ps, where the control figure is 95% (bar 70%).
* Mutant survivor `step_pack` in `skd_axis_in` is argued to change no
  output, but the equivalence checker ended without an answer, so it stays
  an argument. The other three survivors are proved equal
  (`doc/verification.rst`).
* Sign-off's rtl check leaves part of its compare points on random cycles
  (11,716 of 14,282 registers proved at the 7x7 macro). The project's
  equivalence jobs prove the final netlists of the 7x7 macro and the
  derivative at every output and SRAM pin with no point open (`make
  highlight-eq`, `make skd5-eq`).
* SRAM timing and power rest on a typical-only view and an abstract model,
  so those figures are estimates.
* Free-running registers (the delay lines' valid bits, the pointers, the
  configuration crossing's word, the clipped-flag shift register) were not
  gated; they take about 0.7 mW at idle together.
* The views' power reports are written at 740.7 ps only; the own checks
  give power and energy at both points.
* The flow's own final report gives its static drop under its default
  activity at SS, several times sign-off's drop at the workload
  (`runs/ir_drop.rst` says where the two differ).

Closed here: a core reset no longer tears the status word under the ring's
capture, and the crossings' synchronizers are on the chains; the 7x7
macro's own equivalence job, undecided on release 1.5's ECO netlist, proves
its new netlist; release 1.5's R11 cluster and reach miss went with the ECO
layout. Closed in release 1.6: the 5x5 derivative. Closed in release 1.5:
clipped highlights held at 4,095 and every other output at 4,094 at most.
Closed in release 1.4: spare cells in the base at their grid points, every
register within reach; the own checks tell spares from the design's
registers. Closed in release 1.3: the speed grade closes 666.6 ps with
release 1.2's RTL and no added cycle.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
| `reference/` | the references of releases 1.0 and 1.1 that the layouts since release 1.2 are compared against, with `README.rst`; generated |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's constraints |
| `flow/` | floorplan, pins, macros, power grid, scan, spares, placement, clock tree, routing and ECO scripts, the 7x7 macro's and the derivative's settings, and the generated spare cluster tables; the metal-only ECO stage of releases 1.4 and 1.5, outside the build |
| `eco/` | release 1.5's patch, which the 7x7 macro's copy takes, its fault patches and the make include of the copy and its layout; release 1.4's trial and release 1.5's ECO description, outside the build |
| `derivative/` | the make include that builds, lays out, signs off and checks the 5x5 derivative |
| `tools/` | everything that names the synthesis, simulation, placement and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configurations of both points for the base and the 7x7 macro, the derivative's, their shared settings, the locked limits and the pending list; release 1.4's trial configurations, outside the build |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, verification plan and design review |
| `runs/` | the run table and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Python 3, the tools listed in `tools/README.rst`, and the machine's
sign-off command `signoff`, which is the project's sign-off.

    make bench      # the testbench in Verilator and in the four-state simulator
    make unit       # the unit benches, the control path's benches and the damaged copies of the delay line and line buffer
    make synth      # synthesis
    make place      # floorplan, power grid, scan and placement
    make route      # clock tree and routing
    make gds        # the merged GDS
    make eco        # sign-off's timing of the routed layout, the ECO round and its clock trim
    make highlight-copy  # the 7x7 macro's copy: eco/highlight.patch applied to the RTL, model, bench and cases
    make highlight-synth # synthesis of the copy
    make highlight-flow-route   # the 7x7 macro's flow through routing; highlight-flow-place, highlight-flow-eco likewise
    make highlight-checks     # the own checks of the 7x7 macro's layout with the copy's bench and cases
    make highlight-eq    # the own equivalence job on the 7x7 macro's routed netlist
    make highlight-beats      # the copy's changed expected outputs, each explained by the rule
    make spare-table     # the spare cluster table, generated from the floorplan by scripts/spare_grid.py
    make spare-summary   # spares by cell: count, area and leakage at TT and SS
    make skd5-copy       # the derivative's cases (the model at R = 2) and design description
    make skd5-synth      # synthesis of the derivative
    make skd5-route      # the derivative's flow through routing; skd5-floorplan, skd5-place, skd5-eco likewise
    make skd5-signoff    # the derivative's ECO round, sign-off and own checks
    make skd5-checks     # the derivative's own checks; skd5-checks-fail runs their damaged copies
    make skd5-eq         # the own equivalence job on the derivative's netlist
    make skd5-cells      # cells by unit against the 7x7 macro
    make skd5-west       # the arrangement with two pairs on the west edge, through the clock tree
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
its lock, design and bench checks at 666.6 ps, sign-off's lock, design and
bench checks of the 7x7 macro's copy (the patch applied by make), the unit
benches (the control path's status bench among them) and the damaged
copies of the delay line and the line buffer, then the base's synthesis,
flow at full size through routing with the route checks, early sign-off run
on the placed design, floorplan, spare table and reach checks and
equivalence check; then the 7x7 macro's synthesis, flow through routing
with the route checks, early run, floorplan and reach checks and its
equivalence job; then the same for the 5x5 derivative: its cases and model
tests, sign-off's lock, design and bench checks, synthesis, flow through
routing with the route checks, early run, floorplan, spare table and reach
checks, and its equivalence job. Each step prints its time.
