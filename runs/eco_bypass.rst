Release 1.1: pass-through at STRENGTH = 0
==========================================

Release 1.1 passes a frame whose ``STRENGTH`` is 0 through unchanged,
where release 1.0 gave the 7x7 box mean. The change was made as a
functional ECO on the routed layout of release 1.0 after its ECO round,
the layout that sign-off judged for release 1.0, because the SoC holds
that abstract, its pins and its outline. The figures below are from the
working build of commit d3192b8, whose layout the closing run of sign-off
(``make signoff-bypass BYPASS_SIGNOFF_FLAGS=--record``) judged.

The change
----------

The weight array decodes a = c = 0 from the coefficients that enter its
stage-1 terms, which holds exactly when ``STRENGTH = 0``, and sets bit 12 of
each term a k^2 and c k^2 (k = 1 to 3) of such a step. With b = 0 every q
is then 4,096 or more, so every pair weight and both parts of every pair
product are 0, and the normalization returns the centre pixel. The decision
travels with the step and adds no flip-flop.

The first version of the ECO forced the stage-2 weight registers instead,
with an AND at each of their 384 D pins (433 cells with the decode and its
buffers). Sign-off's slack check of that layout gave +1.4 ps of setup at SS,
since the gate added 28 ps to the weight paths, whose worst had +27.7 ps
in the layout tool's timer with sign-off's parasitics. The D pins of the
stage-1 terms had at least 119 ps of setup slack, and the ECO there needs
six gates.

The RTL, model, case generator, bench and unit vectors changed as a patch
(``eco/bypass.patch``) on a copy of the release sources. Regenerated from
the patched model, the copy's cases differ from the release's here:

==================  =========================================================
File                Change
==================  =========================================================
``config_out.hex``  frame 2 (``STRENGTH = 0``), passed through
``arith_out.hex``   frame 4 (``STRENGTH = 0``), passed through
``*_frames.hex``    the pass-through flag on those two frames
``bypass_*.hex``    new case
==================  =========================================================

Cells added and where
---------------------

``flow/eco_bypass.tcl`` finds the 22 coefficient bits (the D pins of the
stage-1 terms for k = 1, bits 10:0) and the six bit-12 registers by name,
creates the decode and the gates, and places each in the nearest run of
fill of one threshold voltage, in that voltage, within six rows. Each group
of the decode stands at the centre of its flops, each NOR3 at the centre of
its groups, the AND2 at the centre of the NOR3s and the six bit-12 flops,
and each OR2 beside its flop. The cells lie 0.7 um from their targets on
average.

=========================  ========  =====  ==================
Cell                       Type      Vt     Place (um)
=========================  ========  =====  ==================
``pass_through_a_group_0``  OR4x1    SLVT   162.972, 32.940
``pass_through_a_group_4``  OR4x1    LVT    162.432, 30.240
``pass_through_a_group_8``  OR3x1    SLVT   167.724, 29.970
``pass_through_a_nor``      NOR3x1   SLVT   163.728, 31.590
``pass_through_c_group_0``  OR4x1    SLVT   165.024, 34.290
``pass_through_c_group_4``  OR4x1    RVT    167.886, 34.830
``pass_through_c_group_8``  OR3x1    SLVT   169.506, 33.480
``pass_through_c_nor``      NOR3x1   SLVT   167.832, 34.560
``pass_through_and``        AND2x2   LVT    166.320, 33.480
``pass_through_a_or_1_12``  OR2x2    LVT    167.778, 37.530
``pass_through_a_or_2_12``  OR2x2    LVT    168.102, 31.050
``pass_through_a_or_3_12``  OR2x2    LVT    166.752, 30.510
``pass_through_c_or_1_12``  OR2x2    SLVT   169.344, 39.420
``pass_through_c_or_2_12``  OR2x2    SLVT   166.266, 34.290
``pass_through_c_or_3_12``  OR2x2    RVT    158.868, 27.540
=========================  ========  =====  ==================

