Placement of the first full netlist
===================================

The netlist that ``make synth`` gave for the first connected RTL (60,742
cells, 14,228 flip-flops) was taken through the floorplan and detailed
placement by ``make place`` on eight threads, in under a minute a run.
Timing is at the slow corner with the 5% derates and 22 ps of setup
uncertainty, with ideal clocks, so hold is not judged yet. Runs 1 to 3 read
the committed flow constraints, and run 4 a trial copy of them.

Floorplan
---------

=====================================  ====================================
Item                                   Result
=====================================  ====================================
die                                    262.44 x 174.96 um (3:2)
core                                   258.34 x 170.64 um
starting utilization                   61.96% (10,427 um2 of cells, 16,854
                                       um2 of macros)
macro row                              six facing pairs, 6.07 um channels
keep-out                               52.49 x 43.74 um, no rows or cells
scan chains                            15 of 939 or 940 clk flip-flops, 1
                                       of 132 ring_clk flip-flops
outside the chains                     8 reset synchronizer registers
scan_en tree                           1,093 buffers in 4 levels
=====================================  ====================================

``make check-floorplan`` passes every check on the placed layout of run 3.
``make check-floorplan-fails`` moves clk to the south edge of a copy of
that layout, and the check fails it on the pin side and the clock pin.

Runs
----

===  ====================================================  ========  =========  ============
Run  Change                                                WNS (ps)  TNS (ns)   Worst
                                                                                register
                                                                                path (ps)
===  ====================================================  ========  =========  ============
1    scan_en tree built after global placement             -917      -5,387.8   -869
2    scan_en tree built before global placement            -671      -946.0     -333
3    constraints read again after the scan swap, setup     -628      -235.0     -116
     repair after detailed placement
4    as 3, with scan_en timed at the shift period          +0.9      0.0        +0.9
===  ====================================================  ========  =========  ============

In run 1 the timing-driven placement saw 14,000 scan enables on one net
without buffers, at -75 ns, and spent its effort there::

  [INFO GPL-0106] Timing-driven: worst slack -7.495180e-08

Run 2 builds the tree from the coarse placement that orders the chains and
holds it through global placement. The worst register path fell from -869
to -333 ps.

Run 2 also showed the status crossing (``u_ring.u_status_crossing.word``)
timed against a 1.1 ps window between the two clocks, at -118 ps. The scan
swap replaces each flip-flop, and the bounds of both crossings named the old
instances, so they were dropped from the floorplan's constraints. Run 3
reads the constraints again after the swap, and the floorplan's SDC now
equals synthesis's. It also repairs setup after detailed placement.

What fails in run 3 is the scan enable. The flow constraints time
``scan_en`` at the 740.7 ps clock with its 370 ps input budget, so 4,045
endpoints miss: the scan inputs of 3,889 clk flip-flops by up to 80 ps, the
chip enables of the SRAMs and the enables of their clock gates through the
gating logic by up to 88 ps, and the scan inputs of the 132 ring_clk
flip-flops by 628 ps, since they are timed from a clk input into ring_clk
with a 1.1 ps window::

  from input ports, by port
                                       endpoints   worst ps     total ps
    m_axis_tready                              2      -82.7       -157.9
    scan_en                                 4045     -628.2    -168957.2

Repair aims at the worst end, which it cannot reach, and leaves the
register paths at -116 ps (``u_weights``, ``u_tensor``, ``u_accumulate``,
``u_steer.u_trace_recip``). The sign-off modes hold ``scan_en`` at 0 in
func and run shift at 10 ns, so these paths are not timed there at 740.7 ps.
Run 4 adds, in a trial copy of the constraints only, a setup multicycle of
13 core periods from ``scan_en`` to clk registers (hold kept at the launch
edge) and no setup check from ``scan_en`` to ring_clk registers. Every
endpoint then meets at placement, the register paths included.

Open
----

The flow constraints need ``scan_en`` timed at the shift period, as in run
4; until then the placed design misses by the figures of run 3. Hold, the
clock tree, routing, IR drop and DRC were not run.
