Highlight change as a metal-only ECO (release 1.5)
==================================================

Release 1.5 holds clipped highlights at 4,095: an output of 4,095 means
exactly that the input pixel was 4,095, at every ``STRENGTH``, and every
other output is clamped to 4,094 at most. The change is made in metal only
on release 1.4's routed base (the variant ``base_eco``), by the metal-only
ECO stage with the patch description ``eco/highlight.eco``, which
``scripts/highlight_eco.py`` writes from the base netlist (``make
highlight-description``). The RTL, model, bench and cases are the main
line's with ``eco/highlight.patch`` applied to a copy (``make
highlight-copy``). The specification's sections Clipped highlights,
Clipped highlight flag and Metal-only changes describe the rule and its
structure.

Figures and how they were made
------------------------------

- Stage: ``make highlight-eco``, its report ``6_metal_eco.rpt`` in the
  variant ``base_highlight`` (spares, nets, wires and vias by layer, the
  router's violations on the touched nets, the touched paths timed by the
  stage at both points from the flow's extraction).
- Sign-off: ``signoff run signoff/skd_highlight.toml --record`` and
  ``signoff run signoff/skd_highlight_1500.toml --record``, whose frozen
  table compares the ECO layout with the base's DEF; earlier partial runs
  with ``--only`` as named below.
- Own checks: ``make highlight-checks`` (cell check, scan flush with the
  rewritten chain report, four-state reset on the copy's RTL and the ECO
  netlist, power at both points with the copy's bench and cases, clock
  arrivals, floorplan and scan check, spare reach), ``make
  highlight-beats``, ``make check-highlight-description`` and its damaged
  copy, ``make check-highlight-lef``.

Where the force goes
--------------------

Release 1.4's sign-off at 666.6 ps (SS) leaves +39.2 ps of setup at bit 0
of the result register ``u_normalize.out_pixel`` and +54.9 to +89.0 ps at
the other bits, and +201.9 ps or more from the result register into the
output FIFO. A force and clamp at the D side would add a gate to every
bit's path and a two-level all-ones detect ahead of bit 0's, so both go
after the result register, on the result's way into the FIFO, with an
eighth flag flip-flop. Each result bit's QN drives one to five inverters
that fan out to the 80 FIFO entries; those inverters move from QN to QN
AND the inverted flag.

The patch
---------

=============  ============================================  ==========================
Part           Spares                                        Cells
=============  ============================================  ==========================
detect         L32, L24, L33, L43                            OR3, OR3, OR2, OR4, OR3,
                                                             NOR2
flag           R11 (all eight flip-flops), L61, L63, L55,    8 SDFHx1, 7 INVx1
               L72
flag drive     L56, L74, L85                                 2 BUFx4, INVx1
force          L73, L56, L46, L74, L85, L87                  3 AND2, 5 NAND2, 2 NAND3,
                                                             1 NOR2, 9 INVx1
clamp          L56, L73, L46                                 3 OR4, NOR3, 2 NOR2
=============  ============================================  ==========================

49 spares are used and 1,628 are left. Register cluster R11 has no free
flip-flop left (its clock gate, delay cells and ties are free). Counting
free flip-flops alone, the register reach after the change is 40.51 um:
seven registers of ``u_normalize`` beside R11 lie beyond 40 um of a
cluster with a free flip-flop (``check_spares.py`` on the ECO layout with
R11 taken out of the table and the layout, as its damaged copies are
made). Every logic cluster that the change used keeps some of its cells,
so the logic reach by cluster stays 14.86 um, but the kinds left there
differ (L56 keeps its AOI21, AOI22, XOR2, BUFx2 and ties). The distance of each spare from the
centre of the pins it serves is 2.6 to 39.2 um (force of bit 8 in L87 the
farthest, the flag buffer of the north group 37.4 um). The eight flags are
clocked from ``clknet_leaf_89_clk``, the leaf of ``u_normalize.valid[3]``
to ``valid[7]``, and each joins chain 13 after a register of that leaf
(``u_normalize.valid[3]`` to ``valid[7]``, ``u_axis_out.fifo_count[0]`` to
``[2]``), which grows from 941 to 949. Eleven of the twelve result
registers passed their chain on through two of the inverters that now
carry the forced bit, so the next register's SI moves back onto QN, the
polarity that the pair gave it.

Wiring
------

117 nets were rerouted, and no other net's wiring changed.

======  ============  =========  =====
Layer   Wire change   Cut layer  Vias
======  ============  =========  =====
M1      0             V1         +41
M2      +117.4 um     V2         +141
M3      +217.0 um     V3         +179
M4      +270.8 um     V4         +138
M5      +267.9 um     V5         +84
M6      +231.8 um     V6         +79
M7      +349.7 um     V7         0
M8, M9  0             V8         0
======  ============  =========  =====

The router left no violation, none on the touched nets, and no antenna
violation on them. ``make highlight-eco`` took about a minute, and a second
run into another variant gave the same DEF and netlist.

Timing by the stage
-------------------

The stage timed every touched path before and after, from the extracted
wires, at 740.7 and 666.6 ps and in shift, and the 15 registers below the
clock leaf that gained the eight flags (23 after).

=========================================  ===================  ===================
Worst slack (ps), before / after           740.7 ps             666.6 ps
=========================================  ===================  ===================
block, setup                               +96.0 / +96.2        +21.9 / +22.1
block, hold at FF                          +11.6 / +11.6        +11.6 / +11.6
touched, setup (``centre_1[0]`` QN)        +123.5 / +102.5      +49.4 / +28.4
touched, hold at FF (flag stitch)          - / +16.8            - / +16.8
=========================================  ===================  ===================

Sign-off
--------

Both closing runs, ``signoff run signoff/skd_highlight.toml --record`` and
``signoff run signoff/skd_highlight_1500.toml --record`` on the working
build of the sources of commit ab49d5e, ended in SIGNOFF PASS with 30
checks passed each (antenna, rebuilt and levels not applicable, record
written).

=============================  ==============  ==============  ==============  ==============
Figure (sign-off)              Base, 740.7 ps  ECO, 740.7 ps   Base, 666.6 ps  ECO, 666.6 ps
=============================  ==============  ==============  ==============  ==============
setup at SS                    +98.9 ps        +98.9 ps        +24.8 ps        +24.8 ps
hold at FF                     +11.4 ps        +11.4 ps        +11.4 ps        +11.4 ps
standard-cell power            44.27 mW        44.31 mW        48.60 mW        48.64 mW
static drop, VDD / VSS         0.70 / 0.68%    0.70 / 0.68%    0.77 / 0.75%    0.77 / 0.75%
wire length                    447,503 um      448,955 um      447,503 um      448,955 um
clock slew at TT               40.2 ps         40.2 ps         40.2 ps         40.2 ps
port register skew             12.2 ps         12.3 ps         12.2 ps         12.3 ps
mutants, all / control         86.7 / 100%     86.7 / 100%     86.7 / 95%      86.7 / 95%
=============================  ==============  ==============  ==============  ==============

The base figures are release 1.4's release run (``runs/release_6.rst``).
The frozen check found no change in base layers, ports, pins, pin order,
outline, M8, M9, V7 or V8 at both points: cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 117. Equivalence proved the
ECO netlist against the copy's synthesized netlist, and the rtl check
passed against the copy's RTL. The bench passed its twelve runs on the
copy's RTL, and gatesim on the copy's netlist and the ECO netlist from
four starts each. Coverage of the copy's RTL was 100% of lines and
branches. The six faults each failed the bench at both points.

Sign-off's equivalence was tried first on a one-flag development patch
(the copy's RTL with one flag register forcing the result directly, and
the description that ``scripts/highlight_eco.py --flags 1`` writes, mapped
into a variant of its own): it passed in 45 s, and the whole change then
passed in 53 s.

Own checks
----------

``make highlight-checks`` passed on the ECO layout: cells 72,714, SLVT
25.8%; 13,740 of 14,270 clocked flip-flops behind a gate (96.3%, the eight
flags ungated; 208 spare flip-flops and 27 spare gates apart, 49 spares
taken into the design); 16 chains flushed, chain 13 at 949; four-state
reset on the copy's RTL and on the ECO netlist; floorplan and scan check;
spare reach 14.86 and 38.76 um (cluster places unchanged).

==============  ============================  ============================
Run (own)       740.7 ps                      666.6 ps
==============  ============================  ============================
full load       44.488 mW, 32.952 pJ          48.831 mW, 32.551 pJ
quarter load    16.017 mW, 11.864 pJ, 36.0%   17.680 mW, 11.786 pJ, 36.2%
idle            3.004 mW, 2.225 pJ, 6.8%      3.310 mW, 2.207 pJ, 6.8%
==============  ============================  ============================

The mean clock arrival lies +2.9 / +1.3 / +0.6 ps (``clk``) and +2.6 /
+3.3 / +3.7 ps (``ring_clk``) from release 1.1's at SS / TT / FF.

Changed expected outputs
------------------------

``make highlight-beats`` compares the main line's cases with the copy's:
435 of 80,864 output beats change, each a clipped centre that now leaves
as 4,095 (no unflagged 4,095 occurs in these cases; the ``highlight`` case
holds them).

==========  =======  =======
Case        Outputs  Changed
==========  =======  =======
arith       5,376    290
bypass      3,712    0
config      8,480    3
gaps        3,840    12
malformed   2,304    5
reset_core  6,080    21
reset_ring  5,760    7
sizes       33,024   68
workload    12,288   29
==========  =======  =======

What failed on the way
----------------------

- First run, the nearest spares by kind and the flag unbuffered: refused,
  53 touched paths below +6 ps, the worst -115.0 ps at 666.6 ps into FIFO
  entry ``g_entry[56].entry[7]``. The eighth flag's QN carried 39 fF at
  440 ps of slew to eleven AND2s from clusters up to 40 um away. Every
  spare is now named, the force gates come from the clusters along the
  FIFO, and two BUFx4 carry the inverted flag.
- Second run: refused, chain 13 stopped at ``_001148_`` after 702
  flip-flops, since the chain ran through inverters that had moved to the
  forced net. The next register's SI now moves back onto QN.
- Third run: accepted, but ``centre_1[0]`` kept +7.9 ps at 666.6 ps (OR4s 26
  to 35 um away took 41 of its 49 ps), and the flags' SI stitches from
  registers of other clock leaves kept +7.9 and +8.1 ps of hold. The first
  ORs now come from the two clusters beside the centre register, and the
  flags follow registers of their own leaf.
- The project's own equivalence job on the ECO netlist against the copy's
  RTL ended INCONCLUSIVE (exit 2) twice, with the base's and with the
  copy's synthesis hints: 438 registers without partner, clock gates among
  them, and the checker asked for the reset to be named.
