Release 1.4 run
===============

Release 1.4 is commit 7f4f828. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis, the layout with its spares, sign-off's slack run at 666.6 ps and
the ECO round, signed the base off under the release bars with
``signoff/skd.toml`` (740.7 ps) and ``signoff/skd_1500.toml`` (666.6 ps),
ran the project's own checks at both points, built the trial metal-only ECO
on the base, signed the trial off with ``signoff/skd_trial.toml`` and
``signoff/skd_trial_1500.toml``, and ran the trial's own checks. ``make
views`` followed in the same clone. The closing runs that wrote the record
are in ``runs/spares.rst`` and ``runs/metal_eco.rst``. The base's routed DEF
and netlist and the trial's DEF have the same checksums as the closing runs'
(base DEF ``4215cc38``, netlist ``68b11aad``; trial DEF ``1b35f553``).

Sign-off
--------

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  frozen       4 of 4 items passed, 91 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=64.026 period_ns=0.7407 setup_slack_ns=0.098898
    hold_slack_ns=0.011439 ... standard_cell_power_mw=44.272
  SIGNOFF PASS skd: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_1500.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  SIGNOFF PASS skd_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_trial.toml -j 4 --release
  PASS  frozen       9 of 9 items passed, 161 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS skd_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_trial_1500.toml -j 4 --release
  PASS  frozen       9 of 9 items passed, 163 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS skd_trial_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole run took 136 minutes (8,179 s).

``signoff/pending`` was empty.

=========================================  ==========================  ==========================  ======================
Figure                                     Base, 666.6 ps              Base, 740.7 ps              Release 1.3, 666.6 ps
=========================================  ==========================  ==========================  ======================
setup at SS, hold at FF (goals >= 6 ps)    +24.8 ps, +11.4 ps          +98.9 ps, +11.4 ps          +19.6, +11.3 ps
standard-cell energy a pixel (goal)        32.40 pJ (at most 34.5)     32.79 pJ                    32.37 pJ
standard-cell power (goal at 740.7 ps)     48.60 mW                    44.27 mW (at most 46.6)     48.56 mW
power, workload at TT                      68.72 mW, SRAMs 20.12 mW    64.03 mW, SRAMs 19.75 mW    68.69 mW
static drop, VDD and VSS                   0.77%, 0.75%                0.70%, 0.68%                0.77%, 0.80%
mutants, all and control                   86.7%, 95%                  86.7%, 100%                 86.7%, 95%
placed cells: design and spares            71,037 and 1,677            the same                    71,227, no spares
cell area, wire                            11,491 um2, 447,503 um      the same                    11,312 um2, 450,363 um
clock-pin slew at TT, port skew            40.2 ps, 12.2 ps            the same                    37.7 ps, 12.0 ps
frozen against release 1.0                 ports, pins, pin order,     the same                    the same
                                           outline kept
DRC beyond stock blocks                    none (98 of 486 windows)    the same                    the same
=========================================  ==========================  ==========================  ======================

The trial's frozen figures against the base DEF, the same at both points:

==============  =====  ==============================================
Figure          Value  Meaning
==============  =====  ==============================================
cells_added     0      no cell was added
cells_removed   0      no cell, filler or tap was removed
cells_resized   0      no cell changed size or flavour
cells_moved     0      no cell moved
nets_rerouted   9      the two new nets and the seven that lost or
                       gained a pin
==============  =====  ==============================================

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline and the layers M8, M9, V7 and V8. The trial's timing equals the
base's at both points (setup +98.9 and +24.8 ps, hold +11.4 ps), its
standard-cell power is 44.28 and 48.60 mW, and its wire 447,681 um.

Worst paths
~~~~~~~~~~~

The five worst setup paths of ``clk`` at SS at 666.6 ps, from sign-off's
timing report of the base (``timing/func/SS/setup.rpt`` of ``skd_1500``),
as ``scripts/worst_paths.py`` gives them. At 740.7 ps the same five paths
lead, each 74.1 ps better. The scan inputs, which led in release 1.3, now
have more than +27 ps.

==========  =======================================  ===================================  =====  ============
Slack (ps)  Start point                              End point                            Group  Arrival (ps)
==========  =======================================  ===================================  =====  ============
+24.8       u_tensor.gy[3][0]$_DFFE_PP_              u_tensor.yy_square[3][27]$_DFFE_PP_  clk    841.0
+25.7       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[3][13]$_DFFE_PP_         clk    843.9
+26.2       u_tensor.gy[3][0]$_DFFE_PP_              u_tensor.yy_square[3][22]$_DFFE_PP_  clk    840.0
+26.7       u_tensor.gy[3][0]$_DFFE_PP_              u_tensor.yy_square[3][21]$_DFFE_PP_  clk    838.2
+27.0       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[3][10]$_DFFE_PP_         clk    837.7
==========  =======================================  ===================================  =====  ============

The five worst hold paths at FF (``timing/func/FF/hold.rpt``); the shift
mode's report and the 740.7 ps run give the same five with the same
figures:

