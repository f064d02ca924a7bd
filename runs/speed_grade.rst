Speed grade (release 1.3): 666.6 ps in the held slot
=====================================================

Release 1.3 is release 1.1's function at 1.5 GHz (666.6 ps at SS, 0.63 V,
100 C, 5% OCV, 22 ps setup uncertainty; hold at FF with 8 ps) in release
1.2's slot, with no added cycle. Each layout of the main line is signed off
at two points: at 740.7 ps by ``signoff/skd.toml`` against the limits of
release 1.2, and at 666.6 ps by ``signoff/skd_1500.toml`` against the speed
grade's limits, which differ only in the functional period of ``clk``. This
record gives run 0 as the plan asks for it, before any change: its timing
at each stage, the failing endpoints by unit, logic depth and cause, the
worst paths, and the area budget; then the layout that run 0 gave and its
sign-off at both points.

Figures and how they were made
------------------------------

- Stage timing: the flow's own reports at the slow corner with placement
  estimates of the wires (``repair_timing`` and the clock tree hook's
  ``report_worst_slack``), and ``make path-causes PATH_STAGE=... 
  PATH_SLACK_MAX=...`` (``flow/path_detail.tcl``, ``scripts/path_causes.py``):
  the worst path of each endpoint below the given slack, from the stage's
  database, grouped by start and end unit, by logic depth (cells between
  the launching and the capturing register or port) and by cause. A path's
  cause is the first that holds of: macro (it starts or ends at an SRAM),
  fan-out (a stage drives 8 pins or more and takes a fifth of the data
  path with its wire), wire (the wires take a quarter of the data path, or
  a stage of fewer pins drives 10 fF or more and takes a fifth), cell
  delay.
- Routed timing: sign-off's slack check at 666.6 ps
  (``signoff run signoff/skd_1500.toml --only slack,electrical``) on the
  routed layout before the ECO round, and the round's own extraction after
  it.
- Sign-off: ``make signoff SIGNOFF_FLAGS=--record``, both configurations.
- Cells and thresholds: the DEF's components less taps, fill and the
  SRAMs. Area: the flow's ``Design area``, which counts the SRAMs at
  16,853.8 um2.

Run 0
-----

Run 0 is release 1.2's sources and flow with only the period changed: the
constraints' core period at 666.6 ps, which synthesis and every stage of
the flow read, and the ECO round mending from sign-off's timing at
666.6 ps (commit 6135f2b; the first run was made on a copy of release
1.2's commit with the same two changes, and the commit's run gave the same
clock tree DEF, checksum for checksum). Scan flops, clock gates, OCV and
uncertainty are in from the floorplan on.

Synthesis at 666.6 ps gave 64,859 cells and 26,422.6 um2 by its own count
(release 1.2 at 740.7 ps: 62,598 cells, 26,202.7 um2), and its estimate of
the layout met the clock with 5 ps to spare. The floorplan's starting
utilization is 62.44% by the floorplan's report and 62.46% by the
floorplan check (release 1.2: 61.96% and 61.97%).

==========================  ==========  ===========  =============  ==============
Stage (slow corner)         WNS (ps)    TNS (ns)     Endpoints      Source
                                                     below 0 ps
==========================  ==========  ===========  =============  ==============
Global placement, before    -97.7       -20.57       1,292          path report,
any repair                                                          ``report_tns``
Placement, after repair     +15.4       0.0          0              flow
Clock tree, after repair    +4.7        0.0          0              tree hook
Routed, flow's extraction   +11.9       0.0          0              final report
Routed, sign-off 666.6 ps   +15.8       0.0          0              sign-off slack
==========================  ==========  ===========  =============  ==============

Hold before the ECO round, sign-off at FF: +2.3 ps.

Energy at the clock tree stage (``make stage-power STAGE=4_cts``, the
bench's activity at 740.7 ps on the stage's netlist with the placement's
wires): 42.77 mW at full load, 31.68 pJ a cycle (release 1.2's layout at
the same stage: 41.87 mW, 31.01 pJ); quarter load 11.15 pJ and idle
1.74 pJ a cycle. Registers take 19.77 mW, clock gates 0.36, tree buffers
4.98 (855 buffers), hold buffers 0.01 and other logic 17.65 mW; by unit,
``u_weights`` 13.00 and ``u_steer`` 10.94 mW lead.

Nothing fails at 666.6 ps once the flow has repaired placement. The
endpoints that the repair had to mend are those of global placement
before any repair, and the paths nearest the limit are those after the
clock tree within the ECO round's 20 ps margin. Both are given below.

