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

The design is signed off: the whole run of `signoff run signoff/skd.toml` on
a clean checkout of commit cc6feac ended in SIGNOFF PASS, with 28 checks
passed and six that had nothing to judge (`runs/signoff_2.rst`). `make
signoff` in a fresh clone of commit 165a995 rebuilt the same layout, ended in
SIGNOFF PASS with the record check passed too, and passed the project's own
checks. The layout of that commit is the one pictured above. `signoff/pending` is empty. The
sign-off command is the only judge of the design; where a figure below comes
from one of the project's own scripts, the script is named.

**RTL freeze** is declared at commit efed99c. Since then an RTL change needs
a reason from a report, a review or a failing test, named in its commit
message. Commit efed99c changed only an assertion after cc6feac, so its
synthesized netlist and layout are those of the signed-off run.

## Targets

Figures come from the layout of commit cc6feac, which `make gds` rebuilds
unchanged at efed99c.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 0 at 740.7 ps | +22.7 ps | sign-off slack, `runs/signoff_2.rst` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +3.2 ps | same run |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | sign-off bench and goals, same run |
| Latency beyond three line times | <= 72 cycles | 51 | same run |
| Starting utilization | 62% | 62.08% | `scripts/check_floorplan.py` on the final layout |
| Placed cells | about 80,000 (planned) | 71,654 | sign-off placement, same run |
| SLVT share of cells | <= 35% | 15.6% | `scripts/check_cells.py` on the final netlist |
| Flip-flops behind clock gates | >= 90% | 96.5% | same script |
| Idle power / full load | <= 15% | 8.1% | `scripts/power_ratios.py` on the routed layout, typical corner |
| Quarter load / full load | <= 40% | 37.3% | same script |
| Power, workload at TT | (none) | 72.1 mW, 19.8 mW of it in the SRAMs | sign-off power, same run |
| Static IR drop per rail | <= 3% | 0.81% (VDD), 1.01% (VSS) | sign-off ir, same run |
| Clock-pin slew at TT | <= 60 ps | 28.0 ps | sign-off clocks, same run |
| Port register skew at SS | <= 37.0 ps | 18.9 ps | sign-off clocks, same run |
| Scan chains flush | 16 chains | 16 of 16 | `scripts/scan_flush.py` on the final netlist |
| Reset crossing | sign-off crossings | pass | sign-off crossings, same run |
| DRC beyond stock blocks | none | none (98 of 486 windows) | sign-off drc, same run |
| Line and branch coverage | >= 90% | 100%, 100% (four clamps excluded) | sign-off coverage, same run |
| Mutants caught | >= 85%, control >= 70% | 86.7%, 100% | sign-off mutants, same run |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `runs/signoff_2.rst`, commit cc6feac |

The own scripts ran by `make checks` on the layout of commit efed99c. The
constraints set no slew limit on clock paths, so the clock pin slew is judged
by sign-off's clocks check alone. Figures that rest on the SRAM's
typical-only timing view and its abstract model are estimates.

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
    make signoff    # everything from a clean checkout, then sign-off and the own checks

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis, the flow
at full size through routing, the early sign-off run on the placed design, the
floorplan check and the equivalence check.
