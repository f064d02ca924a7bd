Via stacks of the power grid
============================

A whole sign-off run on the routed layout failed its drc check on two rules
that stock blocks do not break::

  fail rule/M6.W.2: 351 of 'Max. vertical width of M6 : 640nm' at (158.95, 36.56), (164.35, 36.56), (159.14, 39.16) ... 348 more
  fail rule/V7.M7.EN.1: 83 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (164.54, 38.38), (159.14, 38.38) ...

Cause
-----

The grid joins each M5 strap to every M8 strap that it crosses through a
stack of V5, V6 and V7 cuts at a pitch of 0.078 um. Across the 1.6 um M8
strap each stack held 20 rows of V5 and V6 and 21 rows of V7, in one column.
Its M6 pad was therefore 0.054 um wide and 1.536 um tall. M6 runs
horizontally, and the deck allows no M6 shape taller than 0.64 um. The
markers stand at the M5 strap pitch of 5.4 um and span the M8 straps, which
places them on these pads.

The technology's generated via from M7 to M8 gives M7 no enclosure, and the
V7 array reached 28 nm beyond the V6 array at each end. The M7 pad is as
wide as the cut, so the first and last V7 cut of every stack had M7 on one
side only. The GDS shows both faults in all 1,530 stacks, core and macro
grids alike, while the deck ran on 98 of the die's 486 windows.

Fix
---

Both M5 to M8 connections of the grid (core and macro) now take
``-max_rows 8``. Each stack holds eight rows of cuts at the same pitch, with
M6 and M7 pads 0.600 um tall, which is under 0.64 um and no multiple of the
64 nm M6 width. The V6 and V7 arrays now coincide, so M7 extends 11 nm
beyond every V7 cut at both ends. Split cuts (``-split_cuts``) were also
tried on the grid alone. They left separate pads 24 nm apart on M6 and 8 nm
apart on M7, under the spacing of both layers, and were dropped.

Before the flow was rerun, the grid was built on the floorplan alone and
its GDS was measured with a KLayout script that counts M6 shapes taller
than 0.64 um, cuts of V5, V6 and V7 without 11 nm of the metal below on two
opposite sides, cut spacing, and facing tips on M6 and M7. On the GDS of
the failing layout it counts 1,530 tall M6 pads and 3,060 V7 cuts without
enclosure. On the fixed grid and on the new layout's GDS every count is
zero.

Results
-------

The new layout is the variant ``pdn``, built by ``make gds`` from the same
synthesized netlist as ``base``. It also carries the later floorplan change
that gives the inferred clock gates ``scan_en`` as their test enable. Power
and drop are sign-off's, with the SRAMs at 1.2 mW each, so both are
estimates.

=======================================  ======================  ======================
Figure                                   ``base``                ``pdn``
=======================================  ======================  ======================
cuts in each stack, V5, V6 and V7        20, 20 and 21           8, 8 and 8
M6 pad height                            1.536 um                0.600 um
own check, tall M6 pads                  1,530                   0
own check, V7 cuts without enclosure     3,060                   0
sign-off drc, rules beyond stock blocks  2 (434 markers)         0
sign-off drc, markers of stock rules     47,206                  39,628
static drop, VDD and VSS                 0.62% and 0.75%         0.89% and 0.85%
flow's drop estimate, VDD and VSS        26.1 and 25.3 mV        33.3 and 30.8 mV
power, typical corner, workload          74.2 mW                 73.6 mW
overflow after global routing            1 edge                  3 edges
router violations                        0                       0
sign-off setup and hold slack            +20.0 and +6.4 ps       +19.9 and +6.7 ps
flow's own setup and hold slack          +16.7 and +6.6 ps       +14.9 and +6.8 ps
placed cells                             73,738                  72,459
=======================================  ======================  ======================

Sign-off's drc, grid, ir, power, slack, electrical, placement and routing
checks pass on ``pdn``, and so do ``make check-route`` and the floorplan
check on its placed and final layouts. With fewer cuts in each stack the
drop on VDD rises from 0.62% to 0.89%, far below the 3% limit. Timing and
routing moved by no more than the variation between runs.

Not run
-------

Sign-off's drc ran on its own draw of 98 windows, and the two rules were
measured over the whole die by the script above only. LVS, the equivalence
and bench checks and the rest of sign-off were not run on ``pdn``.
