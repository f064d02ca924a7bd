Power recovery (release 1.2)
============================

Release 1.2 lays out release 1.1's function anew in the held outline with
less standard-cell power at full load, quarter load and idle, with release
1.0's pins and release 1.1's mean clock arrival. This record gives the
baseline (run 0), each idea with its figures at the clock tree stage, the
candidate layout by group and unit, and what was not run.

Figures and how they were made
------------------------------

- Sign-off: ``signoff run signoff/skd.toml --only power`` (with ``slack``,
  ``clocks`` and ``electrical`` for the candidate) on the routed layout.
  Standard-cell power is ``power_mw`` less ``macro_power_mw``, at TT with
  the workload's activity. Its instance report, grouped by
  ``scripts/power_groups.py``, gives the groups and units.
- Own runs: ``make power-ratios power-groups`` with ``SIGNOFF_LAYOUT``
  naming the layout: the own power run (``scripts/power.tcl``) with its own
  extraction of the routed layout and the activity of the bench's runs
  ``workload``, ``quarter`` and ``idle`` on the final netlist. These give
  the quarter-load and idle figures that the release's targets name. At
  full load they read 0.4 to 0.6 mW above sign-off's.
- Stage figures: ``make stage-power STAGE=4_cts FLOW_VARIANT=...``, the own
  power run on the clock tree stage's database with the placement's
  estimated wires and the bench's activity on that stage's netlist. They
  read about 1.5 mW below the routed figures at full load (run 0: 50.65 mW
  against 52.11 mW), so stage figures are compared with each other only.
  The mean arrival given with them is the flow's own estimate after the
  tree at the slow corner (``FLW-0970``), which read 9 ps above the routed
  figure on run 0.
- Mean clock arrivals: ``make check-arrivals`` (``scripts/clock_arrivals.tcl``),
  one corner a session, with the views' extraction of the routed layout.

Groups: registers are the flip-flops; gates the ICG cells; tree buffers
every buffer on a net of the clock network, the SRAM branch buffers among
them; hold buffers the cells named ``hold*``; logic the rest. Units are the
top-level instances, and each cell without one takes the unit of the
registers that it reaches first.

Run 0: the baseline
-------------------

