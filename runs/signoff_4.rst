Fourth whole sign-off run
=========================

The layout changed with commit edcd43d, which puts each port's buffer
beside its pin, the north pins above the gaps of the macro row, and a
buffer before each held input of the reset bypass cells
(runs/views_models.rst). ``make signoff SIGNOFF_FLAGS=--record`` then ran in
the working build of that commit, after the flow, sign-off's slack check of
the routed layout and the ECO round had been built there by ``make eco``.
The whole sign-off took 38 minutes with the project's own checks. The
verdict was SIGNOFF PASS with 28 checks passed and six that had nothing to
judge, and the run wrote its figures to runs/signoff.csv. The release run
rebuilt the same layout in a fresh clone (runs/release_2.rst).

Before the ECO round, sign-off's slack check gave +19.2 ps of setup and
+3.9 ps of hold on the routed layout, against +9.5 and +2.7 ps for the
layout of the third run. The ECO round added 429 hold buffers, against 915
then.

=======================================  ==============  ==============
Figure                                   Third run       Fourth run
=======================================  ==============  ==============
setup slack, func, SS                    +21.6 ps        +20.6 ps
setup slack, func, TT and FF             +126.7, +183.4  +126.3, +181.6
hold slack, func and shift, FF           +11.2 ps        +11.2 ps
hold slack, func and shift, TT           +16.8 ps        +17.0 ps
hold slack, func and shift, SS           +27.2 ps        +28.1 ps
die area                                 46,771 um2      46,771 um2
                                         (goal met)      (goal met)
placed cells                             71,843          70,602
utilization                              63.6%           63.2%
cell area                                11,230 um2      11,078 um2
wire length                              412,528 um      418,192 um
clock latency, SS                        235.5 ps        243.9 ps
clock skew                               22.2 ps         31.4 ps
port register skew, SS                   12.7 ps         11.5 ps
clock-pin slew, TT                       27.6 ps         26.3 ps
power, workload at TT                    72.3 mW         71.6 mW
power of the SRAMs                       19.8 mW         19.8 mW
static drop, VDD and VSS                 0.87%, 0.84%    0.77%, 0.76%
DRC beyond stock rules                   none            none
bench pixels a cycle, latency            1.0, 51         1.0, 51
coverage, lines and branches             100%, 100%      100%, 100%
mutants, all and control                 86.7%, 100%     86.7%, 100%
=======================================  ==============  ==============

Report lines::

  PASS  slack        39 of 39 items passed, 550 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  rtl          7 of 7 items passed, 1219 s
          note: not a full proof: 2415 of 44400 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1897 s
  PASS  electrical   13 of 13 items passed, 548 s
  figures: ... setup_slack_ns=0.020616 hold_slack_ns=0.011214 ...
  SIGNOFF PASS skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  electrical port_buffers 0 ports meet logic with no buffer or pad between
  ir drop/VDD 0.77371 % (at most 3), 5.42 mV at clkbuf_leaf_26_clk (9.882, 45.09)
  drc note 40430 markers lie in 14 rules that stock blocks break too, and are not judged

Own checks
----------

``make checks`` ran after sign-off in the same build.

========================================  =================================
Own check                                 Result
========================================  =================================
SLVT share of cells                       17.5% of 70,602 (at most 35%)
flip-flops behind a clock gate            96.5% of 14,233 (at least 90%)
scan flush, in the four-state simulator   16 chains, 0 of 128 bits wrong
                                          in each
four-state reset, RTL and final netlist   pass
idle and quarter load against full load   7.9% and 37.3% (at most 15% and
                                          40%)
floorplan and scan checks                 pass, 62.08% at the start
========================================  =================================

The project's equivalence job (``make eq`` on the final netlist, with
scan_en held low and the scan outputs left out) then proved the layout's
netlist equal to the RTL at every output and SRAM pin in 26 s, with the
registers free and the twelve SRAMs compared at their pins.

The clock skew rose from 22.2 to 31.4 ps and stays inside sign-off's
clock check. Its cause was not examined. This run was not made in a fresh
clone, so it rests on the build folder's content stamps for what it did not
rebuild; the release run covers that.
