Release 1.0 run
===============

Release 1.0 is commit 58378c8. On a fresh clone of that commit with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis,
the layout, sign-off's slack check of the routed layout, the ECO round and
the GDS, ran the whole sign-off with the release bars and then the project's
own checks, in 50 minutes. ``make views`` followed in the same clone and
took 17 minutes, and ``make check-views-fails`` 49 seconds.

Sign-off
--------

The verdict was SIGNOFF PASS with 29 checks passed, the record check among
them, and five that had nothing to judge. The release bars leave nothing
open, and ``signoff/pending`` was empty. Every recorded figure equalled that
of the closing run (runs/signoff_4.rst), so the layout is the same.

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=11078 wire_length_um=4.1819e+05 power_mw=71.63 period_ns=0.7407
           setup_slack_ns=0.020616 hold_slack_ns=0.011214 ...
  SIGNOFF PASS skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed with the figures of the closing run: SLVT 17.5% of
70,602 cells, 96.5% of 14,233 flip-flops behind a clock gate, 16 chains
flushed with no wrong bit, the four-state reset check on the RTL and the
final netlist, idle 7.9% and quarter load 37.3% of full load, and the
floorplan and scan checks.

Views
-----

``make views`` built every view in ``build/views``: the GDS, the LEF
abstract, both netlists, the SPEF of both corners, the constraints of both
modes at each corner, the timing models of both modes at each corner, and
the four power reports. Its check passed.

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view
and the constraints
keep-out free on M1 to M5 in the LEF        pass
fresh session against sign-off, each mode   pass, largest difference 0.58 ps
and corner, limit 1 ps                      (func setup at FF)
model against flat timing in the wrapper,   pass, largest difference 4.8 ps
limit 5 ps                                  (``ring_update`` hold at SS, model
                                            pessimistic), 0.8 ps elsewhere
==========================================  ======================================

::

  port slack, model against netlist in the wrapper (limit 5.0 ps)
    func ss: 77 ports, worst setup -0.56 ps (ring_sdo), worst hold -4.78 ps (ring_update)
    func ff: 77 ports, worst setup -0.26 ps (ring_shift), worst hold -2.50 ps (ring_update)
  fresh sessions against sign-off's report (limit 1.0 ps)
    func ff setup: 182.17 ps, sign-off 181.59 ps, +0.58 ps
  VIEWS PASS: ports keepout wrapper slack

Each damaged copy failed its own part of the check, as it must: a model with
``ring_sdi`` renamed (ports), a model with an arc shifted by 10 ps
(wrapper), an abstract with an M3 obstruction in the keep-out (keep-out),
and constraints with a 700 ps clock (slack).

The views' power reports, by group (the SRAM column is an estimate):

============================  =========  =======  ==========  =====  =======
Run                           Registers  Logic    Clock tree  SRAMs  Total
============================  =========  =======  ==========  =====  =======
workload, TT                  24.7 mW    16.0 mW  11.1 mW     5.4    57.2 mW
quarter load, TT              8.2 mW     5.1 mW   6.1 mW      2.7    22.1 mW
idle, TT                      0.7 mW     0.1 mW   3.6 mW      1.6    5.8 mW
workload, SS                  20.5 mW    14.0 mW  9.5 mW      5.4    49.5 mW
============================  =========  =======  ==========  =====  =======

Not checked
-----------

DRC covers the 98 windows of 486 that sign-off draws. The SRAM figures rest
on a typical-only view and an abstract model. The cause of the 4.8 ps at
``ring_update`` was not examined.
