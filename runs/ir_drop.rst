Static drop: the flow's report and sign-off
===========================================

Two analyses give the static drop of release 1.2's layout (``base_eco``),
and they differ by a factor of six. The flow's final report prints 5.18% on
VDD and 4.89% on VSS, over the specification's 3%, while sign-off's ir
check passes with 0.82% and 0.61%. Both solve the same routed grid, fed at
the same M9 straps. The difference lies in the current that each analysis
draws from the grid, and in the supply that each divides by. Only sign-off
works at the specification's condition, which is the workload's power with
1.2 mW added for each SRAM. No check reads the flow's figure. Release
1.0's layout, which release 1.1 keeps, prints 5.40% and 4.54% at 144 mW in
the same report.

Figures and how they were made
------------------------------

- Flow: the final report stage (``do-6_report``) was run again on a copy of
  the layout after fill and printed the release's figures unchanged. Its
  analysis was then repeated in a separate script on the same copy, with
  the same libraries, constraints, extraction and layer values, changing
  one input at a time (cases 2 to 6 below). Case 1 gives the report's
  figures to the last digit.
- Sign-off: the ir and power checks of the release's closing run
  (``signoff/skd.toml``), from its report and its logs. It was not run
  again.
- Power by group at each corner with the workload's activity: the views'
  power reports of the same layout.

Every figure takes the SRAMs' power from their Liberty model, which sign-off
notes as an estimate.

Where the two analyses differ
-----------------------------

============  ====================================  ====================================
Item          Flow's final report                   Sign-off's ir check
============  ====================================  ====================================
Feed points   the net's pins, 24 M9 straps of the   "VDD over its 24 pin shapes on M9",
              full core height for each rail        the same for VSS
              (case 2 below)
Activity      none read, the timer's default        the workload (``test=workload``,
                                                    mode func)
Corner        SS libraries                          TT libraries
Current       132.2 mW / 0.63 V = 209.9 mA          62.3 mW / 0.70 V = 89.0 mA
SRAMs         10.1 mW, Liberty only                 19.75 mW, Liberty plus 12 x 1.2 mW
Supply        0.63 V (the platform's WC voltage)    0.70 V
Layers        M1 to M7 and vias from the            the same values for M1 to M7 and
              platform's layer values, M8 and M9    vias (M1 1.268 ohm a square, V1
              8.4 and 8.9 ohm/um, or 0.34 and 0.36  17.2 ohm a cut), M8 and M9 0.401
              ohm a square at the 0.04 um minimum   ohm a square
              width (``flow/final_report.tcl``)
Drop          worst cell pin on M1, in % of 0.63 V  worst cell pin on M1, in % of 0.70 V
              on both rails                         on both rails
Worst pin     ``_116393_`` (59.43, 33.21) um, in    ``clkbuf_0__016066_`` (6.48, 87.75)
              logic beside ``u_tensor``'s           and ``clkbuf_0__016074_`` (16.15,
              registers                             75.06), the clock roots
============  ====================================  ====================================

By group, the flow's current at SS with the default activity is 90.1 mW of
logic, 27.1 mW of registers, 4.9 mW of clock tree and 10.1 mW of SRAMs.
The workload at TT gives 16.2, 19.3, 7.0 and 19.75 mW. The default activity
thus puts 5.5 times the workload's power into the logic. The corner is not
what raises the flow's figure, because the workload draws 41.7 mW at SS and
47.9 mW at TT (Liberty SRAM power included).

The flow's figure taken apart
-----------------------------

All cases are the flow's analysis on the copy of ``base_eco``. Cases 4 and
5 set each instance's power to sign-off's instance report of the workload at
TT, with 1.2 mW added to each SRAM, and solve at 0.70 V.