==========  =================================================================  ================================================================  =====  ============
Slack (ps)  Start point                                                        End point                                                         Group  Arrival (ps)
==========  =================================================================  ================================================================  =====  ============
+11.4       u_steer.u_root_recip.g_digit[4].g_carry.divisor_held[2]$_DFFE_PP_  u_steer.u_root_recip.g_digit[4].g_carry.triple_held[5]$_DFFE_PP_  clk    175.0
+11.5       u_weights.pair_sum_2[11][11]$_DFFE_PP_                             u_weights.pair_sum_2[11][12]$_DFFE_PP_                            clk    172.9
+11.5       u_weights.pair_sum_2[12][0]$_DFFE_PP_                              u_weights.pair_sum_2[12][11]$_DFFE_PP_                            clk    176.2
+11.5       u_weights.pair_sum_2[12][2]$_DFFE_PP_                              u_weights.pair_sum_2[12][9]$_DFFE_PP_                             clk    177.6
+11.5       u_weights.pair_sum_2[4][1]$_DFFE_PP_                               u_weights.pair_sum_2[4][0]$_DFFE_PP_                              clk    173.9
==========  =================================================================  ================================================================  =====  ============

Own checks
----------

``make checks`` passed on the release base at both points:

==========================================  ============================  ============================
Check                                       740.7 ps                      666.6 ps
==========================================  ============================  ============================
power, own run: full, quarter, idle         44.45, 15.99, 2.99 mW         48.79, 17.65, 3.29 mW
energy a cycle: full, quarter, idle         32.93, 11.85, 2.21 pJ         32.53, 11.77, 2.20 pJ
                                            (bars 12.9, 2.9 pJ)           (bars 12.9, 2.9 pJ)
quarter load, idle against full load        36.0%, 6.7% (bars 40%, 15%)   36.2%, 6.7%
quarter load against run 0's 14.39 pJ       82.3% (at most 90%)           81.8%
==========================================  ============================  ============================

Checks that do not depend on the period ran once: SLVT 25.8% of 72,714
cells with the spares (at most 35%); 96.3% of 14,262 clocked flip-flops
behind a clock gate, the 216 spare flip-flops and 27 spare gates apart (at
least 90%); scan flush 16 of 16 chains, 14,246 stages; four-state reset on
the RTL and the netlist; mean arrival of ``clk`` +2.8, +1.2 and +0.6 ps and
of ``ring_clk`` +2.6, +3.3 and +3.7 ps from release 1.1's at SS, TT and FF
(band 5 ps); floorplan and scan checks, 62.46% at the start; spare clusters
all present and fixed, every register within 14.86 um of a logic cluster and
38.76 um of a register cluster.

``make trial-checks`` passed on the trial, with the chain report and the
list of used spares that the stage wrote: 13,741 of 14,263 clocked
flip-flops behind a gate (96.3%, the clone among them; 215 spare flip-flops
and 27 spare gates apart, 2 spares taken into the design), SLVT 25.8%, 16
chains with chain 1 at 942 flushed with no bit wrong, and the mean
arrivals as the base's.

``make own-checks-fail``, run on the closing runs' base (the same DEF) after
commit 3d80414, failed every damaged copy: the SLVT-only netlist, the cut
chain, the undriven ``m_axis_tuser``, at each point the idle run with
full-load activity and every power figure doubled, the arrival reference
shifted 6 ps later and earlier, the untied and the misnamed spare flip-flop
in the cell check, the scan flush, the floorplan check and the route
checks, a tied spare listed as used, and the layout without cluster L41,
the only cover of 427 registers. Its first run stopped at the route
checks' damaged copy, whose target looked for the renamed spare's message
under its old number; commit 3d80414 mends the target, and release 1.4's
commit holds the old one (the target is not part of ``make signoff``).
``make metal-eco-fails`` refused the damaged patch for its timing
(-22.2 ps at 666.6 ps). ``make eq`` proved the base's final netlist with its
spares equal to the RTL.

Views
-----

``make views`` built every view of the release base at both points in the
same clone in 19 minutes (1,115 s) and passed every part of its check. The
spares lie under the abstract's cover, so its table of newly covered area
equals release 1.2's and 1.3's, and the LEF is unchanged for the SoC.

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view, 9
and the constraints                         constraint files
keep-out free on M1 to M5 in the LEF        pass
abstract against release 1.0's              pass: outline, 85 pins with 131
                                            shapes and keep-out equal
cover of M1 to M7 and the implant layers    pass: 0 um2 missing
newly covered against release 1.0           as in release 1.2: M1 4,957, M2
                                            4,594, M3 8,980, M4 8,698, M5
                                            24,882, M6 30,215, M7 36,817 um2
fresh session against sign-off, each mode,  pass, within 0.01 ps
corner and point, limit 1 ps
model against flat timing in the wrapper,   pass, largest difference 0.77 ps
limit 5 ps                                  (``scan_out[15]`` setup at TT, and
                                            ``m_axis_tvalid`` hold at SS)
mean clock arrival, each set and corner,    pass, clk +2.83 ps at SS, within
band 5 ps                                   3.73 ps everywhere
==========================================  ======================================

``make check-views-fails`` was run on the closing runs' views (the same
base DEF): each of its damaged copies failed its part.

CI
--

A dry run of ``make ci`` on a fresh clone of commit b2cccc7 (the release's
sources and flow; later commits change documents and records), under ``env
-i`` with the machine's ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE``, an empty ``HOME`` and ``CI=true``, passed in 933 s: the
generated ``design_1500.json``, the lock, sign-off's design, bench, coverage
and mutant checks at 740.7 ps and lock, design and bench at 666.6 ps, the
unit benches, synthesis, the flow through routing with its spares, the early
sign-off run, the floorplan check, the spare table and reach checks, and the
equivalence of the routed netlist.
