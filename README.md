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

The design is not signed off. The RTL, the testbench, the flow through
routing, GDS and an ECO stage are complete at full size, and a first whole
sign-off run has been made. Its misses and the fixes since are in
`runs/signoff_1.rst`; what is still open stands in `signoff/pending`. The
main open item is the reset crossing: the control registers take their
synchronous reset from the synchronizer's stage that is cleared
asynchronously, and a third, synchronous stage is to feed them. The
sign-off command is the only judge of the design; where a figure below
comes from one of the project's own scripts, the script is named.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 22 ps uncertainty | slack >= 0 at 740.7 ps | +19.9 ps | sign-off slack, `runs/pdn_drc.rst` (commit 5861993) |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.7 ps | same run |
| Throughput, minimum blanking | >= 1.0 pixel a cycle | 1.0 | sign-off bench, `runs/signoff_1.rst` |
| Latency beyond three line times | <= 72 cycles | 51 | same run |
| Starting utilization | 62% | 61.9% | floorplan report, `doc/spec.rst` Floorplan |
| Placed cells | about 80,000 (planned) | 72,459 | `runs/pdn_drc.rst` |
| SLVT share of cells | <= 35% | 27.0% | `scripts/check_cells.py`, `runs/routing.rst` layout |
| Flip-flops behind clock gates | >= 90% | 96.6% | same script |
| Idle power / full load | <= 15% | 7.9% | `scripts/power_ratios.py` on the routed layout of `runs/routing.rst` |
| Quarter load / full load | <= 40% | 37.2% | same script |
| Static IR drop per rail | <= 3% | 0.89% (VDD), 0.85% (VSS) | sign-off ir, `runs/pdn_drc.rst` |
| Scan chains flush | 16 chains | 16 of 16 | `scripts/scan_flush.py`, layout of commit e23b75c |
| DRC beyond stock blocks | none | none (98 of 486 windows) | sign-off drc, `runs/pdn_drc.rst` |
| Reset crossing | sign-off crossings | open | `runs/signoff_1.rst` |
| Sign-off verdict | SIGNOFF PASS | FAIL (first whole run) | `runs/signoff_1.rst` |

Figures that rest on the SRAM's typical-only timing view and its abstract
model are estimates.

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
