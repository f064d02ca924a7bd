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

**Release 1.0** is commit 58378c8. On a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF
PASS with 29 checks passed, the record check among them, and nothing open
under the release bars, and the project's own checks passed. `make views`
then built every hand-off view and passed its check (`runs/release_2.rst`).
A first release run on commit 5124ea3 passed sign-off, but its timing
models missed the views' check (`runs/release_1.rst`). The layout was
mended for that in commit edcd43d (`runs/views_models.rst`).

The closing run, `make signoff SIGNOFF_FLAGS=--record` on commit edcd43d,
ended in SIGNOFF PASS with 28 checks passed and six that had nothing to
judge (`runs/signoff_4.rst`). Its figures stand in `runs/signoff.csv`. The
commits after 58378c8 change documents and pictures only. The layout
pictured above is that of the release. The sign-off command is the only
judge of the design; where a figure below comes from one of the project's
own scripts, the script is named.

**RTL freeze** is declared at commit efed99c. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. No RTL has changed since.

**Outline.** The die is frozen at 264.87 x 176.58 um (654 rows), which the
frozen netlist fills to 62.06% at the start of placement, and the locked
limits hold it as a goal. The specification gives its derivation.

**Planned size.** The statement of work estimated about 80,000 placed
cells. At `KERNEL = 7`, the highest accepted window, the block has 70,602,
and the planned size is corrected to the measured figure, with no padding
and no cut of function.

## Targets

Figures come from the release run on commit 58378c8 (`runs/release_2.rst`), which
equal those of the closing run (`runs/signoff_4.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 0 at 740.7 ps | +20.6 ps | sign-off slack, `runs/release_2.rst` |
| Hold at FF, 8 ps uncertainty, func and shift | slack >= 0 | +11.2 ps | same run |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | sign-off bench and goals, same run |
| Latency beyond three line times | <= 72 cycles | 51 | same run |
| Outline | 3:2, die 46,700 to 46,800 um2 | 264.87 x 176.58 um, 46,771 um2 | sign-off goals, same run |
| Starting utilization | 62% | 62.08% | `scripts/check_floorplan.py` on the final layout |
| Placed cells | about 80,000 (planned), corrected to the measured figure | 70,602 | sign-off placement, same run |
| SLVT share of cells | <= 35% | 17.5% | `scripts/check_cells.py` on the final netlist |
| Flip-flops behind clock gates | >= 90% | 96.5% | same script |
| Idle power / full load | <= 15% | 7.9% | `scripts/power_ratios.py` on the routed layout, typical corner |
| Quarter load / full load | <= 40% | 37.3% | same script |
| Power, workload at TT | (none) | 71.6 mW, 19.8 mW of it in the SRAMs | sign-off power, same run |
| Static IR drop per rail | <= 3% | 0.77% (VDD), 0.76% (VSS) | sign-off ir, same run |
| Clock-pin slew at TT | <= 60 ps | 26.3 ps | sign-off clocks, same run |
| Port register skew at SS | <= 37.0 ps | 11.5 ps | sign-off clocks, same run |
| Scan chains flush | 16 chains | 16 of 16 | `scripts/scan_flush.py` in the four-state simulator |
| Reset crossing | sign-off crossings | pass | sign-off crossings, same run |
| DRC beyond stock blocks | none | none (98 of 486 windows) | sign-off drc, same run |
| Line and branch coverage | >= 90% | 100%, 100% (four clamps excluded) | sign-off coverage, same run |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | sign-off mutants, same run |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `runs/release_2.rst`, commit 58378c8 |

The own scripts ran by `make checks` on the same layout. The constraints set
no slew limit on clock paths, so the clock pin slew is judged by sign-off's
clocks check alone. Figures that rest on the SRAM's typical-only timing view
and its abstract model are estimates.

## Hand-off views

`make views`, after `make signoff`, writes the views of the layout that
sign-off judged into `build/views` and checks them. The integration notes
describe each view and its use.

| View | Files |
|---|---|
| Layout | `skd_top.gds` |
| Abstract | `skd_top.lef` |
| Netlist | `skd_top.v`, and `skd_top_pg.v` with supply pins |
| Parasitics | `skd_top_slow.spef`, `skd_top_fast.spef` |
| Constraints by mode and corner | `skd_top_func_ss.sdc` to `skd_top_shift_ff.sdc` |
| Timing models | `skd_top_{ss,tt,ff}.lib` (func), `skd_top_shift_{ss,tt,ff}.lib` |
| Power | `power/workload_tt.rpt`, `quarter_tt.rpt`, `idle_tt.rpt`, `workload_ss.rpt` |

In the release run every part of the views' check passed. Each mode's
constraints gave sign-off's slack within 0.58 ps in a fresh timing session
at every corner, and the timing models agreed with flat timing of the
netlist in a register wrapper within 4.8 ps, against the 5 ps allowed. Tools
and the steps that open tools take over are given in `tools/README.rst`.

## Open items

* The largest difference between a timing model and flat timing, at
  `ring_update` hold at SS, lies 0.2 ps inside the 5 ps limit, with the
  model on the safe side. Its cause was not examined.
* Mutant survivor `step_pack` in `skd_axis_in` is argued to change no
  output, but the equivalence checker ended without an answer, so it stays
  an argument. The other three survivors are proved equal
  (`doc/verification.rst`).
* Sign-off's rtl check leaves 2,415 of 44,400 compare points on random
  cycles (`runs/signoff_4.rst`). The project's equivalence job proves the
  final netlist of this layout at every output and SRAM pin with no point
  open (26 s, `runs/signoff_4.rst`).
* SRAM timing and power rest on a typical-only view and an abstract model,
  so those figures are estimates. DRC is judged on the windows that
  sign-off draws, 98 of 486.

Closed in this release: the outline is frozen and locked as a goal, hold at
FF is +11.2 ps in both modes against the 6 ps that the SoC's flat timing
needs, the scan flush runs in the four-state simulator, three mutant
survivors are proved equal, every port's buffer stands beside its pin, and
the hand-off views are built, checked and covered by the integration notes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skd_pkg.sv` holds `KERNEL` and the latencies |
| `tb/` | the self-checking testbench and the SRAM's simulation model |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/` | the case generator and its cases, and unit benches |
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
    make signoff    # everything from a clean checkout, then sign-off and the own checks
    make views      # the hand-off views of the signed-off layout, and their check

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis, the flow
at full size through routing, the early sign-off run on the placed design, the
floorplan check and the equivalence check.
