Release 1.3 run
===============

Release 1.3 is commit 4f18e97. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis, the layout, sign-off's slack run at 666.6 ps and the ECO round
with its clock trim, signed the layout off under the release bars with
``signoff/skd.toml`` (740.7 ps) and then ``signoff/skd_1500.toml``
(666.6 ps), and ran the project's own checks at both points. ``make views``
followed in the same clone. The closing run that wrote the record was
``make signoff SIGNOFF_FLAGS=--record`` in the working build of commit
6135f2b, whose sources and flow equal those of 4f18e97 (the commits between
them change documents, the own checks, the views and the record). The
routed DEF and netlist of the release run have the same checksums as those
of the closing run.

Sign-off
--------

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  frozen       4 of 4 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=63.997 period_ns=0.7407 setup_slack_ns=0.093666
    hold_slack_ns=0.011325 ... standard_cell_power_mw=44.243
  SIGNOFF PASS skd: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_1500.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  frozen       4 of 4 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=68.689 period_ns=0.6666 setup_slack_ns=0.019566
    hold_slack_ns=0.011325 ... standard_cell_energy_pj=32.373
  SIGNOFF PASS skd_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty.

=========================================  ==========================  ==========================  ==============
Figure                                     Release 1.3, 666.6 ps       Release 1.3, 740.7 ps       Release 1.2
=========================================  ==========================  ==========================  ==============
setup at SS, hold at FF (goals >= 6 ps)    +19.6 ps, +11.3 ps          +93.7 ps, +11.3 ps          +21.3, +10.9 ps
standard-cell energy a pixel (goal)        32.37 pJ (at most 34.5)     32.77 pJ                    31.53 pJ
standard-cell power (goal at 740.7 ps)     48.56 mW                    44.24 mW (at most 46.6)     42.57 mW
power, workload at TT                      68.69 mW, SRAMs 20.12 mW    64.00 mW, SRAMs 19.75 mW    62.32 mW
static drop, VDD and VSS                   0.77%, 0.80%                0.70%, 0.72%                0.82%, 0.61%
mutants, all and control                   86.7%, 95%                  86.7%, 100%                 86.7%, 100%
placed cells, cell area                    71,227, 11,312 um2          the same                    69,562, 11,133 um2
wire                                       450,363 um                  the same                    447,457 um
clock-pin slew at TT, port skew            37.7 ps, 12.0 ps            the same                    39.1, 16.1 ps
frozen against release 1.0                 ports, pins, pin order,     the same                    the same
                                           outline kept
coverage                                   100% lines, 100% branches   the same                    the same
DRC beyond stock blocks                    none (98 of 486 windows)    the same                    the same
=========================================  ==========================  ==========================  ==============

Worst paths
~~~~~~~~~~~

The five worst setup paths of ``clk`` at SS at 666.6 ps, from sign-off's
timing report (``timing/func/SS/setup.rpt`` of ``skd_1500``), as
``scripts/worst_paths.py`` gives them; the arrival counts from the launching
clock edge. The scan inputs keep the pixel output side's 370 ps in the
functional mode. At 740.7 ps the same five paths lead, each 74.1 ps
better.

==========  ==========================  ==========================================  =====  ============
Slack (ps)  Start point                 End point                                   Group  Arrival (ps)
==========  ==========================  ==========================================  =====  ============
+19.6       scan_in[13]                 u_line_buffer.access_address[48]$_DFFE_PP_  clk    832.6
+22.0       scan_in[7]                  u_line_buffer.access_address[22]$_DFFE_PP_  clk    825.2
+22.5       m_axis_tready               u_axis_out.fifo_count[0]$_SDFF_PP0_         clk    824.5
+24.5       u_steer.dx[3][3]$_DFFE_PP_  u_steer.dx_cross_4[16]$_DFFE_PP_            clk    834.3
+24.6       scan_in[4]                  u_line_buffer.access_address[13]$_DFFE_PP_  clk    831.0
==========  ==========================  ==========================================  =====  ============