Global placement, before repair: 1,292 failing endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =========  ========  ========
Start unit -> end unit              Endpoints  WNS (ps)  TNS (ps)
==================================  =========  ========  ========
u_tensor -> u_tensor                76         -97.7     -2,875.9
u_core_reset_sync -> u_line_buffer  2          -78.5     -153.8
rst_n -> u_line_buffer              2          -71.8     -140.5
u_tensor_window -> u_tensor         11         -62.2     -352.9
u_axis_in -> u_column_delay         906        -53.9     -13,279.0
u_steer -> u_steer                  14         -42.0     -191.7
u_axis_in -> u_tensor_window        18         -41.1     -246.5
u_weights -> u_accumulate           8          -39.5     -211.0
u_weights -> u_weights              38         -35.3     -444.8
u_line_buffer -> u_column_delay     209        -27.9     -2,723.4
u_normalize -> u_normalize          1          -21.7     -21.7
u_line_buffer -> u_tensor_window    3          -20.7     -32.0
u_output_reset_sync -> m_axis_tvalid  1        -15.8     -15.8
u_tensor -> scan_out[3]             1          -10.5     -10.5
u_weights -> scan_out[10]           1          -7.4      -7.4
u_accumulate -> u_accumulate        1          -1.5      -1.5
==================================  =========  ========  ========

========================  =========  ========  =========
Logic depth               Endpoints  WNS (ps)  TNS (ps)
========================  =========  ========  =========
0 to 4 cells              2          -10.5     -17.9
5 to 9 cells              986        -78.5     -12,605.4
10 to 14 cells            225        -97.7     -7,069.0
15 to 19 cells            58         -62.2     -799.6
20 to 24 cells            21         -24.8     -216.5
========================  =========  ========  =========

========================  =========  ========  =========
Cause                     Endpoints  WNS (ps)  TNS (ps)
========================  =========  ========  =========
wire                      384        -97.7     -6,185.8
cell delay                879        -62.2     -13,813.3
fan-out                   29         -26.5     -709.4
macro                     0          n/a       n/a
========================  =========  ========  =========

The worst ten all start at one register of the tensor's squares,
``u_tensor.xx_square[0][19]``, and end at bits 29 and 30 of the five
``xx_history`` registers: 12 cells, with the register driving 28.3 fF of
unbuffered wire (159.6 ps from clock to output) ahead of a chain of full
adders. The delay line's writes from the input (``u_axis_in ->
u_column_delay``, 906 endpoints of 5 to 9 cells) are the most numerous:
the step register's 87-bit column word drives each of the delay line's 27 rows
before the repair buffers it. Both are placement effects that the repair mended (+15.4 ps
after it); the SRAMs start or end no failing path.

After the clock tree: endpoints within 20 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

