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

Release 1.1 passes a frame with `STRENGTH` = 0 through unchanged, where
release 1.0 gave the 7x7 box mean; every other strength gives release 1.0's
output bit for bit. It is made as a functional ECO on the routed layout of
release 1.0, whose abstract, pins and outline the SoC holds: fifteen cells
in freed fill sites, no cell of release 1.0 moved, resized or removed, and
an abstract that covers nothing that release 1.0's leaves free
(`runs/eco_bypass.rst`). The release 1.0 sources stay as they are. The
RTL, model, case and bench changes are the patch `eco/bypass.patch`, which
make applies to a copy in the build.

`make signoff` builds release 1.0's layout and signs it off with
`signoff/skd.toml`, then makes the ECO and signs it off with
`signoff/skd_eco.toml`, which includes the same locked limits and freezes
ports, pins, pin order, outline, placement and clock tree against the
release layout, and then runs the project's own checks on both layouts.
**Release 1.1** is commit 5bc4959. On a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF
PASS for both configurations, 29 checks passed for release 1.0 and 30 for
the ECO, the record check among them and nothing open, and the own checks
passed on both layouts, in 61 minutes. `make views` then passed its check
(`runs/release_3.rst`). The closing run of the ECO, `make signoff-bypass
BYPASS_SIGNOFF_FLAGS=--record` in the working build of commit d3192b8,
wrote the skd_eco figures of `runs/signoff.csv` beside release 1.0's, and
the release run reproduced every one of them.

**Release 1.0** is commit 58378c8. On a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF
PASS with 29 checks passed, the record check among them, and nothing open
under the release bars (`runs/release_2.rst`). The layout pictured above is
that of release 1.0. The sign-off command is the only judge of the design;
where a figure below comes from one of the project's own scripts, the
script is named.

**RTL freeze** is declared at commit efed99c. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. The release 1.0 RTL has not changed since. The release 1.1 change
stands in `eco/bypass.patch`, for the requirement of the SoC's preview path
given in the integration notes.

**Outline.** The die is frozen at 264.87 x 176.58 um (654 rows), which the
frozen netlist fills to 62.06% at the start of placement, and the locked
limits hold it as a goal. The specification gives its derivation.

**Planned size.** The statement of work estimated about 80,000 placed
cells. At `KERNEL = 7`, the highest accepted window, the block has 70,617
in release 1.1, and the planned size is corrected to the measured figure,
with no padding and no cut of function.

## Targets

Figures come from the release run of 1.1 on commit 5bc4959
(`runs/release_3.rst`), which equal those of the closing run on the ECO
layout of commit d3192b8 (`runs/eco_bypass.rst`), with release 1.0's from
its release run on commit 58378c8 (`runs/release_2.rst`).

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 0 at 740.7 ps | +20.6 ps | +20.6 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 0 (ECO goal >= 6 ps) | +11.2 ps | +11.2 ps | sign-off slack |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | 1.0 | sign-off bench and goals |
| Latency beyond three line times | <= 72 cycles | 51 | 51 | sign-off bench and goals |
| Pass-through at STRENGTH = 0 | output equals input | 1,408 of 1,408 pixels, run `bypass` | box mean (as specified for 1.0) | sign-off bench |
| Outline | 3:2, die 46,700 to 46,800 um2 | 46,771 um2, unchanged | 264.87 x 176.58 um, 46,771 um2 | sign-off goals, frozen |
| Pins, pin order, placement, clock tree | unchanged from release 1.0 | 0 changes, 15 cells added | n/a | sign-off frozen |
| Abstract against release 1.0 | no new obstruction area | 0 um2 on every layer | n/a | `scripts/check_views.py`, `make views` |
| Starting utilization | 62% | 62.08% | 62.08% | `scripts/check_floorplan.py` |
| Placed cells | about 80,000 (planned), corrected | 70,617 | 70,602 | sign-off placement |
| SLVT share of cells | <= 35% | 17.5% | 17.5% | `scripts/check_cells.py` |
| Flip-flops behind clock gates | >= 90% | 96.5% | 96.5% | same script |
| Idle power / full load | <= 15% | 7.9% | 7.9% | `scripts/power_ratios.py`, typical corner |
| Quarter load / full load | <= 40% | 37.3% | 37.3% | same script |
| Power, workload at TT | (none) | 71.63 mW, 19.8 mW in the SRAMs | 71.63 mW | sign-off power |
| Static IR drop per rail | <= 3% | 0.77% | 0.77% (VDD), 0.76% (VSS) | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 26.3 ps | 26.3 ps | sign-off clocks |
| Port register skew at SS | <= 37.0 ps | 11.5 ps | 11.5 ps | sign-off clocks |
| Scan chains flush | 16 chains | 16 of 16 | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| DRC beyond stock blocks | none | none (98 of 486 windows) | none | sign-off drc |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | 86.7%, 100% | sign-off mutants |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (`skd_eco`), release bars | SIGNOFF PASS (`skd`), release bars | `runs/release_3.rst`, `runs/release_2.rst` |

