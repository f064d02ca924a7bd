First release run
=================

This run was made for release 1.0 on commit 5124ea3. Its views failed their
check, so release 1.0 moved to a later commit (runs/release_2.rst).

On a fresh clone of that commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis,
the layout, the ECO round and the GDS, ran the whole sign-off with the
release bars and then the project's own checks, in 53 minutes. ``make
views`` followed in the same clone and took 19 minutes.

Sign-off
--------

The verdict was SIGNOFF PASS with 29 checks passed, the record check among
them, and five that had nothing to judge. The release bars leave nothing
open, and ``signoff/pending`` was empty. Every figure equalled that of the
closing run (runs/signoff_3.rst), so the layout is the same.

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS skd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed with the figures of the closing run: SLVT 18.2% of
71,843 cells, 96.5% of 14,233 flip-flops behind a clock gate, 16 chains
flushed with no wrong bit, the four-state reset check on the RTL and the
final netlist, idle 8.1% and quarter load 37.3% of full load, and the
floorplan and scan checks.

Views
-----

``make views`` built every view in ``build/views``: the GDS, the LEF
abstract, both netlists, the SPEF of both corners, the constraints of both
modes at each corner, the timing models of both modes at each corner, and
the four power reports. Its check then failed, on the comparison of the
timing models with flat timing, and ``make views`` exited with status 2.

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view
and the constraints
keep-out free on M1 to M5 in the LEF        pass
fresh session against sign-off, each mode   pass, largest difference 0.46 ps (func
and corner, limit 1 ps                      setup at TT)
model against flat timing in the wrapper,   fail, 28 items over, largest 11.2 ps
limit 5 ps                                  (``m_axis_tvalid`` setup at SS)
==========================================  ======================================

::

  FAIL wrapper func ss m_axis_tvalid setup model 223.17 netlist 212.01 ps
  FAIL wrapper func ss ring_update hold model 228.09 netlist 233.35 ps
  FAIL wrapper func ss scan_in[10] setup model 604.64 netlist 612.17 ps
    func ss: 77 ports, worst setup +11.17 ps (m_axis_tvalid), worst hold +6.61 ps (scan_in[10])
    func ff: 77 ports, worst setup -8.19 ps (scan_in[10]), worst hold +8.14 ps (scan_in[10])
  VIEWS FAIL: 28 failures in ports keepout wrapper slack

The failing items are ``m_axis_tvalid``, ``ring_update``, ``scan_in[10]``
and ``scan_in[15]``. On the layout before the ECO round the same check
found three items over, by at most 0.26 ps, on ``m_axis_tvalid`` and
``ring_update``. The path of ``m_axis_tvalid`` runs through the bypass cell
of the output reset synchronizer, where sign-off's timer carried a slew of
64.7 ps to the cell's output from its worst input while the layout tool,
which writes the models, carried the path's own 37.9 ps. The buffer after
it was then 5 ps slower in flat timing. The scan inputs were within the
limit on the layout before the ECO round, and the cause of their
difference was not examined. No fix was tried. The models are written by the layout tool because OpenSTA's
model writer gave no minimum clock-to-output arc (tools/README.rst).

The miss stands in ``signoff/pending`` under the key ``views``. Until it is
mended the SoC should time the block flat at ``m_axis_tvalid``,
``ring_update`` and the scan inputs, or allow 12 ps at those ports.

``make check-views-fails`` in the same clone showed each part of the check
failing on a damaged copy, in 50 s::

  FAIL ports skd_top_ss.lib: missing ring_sdi
  FAIL wrapper func ss s_axis_tvalid setup model 595.21 netlist 605.37 ps
  FAIL keepout obstruction M3 at (236.357, 22.22, 238.357, 24.22)
  FAIL slack func ss setup -19.13 ps against sign-off's 21.57 ps

Power reports
-------------

============================  ==========  =========  ========  ===========  =======
Run                           Registers   Logic      Clock     SRAMs        Total
                                                     tree      (estimate)
============================  ==========  =========  ========  ===========  =======
workload, TT                  24.5 mW     16.8 mW    11.2 mW   5.4 mW       57.9 mW
quarter load, TT              8.2 mW      5.4 mW     6.2 mW    2.7 mW       22.4 mW
idle, TT                      0.7 mW      0.1 mW     3.7 mW    1.6 mW       5.9 mW
workload, SS                  20.4 mW     14.8 mW    9.6 mW    5.4 mW       50.1 mW
============================  ==========  =========  ========  ===========  =======

Sign-off's 72.3 mW for the workload adds the 1.2 mW for each SRAM that the
specification assumes to the 5.4 mW that the SRAM's Liberty gives.