Sixteen fill and decap cells of the release were removed, and what the new
cells left of their sites was filled again with 112 one-site fillers of the
same voltage, so that each implant layer of the abstract covers what it
covered before. The decap of the removed cells is not replaced. The picture
(``runs/eco_bypass.png``, made by ``make runs/eco_bypass.png``) shows the new
cells highlighted among the release's.

.. image:: eco_bypass.png

Routing
-------

The six D nets of the bit-12 registers lose their wires. The 22
coefficient nets keep theirs, and the router joins the new pins to them.
The router then works with blockages over the area that release 1.0's
abstract leaves free on M2 to M7 within 10 um of the changed nets, set back
0.08 um from their edges, and the blockages are removed after routing.
Trials on the same layout, with the abstract of each result compared with
release 1.0's:

=======================================================  ==================================
Routing                                                  Area newly covered (um2)
=======================================================  ==================================
coefficient nets rerouted whole, no blockages            M3 0.41, M4 1.05, M5 7.23,
                                                         M6 33.74, M7 1.24
coefficient nets kept, no blockages                      M3 0.06, M4 1.92, M5 2.11, M6 14.37
blockages set back by the layer spacing or 0.05 um       2,900 to 3,000 conflicts with the
                                                         release's wires, 59 to 63 in all
blockages set back 0.08 um                               none
blockages set back 0.10, 0.12, 0.15 um                   0.04 to 1.02 on M5 to M7
=======================================================  ==================================

At a set-back under about 0.08 um the blockages broke the spacing rules
against the release's own wires, which the router then moved out of the
obstructions. Above it a wire of M6 or M7 with its spacing on both sides
(0.096 um) fits between a blockage and a release wire. The stage checks the
abstract of its result against release 1.0's and stops on any growth, and
the closing layout covers 0 um2 that release 1.0 leaves free on every
layer. Sign-off counted 45 rerouted nets: the 15 new nets and 30 of the
release's, which include the six D nets and the coefficient nets whose
wires gained a branch. Which of the 30 the router moved besides was not
traced.

The hold round on the new nets, with sign-off's parasitics of the edited
layout and a margin of 9 ps, found no hold miss and added no cell, so the
layout that sign-off judged equals the edited one.

Timing, power and the frozen figures
------------------------------------

===========================  ==============  ==============
Figure                       Release 1.0     Release 1.1
===========================  ==============  ==============
setup SS / TT / FF (ps)      +20.6 / +126.3  +20.6 / +126.0
                             / +181.6        / +181.1
hold FF / TT / SS (ps)       +11.2 / +17.0   +11.2 / +17.0
                             / +28.1         / +28.1
placed cells                 70,602          70,617
cell area (um2)              11,078.1        11,079.6
wire (um)                    418,192         418,279
power (mW)                   71.630          71.633
IR drop                      0.77%           0.77%
clock skew (ps)              31.4            31.4
timed endpoints              59,861          59,865
===========================  ==============  ==============

Sign-off's frozen check against the release layout kept ports, pins, pin
order, outline, placement and clock tree with no change, and gave
cells_added 15, cells_removed 0, cells_moved 0, cells_resized 0 and
nets_rerouted 45. The check leaves fill cells out of its comparison, and an
exception that matches no change fails it, so the removed fill is listed in
the stage's report (``6_bypass.rpt``) rather than under the frozen
exceptions. The timed endpoints rose by four. The bit-12 registers for
k = 1 had their D tied low in release 1.0, and the other two were not
traced.

Sign-off and checks
-------------------

The closing run (``make signoff-bypass BYPASS_SIGNOFF_FLAGS=--record``,
24 min) ended::

  PASS  frozen       6 of 6 items passed, 182 s
  PASS  slack        39 of 39 items passed, 292 s
  PASS  equiv        6 of 6 items passed, 502 s
  PASS  rtl          7 of 7 items passed, 861 s
  PASS  drc          3 of 3 items passed, 1408 s
  PASS  mutants      2 of 2 items passed, 1452 s
  PASS  goals        12 of 12 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS skd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the skd_eco rows of ``runs/signoff.csv``. Coverage reached 100%
