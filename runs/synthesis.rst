Synthesis of the full RTL
=========================

The first complete RTL (commit 449ca41) was synthesized by ``make synth``
with four threads in 9 s. The netlist has 61,900 cells, of which 14,229 are
flip-flops, and 26,011 um2 of area with the twelve SRAMs. The project's cell
check gives 19.0% of the cells in SLVT and 96.6% of the flip-flops behind a
clock gate.

Window size
-----------

A second run had ``KERNEL`` set to 5 in a copy of the package and was
otherwise the same. It gave 47,414 cells, 23.4% fewer, close to the quarter
that the plan estimates. The saving lies in the units that the filter window
sizes.

===================  ==========  ==========
Flip-flops           KERNEL 7    KERNEL 5
===================  ==========  ==========
weights              2,697       1,383
column delay         2,376       1,728
filter window        592         364
accumulation         380         224
all others           8,184       8,184
total                14,229      11,883
===================  ==========  ==========

Scan, the clock tree, hold buffers and timing repair add to the synthesized
count before the layout is placed, so the 61,900 cells of the 7x7 window are
the count nearer the 80,000 placed cells that the plan estimates. ``KERNEL``
stays at 7.

Timing
------

Synthesis's estimate of the layout misses the 740.7 ps clock by 139 ps.
The worst paths all start at a reset port and pass through the asynchronous
clear of a reset synchronizer into the synchronous resets of the control
registers::

  Path from u_ring_reset_sync.stage_n[1]$_DFF_PN0_/QN to u_ring.holding[29]$_SDFFE_PP1P_/D: ... slack -138.780
  Path from rst_n to u_ring.u_status_crossing.flag_seen$_SDFF_PP0_/D: ... slack -109.618

Those paths are bounded to one core period from the port. The
register-to-register paths of the datapath meet the clock by the estimate.
The same structure fails sign-off's crossing check, where 417 registers take
a raw reset through the synchronizers' clear. A registered copy of each
synchronized reset, feeding the control registers, removes both. The miss
stands in the pending list until the RTL changes.

An earlier run of the same RTL timed the reset's path to ``ring_sdo``
against the ring's 4 ns output budget inside one core period, which no
layout can meet. The constraints now give the paths from a reset to the
three handshake outputs one core period after the output's budget.

=======================  ==========  ==========
Estimate                 before      after
=======================  ==========  ==========
ring clock missed by     3,367 ps    met
core clock missed by     165 ps      139 ps
=======================  ==========  ==========

Not checked here: hold, which synthesis does not time, and any figure that
needs a layout. The SRAM's only timing view is a typical one, so its paths
are estimates as well.

Equivalence
-----------

``make eq`` proved the netlist of the first run equal to the RTL in 24 s, in
functional use with the twelve SRAMs compared at their pins. As a check of
the job, a copy of the netlist in which one AND gate had become an OR was
found not equal, and the checker named that gate.
