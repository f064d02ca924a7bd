5x5 derivative
==============

The derivative ``skd5_top`` is release 1.5's function with the filter
window at 5x5 (R = 2, 12 pairs), built from release 1.5's copy with
``SKD_KERNEL=5`` and laid out in its own outline. It was closed at
740.7 ps and signed off there with ``signoff/skd5.toml``. The figures below
come from the working build of the main line between commits d63d1f3 and
5a389da (the derivative's sources and flow did not change in that span), and
each is set against the 7x7 macro at 740.7 ps, release 1.5 (commit c71fce9,
``runs/release_7.rst``), unless the row says otherwise.

::

  signoff run signoff/skd5.toml -j 4 --record
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 255 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS skd5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Cells
-----

``make skd5-cells`` counts cells by unit. At synthesis both windows were
synthesized from release 1.5's copy with the constraints at 740.7 ps, so
that the period does not blur the comparison. A combinational cell takes
the unit of the registers that it drives, as in the power tables.

===================  ===============  ===============  ============
Unit                 5x5 cells (um2)  7x7 cells (um2)  Change
===================  ===============  ===============  ============
``u_weights``        9,821 (1,383)    19,671 (2,772)   -50.1%
``u_accumulate``     1,887 (281)      3,743 (550)      -49.6%
``u_filter_window``  1,476 (232)      2,245 (358)      -34.3%
``u_column_delay``   2,466 (598)      3,299 (809)      -25.2%
``u_steer``          12,663 (1,855)   12,531 (1,846)   +1.1%
``u_tensor``         10,344 (1,442)   10,282 (1,441)   +0.6%
``u_line_buffer``    3,793 (679)      3,790 (678)      0
other units          7,222 (1,261)    7,038 (1,239)    +2.6%
total                49,672 (7,730)   62,599 (9,692)   -20.6%
===================  ===============  ===============  ============

The weight array and the accumulator halve, as the pairs do (12 against
24). The filter window and the delay line shrink by their rows and
columns. The tensor, steering, line buffer and ports do not depend on the
filter window and stay within 1%.

The statement of work puts the 5x5 window at about a third fewer cells
than the 7x7. Measured, the derivative has 20.6% fewer cells at synthesis
and, placed, 54,470 design cells against 71,037 (23.3% fewer), with 1,616
spare cells against 1,677. More than half of the 7x7 macro's cells (54% at
synthesis) lie in units that the filter window does not size, so a third was
not reached, and
the estimate is corrected to the measured count with no padding and no cut
of function. Sign-off counts 49,523 cells in its own synthesis, against its
ceiling of 110,000.

Outline and floorplan
---------------------

The floorplan reported, for the netlist as it enters placement, 11,908
flip-flops at scan area, 8,582.6 um2 of cells and 16,853.8 um2 of SRAMs,
25,436.4 um2 in all, which fill 41,026 um2 at 62%. The 7x7 macro's rule
(even die rows, 3:2 die, core 2.052 um inside the west and east edges and
2.160 um above the south edge, north edge on a multiple of 2.16 um at least
2 um below the die's) gave:

=========  =================  ===============  ===========
Die rows   Die (um)           Core north (um)  Utilization
=========  =================  ===============  ===========
626        253.530 x 169.020  166.320          62.12%
628        254.340 x 169.560  166.320          61.92%
630        255.150 x 170.100  166.320          61.72%
=========  =================  ===============  ===========

628 rows is nearest to 62% and was frozen. The first floorplan run put the
core's north edge on a 4.32 um grid (the row pitch and a 0.144 um track
pitch), which left 626 rows at 62.95% and 630 rows at 62.54%, both outside
the tolerance. The M4 tracks are 0.048 um apart from an offset of
0.012 um, and a macro pin centre at 0.060 um above the macro's origin lands
on a track when the core's north edge is a multiple of 0.048 um, so the grid
of the rule is 2.16 um.

============================  ======================  ======================
Figure                        5x5                     7x7
============================  ======================  ======================
die                           254.340 x 169.560 um    264.870 x 176.580 um
die area                      43,125.9 um2            46,771.0 um2
core area                     41,078.7 um2            44,497.1 um2
starting utilization          61.92% (floorplan),     62.44% (floorplan),
                              61.94% (own check)      62.46% (own check)
keep-out                      55.026 x 46.440 um at   a fifth by a quarter of
                              the die's south-east    the die, the same box
                              corner (fixed size)
cell area at sign-off         9,090.9 um2             11,491.5 um2
placed cells                  56,086                  72,714
wire                          358,337 um              448,955 um
============================  ======================  ======================

Macro arrangement
-----------------

