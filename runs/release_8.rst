Release 1.6 run
===============

Release 1.6 is commit a268f21. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis, release 1.4's base layout with its spares, sign-off's slack run
at 666.6 ps and the ECO round, signed the base off under the release bars
at both points and ran its own checks; it then built release 1.5's copy,
its synthesis and the highlight change on the base, signed it off at both
points and ran its own checks; then it built the 5x5 derivative from the
copy with ``SKD_KERNEL=5`` (its cases at R = 2, synthesis, layout, slack run
at 740.7 ps and ECO round), signed it off with ``signoff/skd5.toml`` and
ran its own checks. ``make views`` and ``make skd5-views`` followed in the
same clone. ``make signoff`` took 13,240 s, ``make views`` 1,353 s and ``make skd5-views`` 809 s. ``make views`` ran beside the derivative's sign-off run, while no other make step of the release run was going.

The 7x7 macro is release 1.5's: its synthesized netlist (``a24f00cb``),
base DEF and netlist (``4215cc38``, ``68b11aad``) and ECO DEF and netlist
(``c9a7cc86``, ``eb9320da``) have release 1.5's checksums. The
derivative's DEF and netlist equal those of its closing run
(``runs/derivative_5x5.rst``): DEF ``9e1714d6``, netlist
``224de7fb``, synthesized netlist ``26539449``.

Sign-off
--------

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  SIGNOFF PASS skd: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_1500.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  SIGNOFF PASS skd_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/skd_highlight.toml -j 4 --release
  SIGNOFF PASS skd_highlight: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/skd_highlight_1500.toml -j 4 --release
  SIGNOFF PASS skd_highlight_1500: 31 passed; not applicable: antenna, rebuilt, levels

  signoff run signoff/skd5.toml -j 4 --release
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 276 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS skd5: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed in every run, with every figure of
``runs/signoff.csv`` measured and within 2%. ``signoff/pending`` held one
row of the project's own, ``highlight_eq``, which names no sign-off check.

=========================================  ====================  ====================  ====================
Figure                                     7x7 ECO, 666.6 ps     7x7 ECO, 740.7 ps     5x5, 740.7 ps
=========================================  ====================  ====================  ====================
setup at SS, hold at FF (goals >= 6 ps)    +24.8, +11.4 ps       +98.9, +11.4 ps       +22.1, +11.4 ps
standard-cell power at TT                  48.64 mW              44.31 mW              34.24 mW
SRAMs at TT (estimate)                     20.12 mW              19.75 mW              19.76 mW
static drop, worst rail                    0.77%                 0.70%                 0.73%
mutants, all and control                   86.7%, 95%            86.7%, 100%           86.7%, 100%
faults                                     6 of 6                6 of 6                9 of 9
placed cells                               72,714                72,714                56,086
wire                                       448,955 um            448,955 um            358,337 um
clock-pin slew at TT, port skew            40.2, 12.3 ps         40.2, 12.3 ps         39.4, 8.9 ps
=========================================  ====================  ====================  ====================

The base's figures at both points equal release 1.5's run (``runs/release_7.rst``).

The derivative's five worst setup paths at SS and hold paths at FF,
functional mode, from sign-off's reports:

==========  =======================================  ============================  =====  ============
Slack (ps)  Start point                              End point                     Group  Arrival (ps)
==========  =======================================  ============================  =====  ============
+22.1       u_tensor_window.out_window[192]$_DFF_P_  u_tensor.gx[2][14]$_DFFE_PP_  clk    905.3
+24.0       u_tensor_window.out_window[157]$_DFF_P_  u_tensor.gy[4][13]$_DFFE_PP_  clk    908.1
+24.2       u_tensor_window.out_window[192]$_DFF_P_  u_tensor.gx[2][13]$_DFFE_PP_  clk    900.4
+25.2       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[1][12]$_DFFE_PP_  clk    903.2
+25.4       u_tensor_window.out_window[120]$_DFF_P_  u_tensor.gy[3][14]$_DFFE_PP_  clk    906.4
==========  =======================================  ============================  =====  ============

==========  =================================================================  ==================================================================  =====  ============
Slack (ps)  Start point                                                        End point                                                           Group  Arrival (ps)
==========  =================================================================  ==================================================================  =====  ============
+11.4       u_steer.u_root_recip.g_digit[4].g_carry.divisor_held[2]$_DFFE_PP_  u_steer.u_root_recip.g_digit[4].g_carry.divisor_held[1]$_DFFE_PP_   clk    166.3
+11.4       u_steer.u_trace_recip.g_digit[7].g_carry.triple_held[0]$_DFFE_PP_  u_steer.u_trace_recip.g_digit[7].g_carry.divisor_held[0]$_DFFE_PP_  clk    169.8
+11.5       u_steer.u_root_recip.g_digit[5].g_carry.divisor_held[2]$_DFFE_PP_  u_steer.u_root_recip.g_digit[5].g_carry.divisor_held[1]$_DFFE_PP_   clk    165.3
+11.5       u_tensor.gy[2][4]$_DFFE_PP_                                        u_tensor.gy[2][14]$_DFFE_PP_                                        clk    165.5
+11.5       u_tensor.gy[4][3]$_DFFE_PP_                                        u_tensor.gx[4][0]$_DFFE_PP_                                         clk    166.4
==========  =================================================================  ==================================================================  =====  ============

Own checks and views
--------------------

The own checks of the three layouts passed in the run: the base's and the
ECO layout's as in release 1.5 (SLVT 25.8%, 96.3% of flip-flops gated,
scan flush, four-state reset, power at both points, arrivals, floorplan and
spares; quarter load 36.0% and idle 6.7% and 6.8% of full load at
740.7 ps), and the derivative's (``make skd5-checks``: SLVT 18.1%, 95.6%
gated, the 16 chains flushed, four-state reset on the copy's RTL with the
define and on the netlist, full load 34.58 mW, quarter load 36.7% and idle
7.5% of it, floorplan and scan check, spare table and reach).

``make views`` passed on the 7x7 ECO layout (``VIEWS PASS: ports keepout
release cover wrapper slack arrivals``, models within 0.77 ps of flat
timing, the abstract equal to the base layout's). ``make skd5-views``
passed on the derivative's layout in 809 s (``VIEWS PASS: ports keepout
outline cover wrapper slack rename``): every view named ``skd5_top`` and
equal to the one written under the module's name but for the name, the
abstract equal to the die with the keep-out box of 55.026 x 46.440 um,
the cover complete, and the models within 1.26 ps of flat timing.
