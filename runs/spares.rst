Spare cells in the base (release 1.4)
=====================================

Release 1.4 is release 1.3's RTL, constraints and flow with spare cells added
to the base layout (the specification, section Spare cells). This record
gives the runs that decided the grid and its placement, and the sign-off of
the layout at both points.

Figures and how they were made
------------------------------

- Reach: ``make check-spares`` (``scripts/check_spares.py``) on the DEF, the
  distance from the centre of each register to the mean place of each
  cluster's cells. Clock gates count as registers.
- Spares: ``make spare-summary`` from the table and the kit's LEF and
  Liberty.
- Sign-off: ``signoff run signoff/skd.toml --record`` and
  ``signoff run signoff/skd_1500.toml --record`` in the working build of
  commit 7c3b501 with the layout that ``make eco`` built; own checks:
  ``make checks``.

First grid
----------

The first table put logic clusters on a lattice 14.09 um by 28.97 um (cover
radius 14.29 um) over the block south of the macro row, and added clusters
in the strips and channels beside the row for an aim of 14.5 um. It gave 97
logic and 24 register clusters, 1,494 spares. The hook placed each cluster's
cells side by side at its point and left them to the legalizer, which moved
the design's cells and the spares alike: clusters L78, L86 and L93 in the
channels moved 10 to 15.8 um from their points, and the legalizer's largest
move was 19.5 um.

Sign-off's slack check of that routed layout, before the ECO round, read
+22.66 ps of setup at 666.6 ps and +5.65 ps of hold, so the spares cost the
timing nothing that mattered. On that layout six registers lay beyond 15 um of a logic cluster (worst
24.4 um, SRAM clock gates in the channels) and eight beyond 40 um of a
register cluster (worst 41.9 um). The four own scripts that count
flip-flops failed as finding 29 expected: the route checks gave 193
unclocked pins, the floorplan check 192 flip-flops on no chain, and the scan
flush 14,438 scan flip-flops against 14,246 stitched.

Fixes
-----

- The hook lays each cluster on free sites of its rows, avoiding taps, port
  buffers and other fixed cells, and sets the spares FIRM before
  legalization, so the legalizer moves only the design's cells. Cluster
  centroids now lie within 2.4 um of their points.
- The lattice pitch along a row went to 26.08 um (cover radius 13.57 um)
  and the added clusters' aim to 13.6 um on the 1 um sample grid, which
  bounds every point of the rows at 14.6 um.
- The own scripts skip a register as a spare only when it is named
  ``spare_`` and a TIELO drives its clock, and fail on either mark alone.

The ECO round's clock trim removed the root's second buffer of ``clk``,
whose mean arrival was +2.0 ps at SS, and the tree came out at +56.8 ps,
since the first buffer then drove the whole root net. On the first layout
the same step had left ``clk`` at +28.1 ps with nothing put back. The round
now puts the buffer back, of its kind and in its place, when its removal
leaves the arrival farther from the reference (+2.4 ps with it back).

Layout
------

=================================  =================  =================
Figure                             First grid         Release layout
=================================  =================  =================
logic clusters (lattice + added)   97 (58 + 39)       108 (66 + 42)
register clusters                  24                 27
spares                             1,494              1,677
worst logic reach                  24.4 um            14.86 um
worst register reach               41.9 um            38.76 um
=================================  =================  =================

The 1,677 spares (206.58 um2, 1,110 SLVT, 13.4 uW leakage at TT and
82.5 uW at SS) are 2.31% of the 72,714 placed cells, above the plan's 1.5 to
1.7%, because the strips and channels beside the macro row hold registers
(1,344 and 30 in release 1.3) and need 42 logic and 14 register clusters of
their own. The design has 71,037 cells (release 1.3: 71,227).

After placement repair the flow read +18.3 ps at 666.6 ps, and the ECO round
read +23.27 ps before and +21.39 ps after (extracted), with hold +5.37 ps
before and +11.57 ps after, and 583 cells added or resized.

Sign-off
--------

Both runs ended in SIGNOFF PASS, 29 checks passed each (antenna, rebuilt,
levels and faults not applicable; record written).

===============================  =========================  =============  ===============
Figure                           740.7 ps                   666.6 ps       Release 1.3
===============================  =========================  =============  ===============
setup at SS                      +98.9 ps                   +24.8 ps       +93.7 / +19.6
hold at FF                       +11.4 ps                   +11.4 ps       +11.3
standard-cell power, TT          44.27 mW                   48.60 mW       44.24 / 48.56
energy a pixel                   32.79 pJ                   32.40 pJ       32.77 / 32.37
static drop, VDD / VSS           0.70 / 0.68%               0.77 / 0.75%   0.70 / 0.72, 0.77 / 0.80
mutants, all / control           86.7 / 100%                86.7 / 95%     same
placed cells, design + spares    72,714 (71,037 + 1,677)    same           71,227
wire length                      447,503 um                 same           450,363
clock slew at TT, port skew      40.2 ps, 12.2 ps           same           37.7, 12.0
===============================  =========================  =============  ===============

The worst register path at 666.6 ps is ``u_tensor.gy[3][0]`` to
``u_tensor.yy_square[3][27]``, +24.8 ps, through 25 cells of the yy square's
adder tree. The control mutant that survives at 666.6 ps is release 1.3's
(``read_pending[1]`` of the line buffer stuck at 1).

Own checks
----------

``make checks`` passed: SLVT 25.8% of 72,714 cells with the spares, 96.3% of
14,262 clocked flip-flops behind a gate (216 spare flip-flops and 27 spare
gates listed apart), 16 chains of 940, fourteen of 941 and 132 flip-flops
flushed, four-state reset on RTL and netlist, floorplan and reach checks.

=============  ==================  ==================  ===========
Run            740.7 ps            666.6 ps            Limit
=============  ==================  ==================  ===========
full load      32.93 pJ            32.53 pJ
quarter load   11.85 pJ, 36.0%     11.77 pJ, 36.2%     12.9 pJ, 40%
idle           2.21 pJ, 6.7%       2.20 pJ, 6.7%       2.9 pJ, 15%
=============  ==================  ==================  ===========

Mean clock arrivals against release 1.1's: ``clk`` +2.8, +1.2, +0.6 ps and
``ring_clk`` +2.6, +3.3, +3.7 ps at SS, TT and FF (band 5 ps).

``make eq`` proved the final netlist with its spares equal to the RTL
(EQUIVALENT, exit 0).