The plan's row along the north edge, with the 7x7 macro's pairs, channels
(6.068 um) and hold mouths, was judged against two pairs on the west edge
(variant ``west``, ``make skd5-west``): lines 1 and 2 as pairs on the
south edge against the west edge, beside the line buffer's logic, and lines
3 to 6 along the north edge east of them. The spare table's lattice assumes
one macro row, so the west variant was placed without spares, which favours
it by 1,616 cells. The global route is the open router's on each clock tree
layout (``runs/skd5_congestion.png``, ``runs/skd5_west_congestion.png``).

==================================  ==================  ==================
Stage                               North row           West pairs
==================================  ==================  ==================
placed wire (HPWL)                  318,486 um          360,258 um
worst setup after placement repair  +19.0 ps            +13.3 ps
clock tree stage, setup and hold    +22.3, +5.2 ps      +17.7, +5.0 ps
global route wire, M2 to M7 usage   465,495 um, 10.3%   498,137 um, 11.2%
global route overflow               0                   0
==================================  ==================  ==================

.. image:: skd5_placed.png
.. image:: skd5_west_placed.png

In the west variant the logic fills the north-west corner above the west
pairs and the band below the shorter north row, so the line buffer's logic
stands between two groups of SRAMs. Wire grows by 13% at placement and 7%
at global route, and timing loses about 5 ps, so the north row was kept.
In the north row the channels carry the densest routing, as in the 7x7
macro, without overflow.

Layout and timing
-----------------

The flow closes 740.7 ps, and the ECO round left out the clock
trim, since the derivative holds no arrival band.

================================  ==========  ==========  ========  ===
Stage                             Setup (ps)  Hold (ps)   Overflow  DRC
================================  ==========  ==========  ========  ===
synthesis estimate                +18         n/a         n/a       n/a
placement, after repair           +19.0       n/a         n/a       n/a
clock tree, after repair          +22.3       +5.2        n/a       n/a
routed, flow's extraction         +19.6       +1.1        4         0
routed, sign-off's slack run      +21.4       +1.0        n/a       n/a
sign-off after the ECO round      +22.1       +11.4       n/a       0
================================  ==========  ==========  ========  ===

The ECO round added or resized 297 cells. Sign-off's five worst setup paths
at SS and hold paths at FF, functional mode:

==========  =======================================  ============================  ============
Slack (ps)  Start point                              End point                     Arrival (ps)
==========  =======================================  ============================  ============
+22.1       u_tensor_window.out_window[192]$_DFF_P_  u_tensor.gx[2][14]$_DFFE_PP_  905.3
+24.0       u_tensor_window.out_window[157]$_DFF_P_  u_tensor.gy[4][13]$_DFFE_PP_  908.1
+24.2       u_tensor_window.out_window[192]$_DFF_P_  u_tensor.gx[2][13]$_DFFE_PP_  900.4
+25.2       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[1][12]$_DFFE_PP_  903.2
+25.4       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[3][14]$_DFFE_PP_  906.4
==========  =======================================  ============================  ============

==========  ==================================================================  ==================================================================  ============
Slack (ps)  Start point                                                         End point                                                           Arrival (ps)
==========  ==================================================================  ==================================================================  ============
+11.4       u_steer.u_root_recip.g_digit[4].g_carry.divisor_held[2]$_DFFE_PP_   u_steer.u_root_recip.g_digit[4].g_carry.divisor_held[1]$_DFFE_PP_   166.3
+11.4       u_steer.u_trace_recip.g_digit[7].g_carry.triple_held[0]$_DFFE_PP_   u_steer.u_trace_recip.g_digit[7].g_carry.divisor_held[0]$_DFFE_PP_  169.8
+11.5       u_steer.u_root_recip.g_digit[5].g_carry.divisor_held[2]$_DFFE_PP_   u_steer.u_root_recip.g_digit[5].g_carry.divisor_held[1]$_DFFE_PP_   165.3
+11.5       u_tensor.gy[2][4]$_DFFE_PP_                                         u_tensor.gy[2][14]$_DFFE_PP_                                        165.5
+11.5       u_tensor.gy[4][3]$_DFFE_PP_                                         u_tensor.gx[4][0]$_DFFE_PP_                                         166.4
==========  ==================================================================  ==================================================================  ============

The worst setup paths are the tensor's Sobel sums, which the derivative
shares with the 7x7 macro. The 7x7 macro, closed at 666.6 ps, keeps
+98.9 ps at 740.7 ps. The derivative, closed at 740.7 ps, keeps the 6 ps
goal with 16 ps to spare.

Power, drop and cells
---------------------

Sign-off's power is the workload run at TT. The project's own runs (``make
skd5-power-ratios``, ``make skd5-power-groups``) give the quarter load and
idle and split the standard cells by unit.