====  ===========================================  ========  ===============  ===============
Case  Change                                       Power     VDD              VSS
====  ===========================================  ========  ===============  ===============
1     none (the final report's analysis)           132.2 mW  32.63 mV, 5.18%  30.78 mV, 4.89%
2     sources modeled from every pin (FULL)        132.2 mW  32.63 mV, 5.18%  30.78 mV, 4.89%
3     M8 and M9 at 0.401 ohm a square              132.2 mW  32.73 mV, 5.19%  30.89 mV, 4.90%
4     the workload's power at TT, 0.70 V           62.3 mW   6.09 mV, 0.87%   5.02 mV, 0.72%
5     case 4 with M8 and M9 at 0.401 ohm a square  62.3 mW   6.11 mV, 0.87%   5.04 mV, 0.72%
6     case 1 with ``clk`` at 666.6 ps              146 mW    35.5 mV, 5.64%   33.4 mV, 5.31%
n/a   sign-off's ir check                          62.3 mW   5.72 mV, 0.82%   4.25 mV, 0.61%
====  ===========================================  ========  ===============  ===============

The feed model and the M8 and M9 values move the result by 0.11 mV at most.
Case 4 puts the worst pin of each rail on the same clock root as sign-off
and comes within 0.37 mV on VDD and 0.77 mV on VSS. That remainder was not
traced. The solution is linear in the currents, so the factor of 5.4
between cases 1 and 4 on VDD (32.6 and 6.09 mV) splits into the total
current (209.9 against 89.0 mA, a factor of 2.36) and its spread over the
die (2.27). The flow's own spread, scaled to 89.0 mA, would give 13.8 mV.
On top of both, the flow divides by 0.63 V instead of 0.70 V.

At 666.6 ps
-----------

The estimates below scale each analysis' current by the period (740.7 /
666.6 = 1.111). That is an upper bound, because the 14.4 mW allowed for the
SRAMs and the 1.7 mW of leakage stay the same at the shorter period. Case 6
measures the flow's report at 666.6 ps on the same layout (146 mW, 5.64%),
below its scaled estimate of 5.76%. No workload run at 666.6 ps was made on
this layout, so the figures for the workload are estimates.

====  ===============================  ================  ===================
Rail  Analysis                         740.7 ps (run)    666.6 ps (estimate)
====  ===============================  ================  ===================
VDD   flow's report, default activity  5.18% (32.6 mV)   5.76% (36.3 mV)
VDD   flow's analysis, workload        0.87% (6.09 mV)   0.97% (6.77 mV)
VDD   sign-off                         0.82% (5.72 mV)   0.91% (6.35 mV)
VSS   flow's report, default activity  4.89% (30.8 mV)   5.43% (34.2 mV)
VSS   flow's analysis, workload        0.72% (5.02 mV)   0.80% (5.58 mV)
VSS   sign-off                         0.61% (4.25 mV)   0.68% (4.73 mV)
====  ===============================  ================  ===================

At the specification's condition no part of the grid comes near 3% at
666.6 ps. The worst pins are the clock roots at about 0.9% on VDD and 0.7%
on VSS, and 99% of sign-off's cell pins see 3.1 mV (0.44%) or less at
740.7 ps. About 2.1 points on VDD and 2.3 points on VSS would be left for
the SoC's share of the limit. The flow's report stays over 3% at both
periods, because it rests on 2.4 times the workload's current, most of it
in the logic.

Release 1.3's layout
--------------------

The layout closed at 666.6 ps (the closing run of runs/speed_grade.rst)
was judged by sign-off at both points, which measures the workload at
666.6 ps that the estimates above scale to:

====  ==========================================  ================  ================
Rail  Analysis                                    740.7 ps          666.6 ps
====  ==========================================  ================  ================
VDD   sign-off (``skd``, ``skd_1500``)            0.70% (4.87 mV)   0.77% (5.36 mV)
VSS   sign-off                                    0.72% (5.07 mV)   0.80% (5.59 mV)
VDD   flow's final report, default activity, SS   n/a               8.65%
VSS   flow's final report                         n/a               8.51%
====  ==========================================  ================  ================

Sign-off's worst pins are a leaf clock buffer on VDD
(``clkbuf_leaf_0__016055_``) and a logic cell on VSS at both points. At
666.6 ps the measured 0.77% and 0.80% lie near the estimate of 0.91% and
0.68% made on release 1.2's layout, and about 2.2 points of the 3% limit
stay for the SoC on each rail. The flow's report rises to 174 mW at
666.6 ps (release 1.2's layout: 132 mW at 740.7 ps), almost all of it in
the logic under the default activity (123 mW against 90 mW), which follows
the shorter period and the 1,665 more cells; its figure stays no judge of
the grid, for the reasons above.

Not run
-------

- Sign-off's ir and power checks with ``signoff/skd_1500.toml`` on release
  1.2's layout (they were run on release 1.3's, above).
- The source of the remainder between case 4 and sign-off.
- The flow's analysis at TT with the default activity.
- Current density, which neither analysis judges.