of lines and branches of the patched RTL, and the mutants 86.7% over all
modules and 100% in control logic.

==============================================  ===========================================
Own check                                       Result on the release 1.1 layout
==============================================  ===========================================
SLVT share                                      12,365 of 70,617 cells (17.5%)
clock-gated share                               13,740 of 14,233 flops (96.5%)
scan flush                                      16 chains, 14,217 scan flops, 0 bits wrong
four-state reset, RTL and netlist               pass
idle and quarter-load ratios                    7.9% and 37.3% of the full load
floorplan                                       pass
equivalence of the final netlist (``eco-eq``)   EQUIVALENT against the patched RTL, 57 s
equivalence of the copy's synthesis             EQUIVALENT, 26 s
==============================================  ===========================================

The copy's bench passed all twelve runs in Verilator and in the four-state
simulator (``make eco-bench``), and its model tests 33 of 33. The ``bypass``
run printed::

  frame 3: TUSER beat taken 2 cycles after the last beat of the frame before
  frame 4: TUSER beat taken 2 cycles after the last beat of the frame before
  input stalled for 335 cycles
  compared 1408 outputs of pass-through frames with their input beats

``make eco-bench-fails`` failed the runs ``config``, ``arith`` and
``bypass`` on each of its three damaged copies (2 min), for example::

  decode removed: bypass failed, as it must: ERROR at 1689.790 ns, cycle 2284: output 128 (frame 1, pixel 0): got data 087e ...
  decode inverted: config failed, as it must: ERROR at 935.730 ns, cycle 1265: output 0 (frame 0, pixel 0): got data 0619 ...
  decode late: bypass failed, as it must: ERROR at 2621.450 ns, cycle 3543: output 256 (frame 2, pixel 0): got data 0648 ...
  decode late: config failed, as it must: ERROR at 3749.210 ns, cycle 5067: output 3072 (frame 2, pixel 0): got data 0443 ...

The late copy takes the decision of the step before, as a flag held between
steps would, and errs only at the first pixel after a change of strength.

Views
-----

``make views`` on the ECO layout (11 min) passed every part of its check::

  abstract against release 1.0's (build/views/release/skd_top.lef)
    pins: 85 in release 1.0 with 131 shapes, compared in direction, use, layers and shapes
    M6        16555.690876    16555.690876    30215.053724        0.000000
    M7         9954.196600     9954.196600    36816.548000        0.000000
  func ss: 77 ports, worst setup -0.56 ps (ring_sdo), worst hold +2.60 ps (ring_sdo)
  func ff setup: 181.13 ps, sign-off 181.13 ps, +0.00 ps
  VIEWS PASS: ports keepout release wrapper slack

The abstract equals release 1.0's in outline, pins and keep-out, and covers
exactly release 1.0's area on every layer. The models, now written without
the layout tool's joint-input timing, agree with flat timing within 2.60 ps
at every port and corner (``ring_sdo`` hold at SS), where release 1.0's
reached 4.78 ps at ``ring_update``. A first run failed at FF setup, 182.17
ps in a fresh session against sign-off's 181.13 ps, because the views'
constraints resolved the port budgets to another register near the mean
clock arrival than sign-off's session did. The constraint files now take
sign-off's register, and every mode and corner then agreed within 0.01 ps.
``make check-views-fails`` failed each of its eight damaged copies, among
them an abstract with 1 um2 added on M6 and M7 over free area, one with
``ring_sdi`` moved by 0.216 um, one widened by 0.054 um and one with the
keep-out narrowed.

Not run or open
---------------

* The equivalence job on the ECO netlist against the release 1.0 RTL did
  not answer in 13 min (exit 2, no relation found), so it fails there but
  gives no counterexample.
* With the decode removed or inverted the ``bypass`` run stops at its
  twentieth error in its second frame, before the unblanked frames. A
  decision one step early, the other half of finding 16, cannot be built
  from the step's own coefficients and was not tried.
* The decap of the 16 removed cells is not replaced.
* Sign-off's DRC ran on 98 of the 486 windows, as for release 1.0.