The own scripts ran by `make checks` and `make checks-bypass` on the same
layouts. The constraints set no slew limit on clock paths, so the clock pin
slew is judged by sign-off's clocks check alone. Figures that rest on the
SRAM's typical-only timing view and its abstract model are estimates.

## Hand-off views

`make views`, after `make signoff`, writes the views of the release 1.1
layout into `build/views` and checks them. The integration notes describe
each view and its use, and what changed for the SoC in release 1.1.

| View | Files |
|---|---|
| Layout | `skd_top.gds` |
| Abstract | `skd_top.lef` |
| Netlist | `skd_top.v`, and `skd_top_pg.v` with supply pins |
| Parasitics | `skd_top_slow.spef`, `skd_top_fast.spef` |
| Constraints by mode and corner | `skd_top_func_ss.sdc` to `skd_top_shift_ff.sdc` |
| Timing models | `skd_top_{ss,tt,ff}.lib` (func), `skd_top_shift_{ss,tt,ff}.lib` |
| Power | `power/workload_tt.rpt`, `quarter_tt.rpt`, `idle_tt.rpt`, `workload_ss.rpt` |

In the release run of 1.1 every part of the check passed
(`runs/release_3.rst`). The
abstract has release 1.0's outline, pins and keep-out and no obstruction
over area that release 1.0's leaves free. Each mode's constraints gave
sign-off's slack within 0.01 ps at every corner, and the timing models
agreed with flat timing in a register wrapper within 2.6 ps, against the
5 ps allowed. Tools and the steps that open tools take over are given in
`tools/README.rst`.

## Open items

* The ECO removed 16 fill and decap cells and refilled what they left with
  one-site fillers, so their decap is not replaced.
* Mutant survivor `step_pack` in `skd_axis_in` is argued to change no
  output, but the equivalence checker ended without an answer, so it stays
  an argument. The other three survivors are proved equal
  (`doc/verification.rst`).
* Sign-off's rtl check leaves part of its compare points on random cycles.
  The project's equivalence job proves the final netlist of each layout at
  every output and SRAM pin with no point open (`make eq`, `make eco-eq`).
* SRAM timing and power rest on a typical-only view and an abstract model,
  so those figures are estimates. DRC is judged on the windows that
  sign-off draws, 98 of 486.

Closed in release 1.1: the cause of the 4.8 ps model difference at
`ring_update` was found and the models are written without it
(`runs/views_models.rst`), the rise of the clock skew from 22.2 to 31.4 ps
between the third and fourth whole runs is traced to the tree that the
builder made on the new placement (`runs/clock_tree.rst`), and the views'
constraints take sign-off's reference registers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
| `eco/` | the release 1.1 patch on the sources, and the make rules that apply it to a copy |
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
    make synth      # synthesis
    make place      # floorplan, power grid, scan and placement
    make route      # clock tree and routing
    make gds        # the merged GDS
    make eco        # sign-off's timing of the routed layout, and the ECO round
    make eco-bench  # the release 1.1 copy's bench in both simulators
    make bypass     # the release 1.1 ECO on the release 1.0 layout
    make signoff    # everything from a clean checkout, then both sign-offs and the own checks
    make views      # the hand-off views of the release 1.1 layout, and their check

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
release 1.1 copy's model tests, bench and sign-off's checks of its bench,
coverage and mutants, the equivalence of the copy's synthesis, synthesis,
the flow at full size through routing, the early sign-off run on the placed
design, the floorplan check and the equivalence check.