=====================================  ====================  ====================
Figure                                 5x5                   7x7, 740.7 ps
=====================================  ====================  ====================
standard-cell power, sign-off          34.24 mW              44.31 mW
energy a pixel, sign-off               25.36 pJ              32.82 pJ
SRAMs, sign-off                        19.76 mW              19.75 mW
full load, own run                     34.58 mW, 25.61 pJ    44.49 mW, 32.95 pJ
quarter load, own run                  12.68 mW, 36.7%       16.02 mW, 36.0%
idle, own run                          2.61 mW, 7.5%         3.00 mW, 6.8%
static drop, VDD and VSS               0.64%, 0.73%          0.70%, 0.68%
SLVT share (spares counted)            18.1%                 25.8%
flip-flops behind clock gates          11,394 of 11,924,     13,740 of 14,270,
                                       95.6%                 96.3%
clock-pin slew at TT, port skew        39.4 ps, 8.9 ps       40.2 ps, 12.3 ps
=====================================  ====================  ====================

Standard-cell power of the workload run by unit, own run at TT:

===================  ========  ========
Unit                 5x5 (mW)  7x7 (mW)
===================  ========  ========
``u_weights``        6.87      13.54
``u_steer``          10.85     11.30
``u_tensor``         6.51      6.72
``u_accumulate``     1.27      2.48
``u_filter_window``  1.21      2.11
``u_normalize``      2.05      2.04
``u_column_delay``   1.29      1.67
``u_line_buffer``    1.54      1.57
other units          3.00      3.07
total                34.58     44.49
===================  ========  ========

The SLVT share falls from 25.8% to 18.1% because the derivative was closed
at 740.7 ps, where the 7x7 macro was closed at 666.6 ps.

Own checks
----------

``make skd5-checks`` on the layout after the ECO round: SLVT 18.1%, 95.6%
of flip-flops gated (spares apart), scan flush of the 16 chains (chains 0 to
13 of 785, chain 14 of 786, chain 15 on ``ring_clk`` of 132), four-state
reset on the copy's RTL with ``SKD_KERNEL=5`` and on the netlist, power
ratios, the floorplan and scan check (3:2, frozen outline, 61.94%, keep-out
cells, blockages, supply shapes, wires and pins, pin edges, 12 macros in 6
facing pairs, chains, M1 to M7), the spare table equal to the floorplan's
and the reach (every register within 15 um of a logic cluster and 40 um of
a register cluster). ``make skd5-checks-fail`` saw every damaged copy fail,
a keep-out of 60 x 50 um among them. The mean clock arrivals (``make
skd5-arrivals``) are 234.7, 179.5 and 150.3 ps for ``clk`` and 120.1, 92.2
and 77.7 ps for ``ring_clk`` at SS, TT and FF. ``make skd5-eq`` proved the
routed netlist after the ECO round equal to the copy's RTL at 5x5
(EQUIVALENT, exit 0).

Failed on the way
-----------------

* The core's north edge on a 4.32 um grid missed the utilization window at
  every die (above).
* The spare lattice generator placed no lattice for the west variant,
  because its first macro-cut row is at the south edge. With the lattice's
  north edge given (``--lattice-top``) it found no room for a cluster in the
  west pairs' channels, so the variant was placed without spares.
* The spare check's damaged copy read its log under the 7x7 macro's table
  name and failed to find it on the derivative; the recipe now names the
  log after the table.

CI with the derivative
----------------------

CI's steps each print their time. A dry run of commit 5a389da (a fresh
clone beside the lock, ``.ci/run`` under an empty environment and an empty
HOME) passed in 1,410 s, within the 30-minute aim, of which the
derivative's steps took 314 s:

=========================  ========  ==========================================
Step                       Time (s)  Does
=========================  ========  ==========================================
design-points              0         the speed grade's design description
bench                      273       lock, design, bench, coverage, mutants
bench-1500                 26        lock, design, bench at 666.6 ps
highlight-copy             1         release 1.5's copy
highlight-bench            28        the copy's lock, design, bench
unit                       405       unit benches and their damaged copies
synth                      10        synthesis
route                      135       flow through routing, route checks
early                      157       sign-off's early run on the placed design
floorplan                  35        floorplan, spare table and reach checks
eq                         22        equivalence of the routed netlist
skd5-bench                 34        the derivative's cases and model tests,
                                     lock, design, bench
skd5-synth                 8         the derivative's synthesis
skd5-route                 88        its flow through routing, route checks
skd5-early                 124       sign-off's early run on its placed design
skd5-floorplan             39        its floorplan, spare table and reach checks
skd5-eq                    21        equivalence of its routed netlist
=========================  ========  ==========================================

The steps add up to 1,406 s; the rest is the package install. A second
dry run, of commit a268f21 and beside the release run, passed in 1,422 s,
its derivative's steps in 336 s.
