Release 1.2 run
===============

Release 1.2 is commit bd01af3. On a fresh clone of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
synthesis, the layout, sign-off's slack run and the ECO round with its
clock trim, signed the layout off with ``signoff/skd.toml`` under the
release bars, and ran the project's own checks. ``make views`` followed in
the same clone. The closing run that wrote the record was ``make signoff
SIGNOFF_FLAGS=--record`` in the working build of commit d275434, whose
sources and flow equal those of bd01af3 (the commits between them change
documents, the views' scripts and the record).

Sign-off
--------

::

  signoff run signoff/skd.toml -j 4 -D layout=build/flow/results/asap7/skd/base_eco --release
  PASS  frozen       4 of 4 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=62.316 period_ns=0.7407 setup_slack_ns=0.021312
    hold_slack_ns=0.010876 ... standard_cell_power_mw=42.566
  SIGNOFF PASS skd: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` was empty. The routed DEF and netlist of the release
run have the same checksums as those of the closing run, so every figure
below holds for both.

=========================================  ==========================  ==============
Figure                                     Release 1.2                 Release 1.1
=========================================  ==========================  ==============
standard-cell power, full load (goal)      42.57 mW (at most 46.6)     51.87 mW
power, workload at TT                      62.32 mW, SRAMs 19.75 mW    71.63 mW
setup at SS, hold at FF (goals >= 6 ps)    +21.3 ps, +10.9 ps          +20.6, +11.2 ps
placed cells, cell area                    69,562, 11,133 um2          70,617
wire                                       447,457 um                  418,279 um
static drop, VDD and VSS                   0.82%, 0.61%                0.77%
clock-pin slew at TT, port skew at SS      39.1 ps, 16.1 ps            26.3, 11.5 ps
frozen against release 1.0                 ports, pins, pin order,     n/a
                                           outline kept
coverage, mutants                          100%/100%, 86.7%/100%       the same
DRC beyond stock blocks                    none (98 of 486 windows)    none
=========================================  ==========================  ==============

Own checks
----------

``make checks`` passed on the release layout, in the 44 minutes of the
run with sign-off.

==========================================  =================================
Check                                       Release 1.2 layout
==========================================  =================================
SLVT share                                  16.8% of 69,562 cells
clock-gated flip-flops                      96.3% of 14,262
scan flush                                  16 of 16 chains, 14,246 stages
four-state reset, RTL and netlist           pass
power, own run: full, quarter, idle         42.99, 15.56, 3.03 mW
quarter load against run 0's 19.43 mW       80.1% (at most 90%)
quarter load, idle against full load        36.2%, 7.0%
mean arrival, clk, SS / TT / FF             -1.6, -2.1, -2.3 ps
mean arrival, ring_clk, SS / TT / FF        -1.8, -1.1, -0.4 ps
floorplan and scan                          pass, 61.97% at the start
==========================================  =================================

The damaged inputs of the own checks (``make own-checks-fail``) were run on
the closing run's layout, which is the same: the SLVT-only netlist, the cut
chain, the undriven ``m_axis_tuser``, the idle run with full-load activity
and the arrival reference shifted by 6 ps each failed.

Views
-----

``make views`` built every view of the release layout in 13 minutes and
passed every part of its check. Its abstract and its table of newly covered
area equal those of the working build's views, from which the integration
notes took the table.

==========================================  ======================================
Part of the check                           Result
==========================================  ======================================
ports of the LEF, the models, the netlists  pass, 83 port bits in every view
and the constraints
keep-out free on M1 to M5 in the LEF        pass
abstract against release 1.0's              pass: outline, 85 pins with 131
                                            shapes and keep-out equal
cover of M1 to M7 and the implant layers    pass: 0 um2 missing; M1 to M5 and
                                            the implants 44,215.3 um2 each (the
                                            outline less the keep-out), M6 and
                                            M7 46,770.7 um2
newly covered against release 1.0           M1 4,957, M2 4,594, M3 8,980, M4
                                            8,698, M5 24,882, M6 30,215, M7
                                            36,817 um2; M8 and M9 0
fresh session against sign-off, each mode   pass, within 0.01 ps
and corner, limit 1 ps
model against flat timing in the wrapper,   pass, largest difference 1.20 ps
limit 5 ps                                  (``ring_sdo`` hold at SS, func)
mean clock arrival, each mode and corner,   pass, clk -1.59 ps at SS, within
band 5 ps                                   2.4 ps everywhere
==========================================  ======================================

``make check-views-fails`` was run on the working build's views (the same
abstract): each damaged copy failed its part, namely a renamed model pin, a
model arc shifted by 10 ps, an M3 obstruction over the keep-out (keep-out
and cover parts), a hole in the M6 cover, an M8 obstruction over area that
release 1.0 leaves free, ``ring_sdi`` moved by 0.216 um, an outline widened
by 0.054 um, a keep-out narrowed by 0.216 um, a 700 ps clock in the
constraints, and arrival references shifted by 6 ps either way.

A first views run of the closing layout, before commit bfbe06a, failed the
cover part: the layout tool draws the threshold implant layers from the
cells, and those covered 1,085 to 2,228 um2 a layer that release 1.0's left
free. The abstract now covers the implant layers over the outline less the
keep-out, as it does M1 to M5.

The check's summary line that names the layers held to release 1.0's
obstructions listed the implant layers too; they are judged as covered
layers, and the line was corrected after the release commit (the verdict
does not depend on it).

CI
--

A dry run of ``.ci/run`` on a fresh clone of commit 3a0d475 (release 1.2
with the documents after it), under ``env -i`` with the machine's
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``, an empty ``HOME``
and ``CI=true``, passed in 875 s: the lock matched, sign-off's design,
bench, coverage and mutant checks, the unit benches and the delay line's
damaged copies, synthesis, the flow through routing, the early sign-off run,
the floorplan check and the equivalence of the routed netlist.
The same dry run on commit 4071f38 (the documents of this record before
this paragraph) passed in 853 s.