Run 0 is the first layout of the folded sources (commit 9c283d1, release
1.1's function) with release 1.1's flow: the layout ``base_eco``, after the
ECO round. Before that round sign-off's slack run gave setup +20.6 ps at SS
and hold +6.1 ps at FF.

Standard-cell power by group, mW

==================  ======  ========  ========  ========  ======
Group               Cells   Full      Full      Quarter   Idle
                            sign-off  own       own       own
==================  ======  ========  ========  ========  ======
Registers           14,233  24.323    24.734    8.236     0.682
Clock gates         709     1.328     1.291     0.897     0.364
Tree buffers        1,056   9.716     9.715     5.033     3.017
Hold buffers        1,567   0.200     0.202     0.066     0.000
Other logic         52,658  15.945    16.172    5.196     0.058
Standard cells              51.514    52.114    19.427    4.121
SRAMs (Liberty)     12      5.361     5.365     2.698     1.554
==================  ======  ========  ========  ========  ======

Quarter load is 37.3% of full load and idle 7.9% (own runs). Standard-cell
leakage is 0.15 mW. By unit at full load (sign-off, mW): u_weights 13.42,
u_steer 12.28, u_tensor 7.62, u_column_delay 7.11, u_accumulate 2.39,
u_normalize 2.11, u_filter_window 1.87, u_line_buffer 1.64, u_axis_in 0.94,
u_axis_out 0.91, u_tensor_window 0.86, the rest 0.38 together.

Mean clock arrival against release 1.1's: ``clk`` -10.2, -6.9 and -4.9 ps at
SS, TT and FF, ``ring_clk`` -14.3, -9.4 and -6.6 ps. The same flow on the
same function moved the tree out of the band, as the plan's review expected.

The plan's figures, from sign-off's instance report of release 1.1, were
confirmed by ``make references``: flip-flops 24.7 mW, gates 1.3 mW, leakage
0.16 mW. The tree counts 1,153 buffers and 9.8 mW (the 1,146 ``clkbuf``
cells and the 7 SRAM branch buffers), and logic 16.0 mW with the hold
buffers (15.8 without). The 3.6 mW of tree at idle is the views' idle report
(Clock group, tree and gates); the own idle run of release 1.1 gives 3.06 mW
of tree buffers and 0.36 mW of gates.

Causes in the instance report
-----------------------------

- Registers clocked in every cycle at full load: the delay line's 2,367
  flip-flops (27 stages of 87 bits, 4.7 mW), the tensor's five column-sum
  stages (470 flip-flops, 1.1 mW) and the steering's direction terms of
  stages 8 to 18 (418 of 494 flip-flops, 1.1 mW) only carry data along.
  Other such chains are small (``trace_reciprocal`` 0.23 mW, ``scale_s``,
  ``zero_s`` and the rest under 0.07 mW each) or sit on the critical path
  (``pair_sum_2`` in the weight array).
- Clock gates: synthesis split each enable into gates of 12 to 15
  register bits, 555 gates beside the 154 instantiated ones. Each gate's
  clock pin stands on the tree that runs in every cycle, and the tree
  builder put a buffer behind nearly every gate (680 of 709), so the tree
  ahead of the gates and the gates themselves run at idle.
- Tree: the leaves aimed at 37.5 ps of slew at SS, the builder's own pace,
  where sign-off's limit of 60 ps holds at TT.

Ideas at the clock tree stage
-----------------------------

Standard-cell power by the stage run, mW; buffers counted by the tree
builder for ``clk``; the mean arrival of ``clk`` by the flow's estimate at
the slow corner.

=============================  ======  =======  =====  =====  ========  ==========
Variant                        Full    Quarter  Idle   Tree   Buffers   Mean (ps)
                                                       full
=============================  ======  =======  =====  =====  ========  ==========
run 0's flow (``base``)        50.646  18.645   3.579  9.333  1,037     242.8
gates up to 64 bits            49.366  17.373   2.675  7.962  860       245.7
leaf slew 55 ps                49.786  18.112   3.191  8.465  1,038     273.7
64 bits, slew 45 ps            49.131  17.320   2.699  7.589  817       246.8
64 bits, slew 55 ps            48.501  17.013   2.534  7.083  875       258.9
128 bits, slew 55 ps           48.476  16.764   2.265  7.086  755       260.0
RTL, 128 bits, slew 55 ps      41.865  14.961   2.636  5.648  895       253.1
=============================  ======  =======  =====  =====  ========  ==========

"Tree full" is the report's Clock group (tree and gates) at full load.
Synthesis areas (cells and SRAMs): 26,248.3 um2 for run 0, 26,124.4 with
gates up to 64 bits (167 inferred gates), 26,144.4 with 128 (111), and
26,009.1 with 1,024 (81), which missed the clock by 38 ps in synthesis's
own estimate and was not laid out. The last row is the candidate's
netlist: the three circular buffers with gates up to 128 bits (26,202.7
um2, 123 inferred gates).

- The RTL change (circular buffers) took 6.6 mW off at full load beyond the
  gate and slew settings, and 1.8 mW at quarter load; at idle it added
  0.37 mW at this stage, whose cause was not examined.
- Gates of up to 64 or 128 bits cut the tree by 1.4 mW at full load and by
  0.9 to 1.3 mW at idle, and paid back the area of the circular buffers.
- The slew aim of 55 ps cut another 0.4 to 0.9 mW but made the tree 13 to
  31 ps later by the estimate, which the ECO round's trim would have to
  take back.
- Further RTL trials (trial synthesis only): a circular buffer for
  ``pair_sum_2`` in the weight array cost 289.5 um2 (0.65 points, to
  62.9%) and put a 2:1 multiplexer on the critical path (-110 ps by the
  estimate), so it was rejected; ``trace_reciprocal`` (0.23 mW) cost 30.7
  um2 and was not adopted.

Clock arrival trim
------------------

The ECO round measures each clock's mean arrival at SS and FF with
sign-off's parasitics and trims it to release 1.1's: buffers of the tree's
kind on the port's net for an early tree, the root's second buffer removed
for a late one. On run 0's layout (ECO variant ``base_trim``) it added one
BUFx6f to ``clk`` and one BUFx3 to ``ring_clk``; ``make check-arrivals``
then gave ``clk`` +1.4, +2.3 and +2.8 ps and ``ring_clk`` -1.9, +0.2 and
+1.4 ps at SS, TT and FF, against -10.2 to -4.9 and -14.3 to -6.6 ps
without it. On the candidate no trim was needed: the round found ``clk``
-1.6 and -2.3 ps and ``ring_clk`` -1.8 and -0.4 ps at SS and FF, and every
trial buffer took it further away.

Candidate 1
-----------

The working build of commit 3d0f1df (RTL of 4e28c63, leaf slew of 2bbbb9b,
gates of 3d0f1df, trim of 84cbcea): circular buffers, gates up to 128
bits, leaf slew 55 ps, the ECO round with its trim. Layout ``base_eco`` of
``make eco``. Starting utilization 61.96%. The closing and release runs of
this layout are recorded in runs/release_4.rst.

==================  ======  ========  ========  ========  ======
Group               Cells   Full      Full      Quarter   Idle
                            sign-off  own       own       own
==================  ======  ========  ========  ========  ======
Registers           14,262  19.346    19.540    6.661     0.735
Clock gates         277     0.371     0.374     0.255     0.143
Tree buffers        911     6.605     6.589     3.452     2.102
Hold buffers        2,732   0.253     0.255     0.085     0.000
Other logic         51,380  15.991    16.228    5.104     0.049
Standard cells              42.566    42.986    15.556    3.030
==================  ======  ========  ========  ========  ======

Against run 0: -17.4% at full load by sign-off (-17.5% by the own run),
quarter load 80.1% of run 0's, idle -26.5%. Quarter load is 36.2% of full
load and idle 7.0%. By unit at full load (own run, mW): u_weights 12.73,
u_steer 10.94, u_tensor 6.42, u_accumulate 2.39, u_normalize 2.09,
u_filter_window 2.06, u_column_delay 1.67 (7.11 in run 0), u_line_buffer
1.60, u_tensor_window 0.93, u_axis_in 0.91, u_axis_out 0.89, the rest 0.36.

Sign-off's partial run (``--only power,slack,clocks,electrical``) passed
all four checks: setup +21.3 ps at SS, hold +10.9 ps at FF. The whole
closing run on the same layout (``make signoff SIGNOFF_FLAGS=--record``)
gave the same figures and SIGNOFF PASS with 29 checks passed; the sign-off
column above is its instance report. Mean clock
arrivals: ``clk`` -1.6, -2.1 and -2.3 ps and ``ring_clk`` -1.8, -1.1 and
-0.4 ps at SS, TT and FF.

By unit
-------

Standard-cell power by unit, mW, from the own runs of run 0 (0) and of the
candidate, which is the release layout (1). A unit takes its registers and
gates, the tree buffers that clock them, and the logic whose outputs reach
its registers first.

=====================  ======  ======  =======  =======  ======  ======
Unit                   Full 0  Full 1  Quart 0  Quart 1  Idle 0  Idle 1
=====================  ======  ======  =======  =======  ======  ======
u_weights              13.53   12.73   4.68     3.97     0.64    0.10
u_steer                12.45   10.94   4.60     3.83     0.83    0.52
u_tensor               7.70    6.42    2.61     2.03     0.29    0.09
u_column_delay         7.28    1.67    2.48     0.80     0.24    0.33
u_accumulate           2.40    2.39    0.80     0.76     0.07    0.03
u_normalize            2.13    2.09    0.75     0.72     0.10    0.10
u_filter_window        1.90    2.06    0.65     0.70     0.09    0.09
u_line_buffer          1.62    1.60    0.89     0.84     0.55    0.50
u_axis_in              0.95    0.91    0.69     0.67     0.52    0.53
u_axis_out             0.91    0.89    0.62     0.60     0.45    0.44
u_tensor_window        0.86    0.93    0.29     0.30     0.03    0.01
the rest               0.37    0.36    0.36     0.35     0.31    0.31
=====================  ======  ======  =======  =======  ======  ======

The delay line fell from 7.28 to 1.67 mW at full load. At idle it rose from
0.24 to 0.33 mW; the cause was not examined. The weight array and the
tensor lost most of their idle power with the larger gates, which put fewer
gate clock pins and leaf buffers on the part of the tree that runs at idle.

Not run
-------

- A tree of another threshold, no double-width trunk rule, or other
  cluster sizes: the targets were met without them, and a slower tree
  would only move the arrival that the trim holds.
- Gating the remaining free-running registers (the delay lines' valid bits,
  the pointers, the configuration crossing's word): about 0.7 mW at idle
  together by the idle run's register group, not needed for the targets.
- ``pair_sum_2`` and ``trace_reciprocal`` as circular buffers (above).
