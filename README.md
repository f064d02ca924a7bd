# Sardinia-SKD

Sardinia-SKD is the steered-kernel luma denoiser of a camera image signal
processor. It filters one 12-bit plane at one pixel per clock over
AXI4-Stream, keeps six lines in twelve 256x128 SRAMs, and replaces each pixel
by a weighted mean of its 7x7 neighbourhood, with weights from an anisotropic
Gaussian steered by the local structure tensor. It is built as one flat hard
macro, `skd_top`, in the ASAP7 kit at 1.5 GHz (666.6 ps) in the slow corner,
signed off at 1.35 GHz (740.7 ps) as well, and is configured over a
register ring on its own 100 MHz clock. Its base carries spare cells, so
that a later change of function can be made in metal only, and release 1.5
was made so: an output of 4,095 marks exactly a clipped input pixel. A
second macro, `skd5_top`, is the same function with a 5x5 window in an
outline of its own, signed off at 1.35 GHz.

![Routed layout](runs/routed.png)

## Status

Release 1.6 adds the **5x5 derivative**, `skd5_top`: release 1.5's
function with the filter window at 5x5 (12 pairs), for an SoC part that
trades the wider kernel for area and power. Make builds it from the main
line's RTL with `eco/highlight.patch` applied and the define `SKD_KERNEL=5`
(`derivative/skd5.mk`); no RTL file is copied, the module stays `skd_top`
through sign-off, and the hand-off views name it `skd5_top`. Its expected
outputs are the model's at R = 2, generated in the build folder from the
locked inputs, and the bench is release 1.5's copy's, unchanged. Its
layout stands in its own 3:2 outline of 254.340 x 169.560 um with the
twelve SRAMs along the north edge and the release 1.0 keep-out box at the
south-east corner, and is closed and signed off at 740.7 ps with
`signoff/skd5.toml` against its own locked limits. Its closing run
(`signoff run signoff/skd5.toml --record`, working build of the sources of
commit 33dd7d9) ended in SIGNOFF PASS with 29 checks passed, and its own
checks passed (`runs/derivative_5x5.rst`). **Release 1.6** is commit
a268f21. On a fresh clone of that commit with an empty build folder, `make
signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS for the 7x7 base and
ECO at both points and for the derivative, with nothing open, and the own
checks of the three layouts passed; `make views` and `make skd5-views` then
passed (`runs/release_8.rst`). The 7x7 macro stays as released in release
1.5: its synthesized netlist (`a24f00cb`), base DEF and netlist
(`4215cc38`, `68b11aad`) and ECO DEF and netlist (`c9a7cc86`, `eb9320da`)
came out of the release run with release 1.5's checksums, and the
derivative's layout with its closing run's.

The 7x7 macro is **release 1.5**: release 1.4's layout with one change
of function made in metal only. A pixel whose input is 4,095, the sensor's
clipped level, leaves the block as 4,095 at every `STRENGTH`, and every
other pixel leaves at 4,094 at most; every other result, the latency,
throughput, framing, ring and resets are release 1.4's. The change is
`eco/highlight.patch`, which `make` applies to a copy of the RTL, model,
bench and cases, and `eco/highlight.eco`, which the metal-only ECO stage
maps onto 49 of the base's 1,677 spare cells (`make highlight-eco`): no
cell is added, removed, moved or resized, and only the signal wiring of
M2 to M7 and the vias V1 to V6 change. The main line's RTL, bench, cases,
constraints and scripts stay release 1.4's, so `make` still builds release
1.4's base layout exactly.

Each layout is signed off at two points: at 1.35 GHz (740.7 ps) against
the limits that release 1.2 was signed off against, with release 1.2's
goals (standard-cell power at full load at most 46.6 mW, setup and hold at
least 6 ps), and at 1.5 GHz (666.6 ps) against the speed grade's locked
limits, with its own goals (standard-cell energy a pixel at most 34.5 pJ,
setup and hold at least 6 ps). The base is judged by `signoff/skd.toml`
and `signoff/skd_1500.toml`, which keep ports, pins, pin order and outline
against release 1.0's reference in `reference/`. Release 1.5 is judged by
`signoff/skd_highlight.toml` and `signoff/skd_highlight_1500.toml`, with
the same limits and goals, the copy's RTL, bench and cases for every
bench-driven check, the copy's synthesized netlist for equivalence, six
faults of the change that the bench must catch, and a frozen table against
the base layout that keeps every base layer, ports, pins, pin order,
outline and the power layers M8 and M9 with their vias, with no cell
added, removed, moved or resized. The main line's bench and cases are
locked as release 1.1 left them; the copy's bench replaces the second
`gaps` run with a `highlight` run that keeps its checks.

`make signoff` builds the base from the sources, signs it off at both
points, runs the project's own checks, builds the copy, its synthesis and
the ECO on the base, signs release 1.5 off at both points and runs its own
checks with the copy's bench and cases, then builds the derivative from the
copy, lays it out, signs it off and runs its own checks. Release 1.4's trial ECO stays
buildable by `make trial-signoff`, which `make signoff` leaves out. The
closing runs of release 1.5 (`signoff run ... --record` for each of its
configurations, in the working build of the sources of commit ab49d5e) ended in
SIGNOFF PASS at both points with 30 checks passed each and wrote the
figures of `runs/signoff.csv` (`runs/highlight_eco.rst`). **Release 1.5**
is commit c71fce9. On a fresh clone of that commit with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS for
the base at both points (30 checks passed each) and for the ECO at both
points (31 checks passed each, the record and fault checks among them),
with nothing open, and the own checks of the base and of the ECO layout
passed; `make views` then passed its check on the ECO layout
(`runs/release_7.rst`). The release run rebuilt release 1.4's base and the
closing runs' ECO layout exactly (same DEF and netlist checksums).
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
| 1.4 | 7f4f828 | release 1.3's function in a new layout with spare cells in its base, and a metal-only ECO stage qualified by a trial | as release 1.3, and the trial by `signoff/skd_trial.toml` and `signoff/skd_trial_1500.toml` | `make signoff SIGNOFF_FLAGS=--release` (base and trial, both points), then `make views` | `runs/release_6.rst`, `runs/spares.rst`, `runs/metal_eco.rst` |
| 1.5 | c71fce9 | clipped highlights held at 4,095 and every other output at 4,094 at most, as a metal-only ECO of 49 spares on release 1.4's base | as release 1.4 for the base, and the ECO by `signoff/skd_highlight.toml` and `signoff/skd_highlight_1500.toml` | `make signoff SIGNOFF_FLAGS=--release` (base and ECO, both points), then `make views` | `runs/release_7.rst`, `runs/highlight_eco.rst` |
| 1.6 | a268f21 | the 5x5 derivative `skd5_top` (release 1.5's function, 12 pairs) in its own outline; the 7x7 macro as release 1.5 | as release 1.5 for the 7x7 macro, and the derivative at 740.7 ps by `signoff/skd5.toml` and `signoff/skd5.limits.toml` | `make signoff SIGNOFF_FLAGS=--release` (7x7 base and ECO at both points, then the derivative), then `make views` and `make skd5-views` | `runs/release_8.rst`, `runs/derivative_5x5.rst` |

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

The release 1.5 figures come from its release run on commit c71fce9
(`runs/release_7.rst`: sign-off of `signoff/skd_highlight_1500.toml` at
666.6 ps and `signoff/skd_highlight.toml` at 740.7 ps, and `make
highlight-checks` on the ECO layout), which equal those of its closing
runs (`runs/highlight_eco.rst`). The release 1.4 figures come from its
release run on commit 7f4f828 (`runs/release_6.rst`). Figures that do not
depend on the period are given once. Cell counts give the design's cells
and the spares apart.

| Target | Limit | Release 1.5, 666.6 ps | Release 1.5, 740.7 ps | Release 1.4, 666.6 / 740.7 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (goal, both points) | +24.8 ps | +98.9 ps | +24.8 / +98.9 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (goal, both points) | +11.4 ps | +11.4 ps | +11.4 ps | sign-off slack, goals |
| Standard-cell energy a pixel, full load, TT | <= 34.5 pJ (goal at 666.6 ps) | 32.42 pJ (48.64 mW) | 32.82 pJ | 32.40 / 32.79 pJ | sign-off power, goals |
| Standard-cell power, full load, TT | <= 46.6 mW at 740.7 ps (goal) | 48.64 mW | 44.31 mW | 48.60 / 44.27 mW | sign-off power, goals |
| Quarter load, own power run | <= 12.9 pJ a cycle and <= 40% of full load | 11.79 pJ (17.68 mW), 36.2% | 11.86 pJ (16.02 mW), 36.0% | 11.77 / 11.85 pJ, 36.2 / 36.0% | `scripts/power_ratios.py` |
| Idle, own power run | <= 2.9 pJ a cycle and <= 15% of full load | 2.21 pJ (3.31 mW), 6.8% | 2.23 pJ (3.00 mW), 6.8% | 2.20 / 2.21 pJ, 6.7% | same script |
| Quarter load against run 0 of release 1.2 | <= 90% of 14.39 pJ | 81.9% | 82.4% | 81.8 / 82.3% | same script |
| Mean clock arrival, clk, SS / TT / FF | within 5 ps of 243.9 / 187.2 / 157.1 ps | +2.9 / +1.3 / +0.6 ps | same | +2.8 / +1.2 / +0.6 ps | `scripts/check_arrivals.py` |
| Mean clock arrival, ring_clk | within 5 ps of 138.6 / 104.2 / 86.0 ps | +2.6 / +3.3 / +3.7 ps | same | +2.6 / +3.3 / +3.7 ps | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times, status window | <= 72 cycles; status 43 cycles before the last output | 51, bench passed | 51, bench passed | 51 | sign-off bench |
| Clipped pixels (release 1.5's rule) | 4,095 out exactly where 4,095 in | run `highlight` passed, 435 changed expected outputs of the other cases explained by the rule | same | not the rule of release 1.4 | sign-off bench (copy's bench), `make highlight-beats` |
| Faults of the change | each fails the bench | 6 of 6 | 6 of 6 | none | sign-off faults |
| Metal-only change | frozen base layers, ports, pins, outline, M8, M9 and their vias; no cell added, removed, moved or resized | frozen 9 of 9, 0 / 0 / 0 / 0, 117 nets rerouted | same | none | sign-off frozen, goals |
| Pass-through at STRENGTH = 0 | output equals input | run `bypass` passed | same | passed | sign-off bench |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2 | same | 46,771 um2 | sign-off goals |
| Ports, pins, pin order, outline | release 1.0's | kept (frozen against the base, which keeps release 1.0's) | same | 4 of 4 kept | sign-off frozen |
| Abstract | M1 to M7 covered, less M1 to M5 over the keep-out; pins and outline of 1.0 | pass, equal to release 1.4's (`make check-highlight-lef`), newly covered as release 1.2's | same | pass: cover complete, 85 pins and outline equal | `make views` |
| Timing models against flat timing | within 5 ps | 0.77 ps | 0.77 ps | 0.77 ps | `scripts/check_views.py` |
| Starting utilization | 62% +- 0.5 in the held outline | 62.46% | same | 62.46% | `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 71,037 design cells, 49 spares used, 1,628 left (72,714) | same | 71,037 and 1,677 spares | sign-off placement, stage report |
| Spares | every register within 15 um of a logic cluster and 40 um of a register cluster | 14.86 um, 38.76 um (cluster places unchanged) | same | 14.86 um, 38.76 um | `scripts/check_spares.py` |
| SLVT share of cells, spares included | <= 35% | 25.8% | same | 25.8% | `scripts/check_cells.py` |
| Flip-flops behind clock gates, spares apart | >= 90% | 96.3% (13,740 of 14,270, the 8 flags ungated) | same | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.77% (VDD), 0.75% (VSS) | 0.70%, 0.68% | 0.77 / 0.70% (VDD) | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 40.2 ps | same | 40.2 ps | sign-off clocks |
| Port register skew, worst corner | <= 5% of the period: 33.3 ps at 666.6 ps, 37.0 ps at 740.7 ps | 12.3 ps | 12.3 ps | 12.2 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 (chain 13 at 949) | same | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| DRC beyond stock blocks | none | none | same | none (98 of 486 windows) | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% (copy's RTL) | same | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 95% | 86.7%, 100% | 86.7%, 95 / 100% | sign-off mutants |
| Equivalence | proved | sign-off equiv and rtl pass; the own job undecided (`signoff/pending`) | same | proved | sign-off equiv, rtl; `make highlight-eq` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 passed, release bars (base: 30) | SIGNOFF PASS, 31 passed, release bars (base: 30) | SIGNOFF PASS, 30 passed, release bars | `runs/release_7.rst`, `runs/release_6.rst` |

Release 1.1's quarter-load and idle figures are the own power run on its
layout (`reference/power_groups_1.1.csv`); the plan's 19.4 and 4.2 mW came
from the views' reports. The own scripts ran by `make checks` on the same
layout. The constraints set no slew limit on clock paths, so the clock pin
slew is judged by sign-off's clocks check alone. Figures that rest on the
SRAM's typical-only timing view and its abstract model are estimates.

### Targets of the 5x5 derivative

The derivative's figures come from its closing run (`signoff run
signoff/skd5.toml --record`) and `make skd5-checks` on its layout after the
ECO round, in the working build of the sources of commit 33dd7d9
(`runs/derivative_5x5.rst`), set against release 1.5's 7x7 macro at
740.7 ps. The release run of release 1.6 on commit a268f21 rebuilt the same
layout (same DEF and netlist) and gave the same figures
(`runs/release_8.rst`).

| Target | Limit | `skd5_top`, 740.7 ps | `skd_top` (release 1.5), 740.7 ps | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 6 ps (locked goal) | +22.1 ps | +98.9 ps | sign-off slack, goals |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 6 ps (locked goal) | +11.4 ps | +11.4 ps | sign-off slack, goals |
| Standard-cell power, full load, TT | recorded against the 7x7 macro | 34.24 mW (25.36 pJ a pixel) | 44.31 mW (32.82 pJ) | sign-off power |
| Quarter load, own power run | <= 40% of full load | 36.7% (12.68 mW) | 36.0% (16.02 mW) | `scripts/power_ratios.py` |
| Idle, own power run | <= 15% of full load | 7.5% (2.61 mW) | 6.8% (3.00 mW) | same script |
| Throughput, minimum blanking | >= 1.0 pixel a cycle (locked goal) | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times | <= 72 cycles (locked goal) | 51 | 51 | sign-off bench |
| Outline | 3:2 at 62% +- 0.5 starting utilization | 254.340 x 169.560 um, 61.92% (own check 61.94%) | 264.870 x 176.580 um, 62.44% | floorplan step, `scripts/check_floorplan.py` |
| Keep-out | release 1.0's box, 55.026 x 46.440 um at the south-east corner; no cells, no M1 to M5 | pass | pass | `scripts/check_floorplan.py` |
| Placed cells | about a third fewer than 7x7 (statement of work), corrected | 54,470 design cells and 1,616 spares (56,086) | 71,037 and 1,677 | sign-off placement, `make skd5-cells` |
| Cells at synthesis, same period | | 49,672 (20.6% fewer) | 62,599 | `scripts/cells_by_unit.py` |
| Spares | every register within 15 um of a logic cluster and 40 um of a register cluster | pass | 14.86 um, 38.76 um | `scripts/check_spares.py` |
| SLVT share of cells, spares included | <= 35% | 18.1% | 25.8% | `scripts/check_cells.py` |
| Flip-flops behind clock gates, spares apart | >= 90% | 95.6% (11,394 of 11,924) | 96.3% | same script |
| Static IR drop per rail | <= 3% | 0.64% (VDD), 0.73% (VSS) | 0.70%, 0.68% | sign-off ir |
| Clock-pin slew at TT, port register skew | <= 60 ps, <= 37.0 ps | 39.4 ps, 8.9 ps | 40.2 ps, 12.3 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 (785 to 786, chain 15 of 132) | 16 of 16 | `scripts/scan_flush.py` |
| Four-state reset | no unknown control output | RTL with the define and netlist pass | pass | `tests/netlist/reset_state_tb.sv` |
| DRC beyond stock blocks | none | none (89 of 442 windows) | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | 86.7%, 100% | sign-off mutants |
| Faults | each fails the bench | 9 of 9 (three of the window, six of release 1.5) | 6 of 6 | sign-off faults |
| Equivalence | proved | sign-off equiv and rtl pass; the own job proved (EQUIVALENT) | sign-off pass; own job undecided | `make skd5-eq` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed (closing run); 30 passed under the release bars, record included | SIGNOFF PASS | `runs/derivative_5x5.rst`, `runs/release_8.rst` |

## Hand-off views

`make views`, after `make signoff`, writes the views of release 1.5's ECO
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

* The derivative catches 26 of 30 drawn mutants, exactly the bar of 85%.
  Its four survivors are the draws that survive the 7x7 copy and the main
  line too, none on the window's logic; one more survivor would fail the
  check (`runs/derivative_5x5.rst`).
* The derivative's arrangement with two pairs on the west edge was judged
  without spares, since the spare table's lattice assumes one macro row; it
  lost on wire and timing with 1,616 fewer cells than the north row.
* The derivative's die is held by its floorplan settings and the own
  floorplan check; its locked limits do not yet hold it as a goal.
* The derivative's spares number 1,616, 2.9% of its placed cells, by
  release 1.4's rules on its own floorplan.

* The spares number 1,677, 2.31% of the placed cells and 206.58 um2,
  above the plan's 1,100 to 1,200 (1.5 to 1.7%, about 150 um2): the plan
  covered the block south of the macro row, where the lattice matches it
  (66 logic and 13 register clusters), but the layout places registers in
  the strips beside the macro row and in its pin channels too, which take
  42 logic and 14 register clusters more to keep every register within
  reach (the specification, section Spare cells).
* The project's own equivalence job did not decide release 1.5's ECO
  netlist against the copy's RTL (`make highlight-eq`, listed in
  `signoff/pending`): INCONCLUSIVE with the base's synthesis hints, with
  the copy's, and with the resets named (search budget spent after
  2,336 s), 438 registers, clock gates among them, finding no partner.
  Sign-off's equiv and rtl checks proved the ECO netlist at both points.
* Release 1.5 takes all eight flip-flops of register cluster R11. Counting
  free spare flip-flops alone, seven registers of `u_normalize` beside it
  now lie beyond the 40 um reach that the spares were placed for, up to
  40.51 um from the nearest (`runs/highlight_eco.rst`).
* No sign-off mutant was drawn on release 1.5's new lines at the default
  seed; the six fault entries cover them, and each fails the copy's bench
  at both points (the missing clamp only in the `highlight` run).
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

Closed in release 1.5: clipped highlights held at 4,095 and every other
output at 4,094 at most, as a metal-only change on release 1.4's base with
its own sign-off at both points; the stage times every register below a
clock net that gains a sink. Closed in release 1.4: spare cells in the base at their grid points, every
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
| `eco/` | the trial patch of the metal-only ECO stage, and release 1.5's patch, ECO description, fault patches and make include |
| `derivative/` | the make include that builds, lays out, signs off and checks the 5x5 derivative |
| `tools/` | everything that names the synthesis, simulation, placement and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configurations of both points for the base, the trial and release 1.5, the derivative's, their shared settings, the locked limits and the pending list |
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
    make trial-signoff   # release 1.4's trial: the ECO, sign-off at both points and its own checks
    make highlight-copy  # release 1.5's copy: eco/highlight.patch applied to the RTL, model, bench and cases
    make highlight-synth # synthesis of the copy
    make highlight-eco   # release 1.5's change (eco/highlight.eco) on the base after its ECO round
    make highlight-checks     # the own checks of the ECO layout with the copy's bench and cases
    make highlight-beats      # the copy's changed expected outputs, each explained by the rule
    make highlight-description   # eco/highlight.eco, generated from the base netlist by scripts/highlight_eco.py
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
its lock, design and bench checks at 666.6 ps, the unit benches and the
damaged copies of the delay line and the line buffer, sign-off's lock,
design and bench checks of release 1.5's copy (the patch applied by make),
synthesis, the flow
at full size through routing, the early sign-off run on the placed design,
the floorplan check, the spare table and reach checks, and the equivalence
check; then the same for the 5x5 derivative: its cases and model tests,
sign-off's lock, design and bench checks, synthesis, flow through routing
with the route checks, early run, floorplan, spare table and reach checks,
and its equivalence job. Each step prints its time.
