First whole sign-off run
========================

The first whole run of ``signoff run signoff/skd.toml`` read the routed
layout that ``make gds`` built at commit e23b75c (clock gates' test enables
on ``scan_en``), on four cores in about 25 minutes. Its verdict was
SIGNOFF FAIL, with 18 checks passed.

==========================  =========  ==========================================
Check                       Result     Cause
==========================  =========  ==========================================
lock, design, size,         pass
placement, grid, macros,
equiv, rtl, lvs, routing,
parasitics, corners,
slack, clocks, electrical,
sdc, constrained,
exceptions
bench, coverage, gatesim,   fail or    the testbench and its cases were being
mutants, power, ir, goals   error      rewritten in the working tree during the
                                       run, and did not build or did not match
structure                   fail       bits 15:12 of both TDATA ports were not
                                       listed as an unread input and a constant
                                       output
crossings                   open       control registers took each reset through
                                       the asynchronous clear of its synchronizer
drc                         fail       434 markers in two rules at the grid's
                                       via stacks
record                      error      runs/signoff.csv had no row yet
==========================  =========  ==========================================

Timing and the layout
---------------------

==============================  ===============
Figure                          Value
==============================  ===============
setup slack, func, SS           +19.99 ps
hold slack, func and shift, FF  +6.43 ps
clock latency                   251.6 ps
clock skew                      22.8 ps
port register skew              10.4 ps
clock-pin slew at TT            27.9 ps
placed cells                    73,738
utilization                     64.4%
router violations               0
wire length                     410,425 um
==============================  ===============

Report lines
------------

::

  FAIL  drc  3 of 5 items passed, 1464 s
    fail rule/M6.W.2: 351 of 'Max. vertical width of M6 : 640nm' at (158.95, 36.56) ...
    fail rule/V7.M7.EN.1: 83 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
  OPEN  crossings  5 of 6 items passed, 341 s
    fail reset/rst_n: ring_rst_n to u_ring.holding[0]: stage 1 of 2 (u_ring.holding[0]) must feed
    one flip-flop of its own clock and nothing else ... and 413 more

Diagnosis and what followed
---------------------------

The M6 markers are shapes 0.054 x 1.536 um at the M5 strap pitch across the
M8 straps, which are the M6 landing pads of the via stacks from M5 to M8.

The reset synchronizer's second stage, cleared asynchronously, drove the
synchronous resets of 417 control registers, so a reset's assertion reached
them at any time within a cycle. This is the hazard of design review row 16
in the core's own registers. The fix is a third stage without an asynchronous
clear in ``skd_reset_sync`` to feed the registers, with the immediate form
kept for the handshake outputs alone. It moves the first edge that acts after
a reset from the third to the fourth, so the interface specification and the
bench's reset runs change with it. A trial of that change passed every bench
run but the ring reset check of the third edge. It is not in the RTL yet, and
the crossing stays in signoff/pending.

The grid was reworked in flow/pdn.tcl (runs/pdn_drc.rst), after which the
drc check found no rule beyond those of stock blocks.

The structure entries were added to the sign-off configuration. The bench
group is judged again on a clean checkout.
