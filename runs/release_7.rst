Release 1.5 run
===============

Release 1.5 is commit c71fce9. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis, release 1.4's base layout with its spares, sign-off's slack run
at 666.6 ps and the ECO round, signed the base off under the release bars
with ``signoff/skd.toml`` (740.7 ps) and ``signoff/skd_1500.toml``
(666.6 ps) and ran its own checks; it then applied ``eco/highlight.patch``
to a copy, synthesized the copy, built the highlight change on the base by
the metal-only ECO stage, signed it off with ``signoff/skd_highlight.toml``
and ``signoff/skd_highlight_1500.toml`` and ran its own checks with the
copy's bench and cases. ``make views`` followed in the same clone, on the
ECO layout. The closing runs that wrote the record are in
``runs/highlight_eco.rst``. The base's routed DEF and netlist have release
1.4's checksums (DEF ``4215cc38``, netlist ``68b11aad``), and the ECO
layout's DEF and netlist and the copy's netlist equal the closing runs'
(ECO DEF ``c9a7cc86``, netlist ``eb9320da``).

Sign-off
--------

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  SIGNOFF PASS skd: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_1500.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  SIGNOFF PASS skd_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_highlight.toml -j 4 --release
  PASS  frozen       9 of 9 items passed
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       6 of 6 items passed
  SIGNOFF PASS skd_highlight: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/skd_highlight_1500.toml -j 4 --release
  PASS  frozen       9 of 9 items passed
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       6 of 6 items passed
  SIGNOFF PASS skd_highlight_1500: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed in all four runs, with every figure of
``runs/signoff.csv`` measured and within 2%. ``signoff/pending`` held one
row of the project's own, ``highlight_eq`` (the own equivalence job on the
ECO netlist, undecided), which names no sign-off check.

=========================================  ==========================  ==========================  ==========================
Figure                                     ECO, 666.6 ps               ECO, 740.7 ps               Base, 666.6 / 740.7 ps
=========================================  ==========================  ==========================  ==========================
setup at SS, hold at FF (goals >= 6 ps)    +24.8 ps, +11.4 ps          +98.9 ps, +11.4 ps          +24.8 / +98.9 ps, +11.4 ps
standard-cell energy a pixel (goal)        32.42 pJ (at most 34.5)     32.82 pJ                    32.40 / 32.79 pJ
standard-cell power (goal at 740.7 ps)     48.64 mW                    44.31 mW (at most 46.6)     48.60 / 44.27 mW
power, workload at TT                      68.76 mW, SRAMs 20.12 mW    64.06 mW, SRAMs 19.75 mW    68.72 / 64.03 mW
static drop, VDD and VSS                   0.77%, 0.75%                0.70%, 0.68%                the same
mutants, all and control                   86.7%, 95%                  86.7%, 100%                 the same
faults of the change                       6 of 6 failed the bench     6 of 6                      none
placed cells                               71,037 design cells, 49     the same                    71,037 and 1,677 spares
                                           spares used, 1,628 left
wire                                       448,955 um                  the same                    447,503 um
clock-pin slew at TT, port skew            40.2 ps, 12.3 ps            the same                    40.2 ps, 12.2 ps
DRC beyond stock blocks                    none                        none                        none
=========================================  ==========================  ==========================  ==========================

The ECO layout's frozen figures against the base DEF, the same at both
points:

==============  =====  ==============================================
Figure          Value  Meaning
==============  =====  ==============================================
cells_added     0      no cell was added
cells_removed   0      no cell, filler or tap was removed
cells_resized   0      no cell changed size or flavour
cells_moved     0      no cell moved
nets_rerouted   117    the new nets, the nets that lost or gained a
                       pin, and the spares' tie nets
==============  =====  ==============================================

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline and the layers M8, M9, V7 and V8.

The five worst setup paths of ``clk`` at SS at 666.6 ps, from sign-off's
timing report of the ECO layout (``timing/func/SS/setup.rpt`` of
``skd_highlight_1500``), as ``scripts/worst_paths.py`` gives them; they are
the base's. At 740.7 ps the same five paths lead, each 74.1 ps better.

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
+11.5       u_weights.pair_sum_2[12][0]$_DFFE_PP_                              u_weights.pair_sum_2[12][11]$_DFFE_PP_                            clk    176.6
+11.5       u_weights.pair_sum_2[12][2]$_DFFE_PP_                              u_weights.pair_sum_2[12][9]$_DFFE_PP_                             clk    177.9
+11.5       u_weights.pair_sum_2[4][1]$_DFFE_PP_                               u_weights.pair_sum_2[4][0]$_DFFE_PP_                              clk    173.9
==========  =================================================================  ================================================================  =====  ============

Own checks
----------

The base's own checks (``make checks``) passed as in release 1.4: quarter
load 11.85 / 11.77 pJ a cycle (82.3% / 81.8% of run 0's), floorplan and
scan check, spare reach 14.86 and 38.76 um. The ECO layout's own checks
(``make highlight-checks``, with the copy's bench and cases) passed:

- cells 72,714, SLVT 25.8%; 13,740 of 14,270 clocked flip-flops behind a
  clock gate (96.3%, the eight flags ungated), 49 spares taken into the
  design;
- scan flush of 16 chains, chain 13 at 949, 0 of 128 bits wrong on each;
- four-state reset on the copy's RTL and on the ECO netlist;
- power at 740.7 ps: full 44.488 mW (32.952 pJ a cycle), quarter 16.017 mW
  (11.864 pJ, 36.0%), idle 3.004 mW (2.225 pJ, 6.8%); at 666.6 ps: full
  48.831 mW (32.551 pJ), quarter 17.680 mW (11.786 pJ, 36.2%), idle
  3.310 mW (2.207 pJ, 6.8%); quarter load 82.4% and 81.9% of run 0's;
- mean clock arrival against release 1.1's: ``clk`` +2.9 / +1.3 / +0.6 ps,
  ``ring_clk`` +2.6 / +3.3 / +3.7 ps at SS / TT / FF;
- floorplan and scan check (16 chains of 132 to 949 flip-flops), spare
  reach 14.86 and 38.76 um by cluster.

``make signoff`` took 170 minutes (10,175 s).

Views
-----

``make views`` ran in the same clone on the ECO layout. A first pass with
``make -k``, started while the 666.6 ps sign-off of the ECO was still
running, built every view that needs only the 740.7 ps report (880 s) and
stopped at the speed grade's constraints for want of that report; the
second pass, after the run, built the rest and the check (309 s):

::

  VIEWS PASS: ports keepout release cover wrapper slack arrivals
  the abstract of the ECO layout equals the base layout's

The models lie within 0.77 ps of flat timing at every port, the
constraints within 0.00 ps of sign-off at both points, the cover is
complete and its newly covered area equals release 1.2's table in the
integration notes, and ``make check-highlight-lef`` found the abstract
equal to the one that the same script writes from the base layout.