631 endpoints lie below +20 ps on the clock tree database (worst +7.8 ps
in this session, which reloads the database and its written constraints;
the tree hook's own session gave +4.7 ps).

====================================  =========  ==========
Start unit -> end unit                Endpoints  Worst (ps)
====================================  =========  ==========
u_output_reset_sync -> m_axis_tvalid  1          +7.8
u_weights -> u_accumulate             63         +8.2
u_steer -> u_steer                    96         +9.8
u_weights -> u_weights                211        +10.2
u_tensor_window -> u_tensor           27         +10.7
u_tensor -> u_tensor                  169        +10.8
u_normalize -> u_normalize            8          +10.9
u_accumulate -> u_normalize           4          +11.5
m_axis_tready -> u_axis_out           1          +12.3
u_filter_window -> u_weights          3          +12.3
u_weights -> scan_out[8]              1          +13.6
u_accumulate -> u_accumulate          16         +14.1
u_axis_in -> u_column_delay           28         +14.5
u_steer -> u_weights                  1          +18.8
u_axis_in -> u_axis_in                1          +19.1
u_weights -> scan_out[11]             1          +19.6
====================================  =========  ==========

By depth: 3 endpoints of 0 to 4 cells, 34 of 5 to 9, 206 of 10 to 14, 358
of 15 to 19 and 30 of 20 to 24. By cause: 627 cell delay, 4 wire, no
fan-out and no macro.

The ten worst, each with its data path (clock to output, cells, wires):

=======  =====  ===========================================================  =========================
Slack    Cells  Start -> end                                                 Data path (ps)
(ps)
=======  =====  ===========================================================  =========================
+7.8     7      u_output_reset_sync.stage_n[1] -> m_axis_tvalid              242.6 (58.7, 137.1, 46.9)
+8.2     11     u_weights.out_pair_products_high[80] ->                      590.2 (82.8, 506.3, 1.2)
                u_accumulate.product_sum[1][26]
+8.3     16     u_weights.out_pair_products_low[116] ->                      589.1 (81.7, 505.5, 1.9)
                u_accumulate.product_sum[1][21]
+9.1     11     u_weights.out_pair_products_high[80] ->                      587.1 (82.8, 503.2, 1.1)
                u_accumulate.product_sum[1][23]
+9.5     14     u_weights.out_pair_products_low[103] ->                      587.3 (89.2, 495.4, 2.7)
                u_accumulate.product_sum[1][27]
+9.8     15     u_steer.j12_s[3][3] -> u_steer.j12_cross_4[14]               577.2 (68.6, 507.2, 1.4)
+9.9     15     u_weights.out_pair_weights[229] ->                           596.1 (89.9, 504.6, 1.7)
                u_accumulate.weight_sum[2][17]
+10.1    14     u_weights.out_pair_weights[229] ->                           583.6 (89.9, 492.1, 1.6)
                u_accumulate.weight_sum[2][15]
+10.1    16     u_steer.d_16[1] -> u_steer.anisotropy_high_17[21]            589.9 (89.9, 493.2, 6.6)
+10.2    19     u_weights.b_term[9][2] -> u_weights.weight_2[23][4]          598.7 (59.8, 532.7, 6.2)
=======  =====  ===========================================================  =========================

The adder trees of the accumulate stage are the deepest arithmetic: the
second and fifth paths run through three to six full adders (FAx1, 30 to
50 ps each) of the carry-save tree and a carry-propagate tail. The
output path of ``m_axis_tvalid`` starts at the output reset synchronizer
and passes its scan bypass, with 370 ps of the period given to the SoC.

Area budget
-----------

The held outline leaves 242 um2 of cell area between release 1.2's
starting utilization (61.96%) and the floorplan check's 62.5%. Before any
change it is divided as follows:

==============================================  ==========  ====================
Item                                            Budget      Measured
==============================================  ==========  ====================
Synthesis at 666.6 ps (counted against the      215 um2     10,714.6 to 10,929.7
budget, as the plan asks)                                   um2 of cells at the
                                                            floorplan, 215.1 um2
                                                            (61.96 to 62.44%)
Structural changes (register copies, moved      0 um2       none made: run 0
stage boundaries), each sized by a trial                    fails no path
synthesis
Held back                                       27 um2
==============================================  ==========  ====================

No structural change was made. The plan ranks rebalanced arithmetic,
register copies of ``a``, ``b`` and ``c`` and of the weight bus, more
SLVT, and placement of the array as the levers, to be chosen by what run
0 shows. Run 0 fails no path after the flow's repair, so the RTL is
release 1.2's and the specification names no register copies. The
flow's repair used SLVT where it needed it: 22.2% of cells after the
clock tree (release 1.2: 17.4%).

Cells and thresholds
--------------------

===================  ===========  =======  =======  =======
Layout               Cells        SLVT     RVT      LVT
===================  ===========  =======  =======  =======
Release 1.2, tree    67,042       17.4%    51.9%    30.7%
Release 1.2, final   69,562       16.8%    53.7%    29.5%
Run 0, tree          69,448       22.2%    42.1%    35.7%
Run 0, final         71,227       27.4%    42.9%    29.8%
===================  ===========  =======  =======  =======

Standard-cell area (the flow's design area less the SRAMs): 11,352 um2
after the tree (release 1.2: 11,136 um2) and 11,520 um2 after the ECO
round.

ECO round
---------

From sign-off's timing at 666.6 ps (setup +15.8 ps, hold +2.3 ps): 601
hold buffers, 50 cells resized, 2 threshold swaps for setup. The clock
trim added one BUFx6f on clk's root net (mean arrival -6.9 ps at SS and
-4.2 ps at FF from release 1.1's before, +3.9 and +3.0 ps after) and one
BUFx2 on ring_clk's (-15.1 / -7.7 ps before, -1.2 / +1.1 ps after). The
round's extraction gave setup +16.2 ps and hold +11.4 ps.

Closing run: sign-off at both points
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working build of commit
6135f2b built run 0's layout again from the sources (the same clock tree
DEF, checksum for checksum, and the same sign-off slack before the ECO
round) and judged the layout after its ECO round with both
configurations, which wrote the ``skd`` and ``skd_1500`` rows of
``runs/signoff.csv``.

==================================  ==============================  ==============================
Figure                              ``skd``, 740.7 ps               ``skd_1500``, 666.6 ps
==================================  ==============================  ==============================
Verdict                             SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed
Setup, SS (func)                    +93.7 ps                        +19.6 ps
Setup, TT / FF (func)               +173.9 / +212.0 ps              +99.8 / +137.9 ps
Hold, FF (func and shift)           +11.3 ps                        +11.3 ps
Power, TT, workload                 64.00 mW                        68.69 mW
Standard-cell power                 44.24 mW (goal 46.6)            48.56 mW
Standard-cell energy a pixel        32.77 pJ                        32.37 pJ (goal 34.5)
Leakage                             1.78 mW                         1.78 mW
Static drop, worst rail             0.72% (5.07 mV)                 0.80% (5.59 mV)
Mutants caught, all / control       86.7% / 100%                    86.7% / 95%
==================================  ==============================  ==============================

Equal at both points: 71,227 placed cells (14,262 registers), cell area
11,311.8 um2, utilisation 63.77%, wire 450,363 um, no DRC marker beyond
the stock ones, no router violation, line and branch coverage 100%,
clock-pin slew 37.7 ps at TT, port register skew 12.0 ps, mean clock
arrival ``clk`` 248.1 / 190.7 / 160.3 ps and ``ring_clk`` 138.0 / 105.0 /
87.4 ps at SS / TT / FF (release 1.1: 243.9 / 187.2 / 157.1 and 138.6 /
104.2 / 86.0 ps).

The control mutant that survived at 666.6 ps, ``read_pending[1]`` of the
line buffer stuck at 1, is caught at 740.7 ps by the bench's run ``gaps``
with seed 1. The verification plan gives the unit bench that answers it.
