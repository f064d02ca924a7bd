Release 1.1 run
===============

Release 1.1 is commit 5bc4959. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis and the release 1.0 layout with its ECO round, signed off release
1.0 with ``signoff/skd.toml``, applied the release 1.1 patch to a copy of the
sources, synthesized the copy, made the ECO on the release 1.0 layout with
its hold round, signed it off with ``signoff/skd_eco.toml``, and ran the
project's own checks on both layouts and the equivalence job on the ECO
netlist, in 61 minutes. ``make views`` followed in the same clone.

Sign-off
--------

Both configurations passed under the release bars, each with its record
check. ``signoff/pending`` was empty.

::

  signoff run signoff/skd.toml -j 6 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/skd_eco.toml -j 6 -D layout=build/flow/results/asap7/skd/bypass --release
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS skd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.0 layout was rebuilt equal to the release run of 58378c8: its
DEF has the same checksum. Every figure of the ECO's report equalled the
closing run's (runs/eco_bypass.rst) apart from the rtl check's simulation
time: setup +20.6 ps at SS, hold +11.2 ps at FF, 71.633 mW, 70,617 placed
cells, 418,279 um of wire, 0.77% of drop, 31.4 ps of clock skew, 15 cells
added and 45 nets rerouted. The edited layout's DEF differs from the
working build's only in five routing blockages over the keep-out, which the
project's DEF writer keeps and the flow's final report leaves out of its own
DEF. Here the project's writer ran last, while in the working build the
flow's file stood. The blockages are not drawn in the GDS and no figure
changed.

Own checks
----------

==============================  ======================  ======================
Check                           Release 1.0 layout      Release 1.1 layout
==============================  ======================  ======================
SLVT share                      17.5% of 70,602 cells   17.5% of 70,617 cells
clock-gated flip-flops          96.5% of 14,233         96.5% of 14,233
scan flush                      16 of 16 chains         16 of 16 chains
four-state reset, RTL, netlist  pass                    pass
idle, quarter load              7.9%, 37.3%             7.9%, 37.3%
floorplan and scan              pass                    pass
equivalence (``eco-eq``)        n/a                     EQUIVALENT
==============================  ======================  ======================

Views
-----

``make views`` built every view of the release 1.1 layout in 14 minutes and
passed every part of its check, with the figures of the closing run's views
(runs/eco_bypass.rst). ``make check-views-fails`` failed each of its eight
damaged copies (58 s).

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view
and the constraints
keep-out free on M1 to M5 in the LEF        pass
abstract against release 1.0's              pass: outline, 85 pins with 131
                                            shapes and keep-out equal, 0 um2
                                            newly covered on every layer
fresh session against sign-off, each mode   pass, within 0.01 ps
and corner, limit 1 ps
model against flat timing in the wrapper,   pass, largest difference 2.60 ps
limit 5 ps                                  (``ring_sdo`` hold at SS)
==========================================  ======================================

::

  port slack, model against netlist in the wrapper (limit 5.0 ps)
    func ss: 77 ports, worst setup -0.56 ps (ring_sdo), worst hold +2.60 ps (ring_sdo)
  fresh sessions against sign-off's report (limit 1.0 ps)
    func ff setup: 181.13 ps, sign-off 181.13 ps, +0.00 ps
  VIEWS PASS: ports keepout release wrapper slack

Not covered
-----------

The run judges DRC on 98 of 486 windows, as every sign-off of this design
has, and the SRAM figures remain estimates. The commits after 5bc4959
change CI, documents and records only.
