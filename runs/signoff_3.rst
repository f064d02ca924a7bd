Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
54d9d56 with an empty build folder. It synthesized the RTL, built the layout
through detailed routing and the GDS, timed it with sign-off's slack check,
ran the ECO round on the routed database and streamed its GDS, all in
8 minutes on eight threads. The whole sign-off of that layout took
36 minutes on four cores, and the project's own checks another 6. The
verdict was SIGNOFF PASS with 28 checks passed and six that had nothing to
judge, and the run wrote its figures to runs/signoff.csv. A first attempt
in the same clone had asked for ``--release`` and ``--record`` together,
which the command refuses. The second attempt rebuilt nothing.

The run closes the outline and the hold margin. The die is now a fixed
setting of the floorplan, and the locked outline goal holds it to 46,700 to
46,800 um2. The scan chains keep each clock gate's flip-flops together, and
the ECO round adds delay where sign-off's own timing leaves less than 9 ps of
hold (runs/hold_closure.rst).

=======================================  ==============  ==============
Figure                                   Second run      Third run
=======================================  ==============  ==============
setup slack, func, SS                    +22.7 ps        +21.6 ps
setup slack, func, TT and FF             +146.4, +198.3  +126.7, +183.4
hold slack, func and shift, FF           +3.2 ps         +11.2 ps
hold slack, func and shift, TT           +10.2 ps        +16.8 ps
hold slack, func and shift, SS           +19.8 ps        +27.2 ps
die area                                 46,771 um2      46,771 um2
                                                         (goal met)
placed cells                             71,654          71,843
utilization                              63.5%           63.6%
cell area                                11,215 um2      11,230 um2
wire length                              406,451 um      412,528 um
clock latency, SS                        231.4 ps        235.5 ps
clock skew                               31.0 ps         22.2 ps
port register skew, SS                   18.9 ps         12.7 ps
clock-pin slew, TT                       28.0 ps         27.6 ps
power, workload at TT                    72.1 mW         72.3 mW
power of the SRAMs                       19.8 mW         19.8 mW
static drop, VDD and VSS                 0.81%, 1.01%    0.87%, 0.84%
DRC beyond stock rules                   none            none
bench pixels a cycle, latency            1.0, 51         1.0, 51
coverage, lines and branches             100%, 100%      100%, 100%
mutants, all and control                 86.7%, 100%     86.7%, 100%
=======================================  ==============  ==============

Report lines::

  PASS  slack        39 of 39 items passed, 942 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 2423 of 44400 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2113 s
          note: 42365 markers lie in 15 rules that stock blocks break too, and are not judged
  figures: ... die_area_um2=46771 ... setup_slack_ns=0.021567 hold_slack_ns=0.011213
  SIGNOFF PASS skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  goals die_area_um2/min 46771 (at least 46700)
  goals die_area_um2/max 46771 (at most 46800)

Own checks
----------

``make checks`` ran after sign-off in the same clone.

========================================  =================================
Own check                                 Result
========================================  =================================
SLVT share of cells                       18.2% of 71,843 (at most 35%)
flip-flops behind a clock gate            96.5% of 14,233 (at least 90%)
scan flush, in the four-state simulator   16 chains, 0 of 128 bits wrong
                                          in each
four-state reset, RTL and final netlist   pass
idle and quarter load against full load   8.1% and 37.3% (at most 15% and
                                          40%)
floorplan and scan checks                 pass, 62.08% at the start
========================================  =================================

The SLVT share rose from 15.6% to 18.2%, since the ECO round swapped
threshold voltages on setup paths.

Compare points on random cycles
-------------------------------

Sign-off's rtl check proved the next state of 11,822 of the 14,245
registers. The other 2,423 compare points rest on 20,000 random cycles.
The check's point list gives them by unit.

================  ========
Unit              Points
================  ========
``u_weights``     1,139
``u_tensor``      718
``u_accumulate``  283
``u_steer``       281
``u_axis_out``    2
Total             2,423
================  ========

They are the register bits of the arithmetic, the products and sums of the
tensor, steering, weights and accumulation, which the register-by-register
sweep does not settle. The project's equivalence job does not pair
registers. It proves the final netlist of this run equal to the RTL at
every output and every SRAM pin, with ``scan_en`` held at 0 and no compare
point left open (``make eq`` on the ECO round's netlist, 27 s). It covers
these registers through what they drive, and says nothing of a bit that no
output reads.

Not run
-------

The run leaves out nothing that sign-off offers for this design. DRC ran
on 98 of the die's 486 windows, as the command draws them. The SRAM's
timing and power rest on its typical-only view and abstract model and are
estimates.