The five worst hold paths at FF (``timing/func/FF/hold.rpt``; the shift
mode's report gives the same five, and the 740.7 ps run the same figures):

==========  ==================================================================  ====================================================================  =====  ============
Slack (ps)  Start point                                                         End point                                                             Group  Arrival (ps)
==========  ==================================================================  ====================================================================  =====  ============
+11.3       u_steer.trace_1[32]$_DFFE_PP_                                       u_steer.trace_1[29]$_DFFE_PP_                                         clk    181.3
+11.3       u_weights.pair_sum_2[14][11]$_DFFE_PP_                              u_weights.pair_sum_2[14][8]$_DFFE_PP_                                 clk    175.6
+11.4       u_steer.u_trace_recip.g_digit[5].g_carry.triple_held[0]$_DFFE_PP_   u_steer.u_trace_recip.g_digit[5].g_carry.remainder_held[0]$_DFFE_PP_  clk    181.1
+11.4       u_steer.u_trace_recip.g_digit[6].g_carry.divisor_held[0]$_DFFE_PP_  u_steer.u_trace_recip.g_digit[6].g_carry.triple_held[0]$_DFFE_PP_     clk    179.5
+11.4       u_tensor_window.out_window[39]$_DFF_P_                              u_tensor_window.out_window[184]$_DFF_P_                               clk    176.0
==========  ==================================================================  ====================================================================  =====  ============

Own checks
----------

``make checks`` passed on the release layout at both points, in the 75
minutes of the run with both sign-offs (4,517 s).

==========================================  ============================  ============================
Check                                       740.7 ps                      666.6 ps
==========================================  ============================  ============================
power, own run: full, quarter, idle         44.52, 15.85, 2.76 mW         48.86, 17.49, 3.04 mW
energy a cycle: full, quarter, idle         32.97, 11.74, 2.04 pJ         32.57, 11.66, 2.02 pJ
                                            (bars 12.9, 2.9 pJ)           (bars 12.9, 2.9 pJ)
quarter load, idle against full load        35.6%, 6.2% (bars 40%, 15%)   35.8%, 6.2%
quarter load against run 0's 14.39 pJ       81.6% (at most 90%)           81.0%
==========================================  ============================  ============================

Checks that do not depend on the period ran once: SLVT 27.4% of 71,227
cells (at most 35%); 96.3% of 14,262 flip-flops behind a clock gate (at
least 90%); scan flush 16 of 16 chains, 14,246 stages (chain 0 940, chains
1 to 14 941, chain 15 132); four-state reset on the RTL and the netlist;
mean arrival of ``clk`` +4.2, +3.5 and +3.2 ps and of ``ring_clk`` -0.5,
+0.8 and +1.4 ps from release 1.1's at SS, TT and FF (band 5 ps); floorplan
and scan checks, 62.46% at the start.

The damaged inputs of the own checks (``make own-checks-fail``) were run on
the closing run's layout, which is the same: the SLVT-only netlist, the cut
chain, the undriven ``m_axis_tuser``, at each point the idle run with
full-load activity and every power figure doubled (which fails both energy
bars), and the arrival reference shifted 6 ps later and earlier each
failed. The first run of that target stopped at the arrival copy: with
``clk`` 4.2 ps late at SS, the reference moved 6 ps later failed only on
``ring_clk``, and the target expected ``clk`` at SS to fail; since commit
18433c7 it moves the reference both ways and asks each clock and corner to
fail against one of them, as the views' check does.

``make eq`` with the release layout's final netlist (``EQ_NETLIST`` naming
``6_final.v`` of the closing run, the same file) proved it equal to the RTL
at every output and SRAM pin in 24 s.

Views
-----

``make views`` built every view of the release layout at both points in
15 minutes (925 s) and passed every part of its check. Its abstract and its
table of newly covered area equal those of release 1.2's views, since the
cover is held.

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view, 9
and the constraints                         constraint files (func and shift at
                                            740.7 ps, func at 666.6 ps, three
                                            corners each)
keep-out free on M1 to M5 in the LEF        pass
abstract against release 1.0's              pass: outline, 85 pins with 131
                                            shapes and keep-out equal
cover of M1 to M7 and the implant layers    pass: 0 um2 missing
newly covered against release 1.0           as in release 1.2: M1 4,957, M2
                                            4,594, M3 8,980, M4 8,698, M5
                                            24,882, M6 30,215, M7 36,817 um2
fresh session against sign-off, each mode,  pass, within 0.01 ps; each
corner and point, limit 1 ps                functional file's clk period equals
                                            its report's (740.70, 666.60 ps)
model against flat timing in the wrapper,   pass, largest difference 1.00 ps
limit 5 ps                                  (``ring_sdo`` hold at SS, func, at
                                            both points)
mean clock arrival, each set and corner,    pass, clk +4.18 ps at SS, within
band 5 ps                                   4.2 ps everywhere
==========================================  ======================================

``make check-views-fails`` was run on the closing run's views (the same
layout): each damaged copy failed its part, the three of the 666.6 ps point
among them (its SS constraints with a 740.7 ps clock, its views checked
against the 740.7 ps report, and its SS model with an arc shifted by
10 ps).

CI
--

A dry run of ``.ci/run`` on a fresh clone of commit 18433c7 (release 1.3
with the line buffer's unit bench and the documents after it), under
``env -i`` with the machine's ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE``, an empty ``HOME`` and ``CI=true``, in a folder beside the
locked files, passed in 981 s: the generated ``design_1500.json`` matched
its generator, the lock matched, sign-off's design, bench, coverage and
mutant checks at 740.7 ps and its lock, design and bench at 666.6 ps (16
bench items, latency 51, one pixel a cycle), the unit benches with the
delay line's and the line buffer's damaged copies and the four-state run,
synthesis, the flow through routing, the early sign-off run, the floorplan
check and the equivalence of the routed netlist. A dry run on fddaa75
passed in 934 s.
