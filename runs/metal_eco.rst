Metal-only ECO trial (release 1.4)
==================================

The trial qualifies the metal-only ECO stage (``flow/metal_eco.tcl``, ``make
metal-eco``) on the routed base of release 1.4, the layout after its ECO
round. It changes no function: a buffer from the second nearest logic
cluster takes over part of the loads of a net, and a spare flip-flop
becomes a clone of a register, behind the register's own clock gate and in
its chain. The patch is ``eco/trial.eco``; the specification's section
Metal-only changes describes the stage.

Figures and how they were made
------------------------------

- Stage: its report ``6_metal_eco.rpt`` in the variant ``base_trial``
  (spares, nets, wires and vias by layer over every net, the router's
  violations on the touched nets, and the touched paths timed by the
  stage at both points from the flow's extraction).
- Sign-off: ``signoff run signoff/skd_trial.toml --record`` and
  ``signoff run signoff/skd_trial_1500.toml --record``, whose frozen table
  compares the trial with the base's DEF.
- Own checks: ``make trial-checks`` (cell check, scan flush with the
  rewritten chain report, clock arrivals), ``make metal-eco-fails``.

The patch
---------

=========  ======================  ==============  ==========  ==============
Change     Spare                   Place (um)      From loads  Cluster
=========  ======================  ==============  ==========  ==============
split      ``spare_L22_buf4_0``    (132.0, 30.4)   14.9 um     second nearest
clone      ``spare_R00_flop_6``    (4.2, 3.4)      31.5 um     nearest
=========  ======================  ==============  ==========  ==============

The buffer takes five of the ten load pins of net ``_027065_`` (an AND4 18 um
from its loads). The clone takes the D of ``u_steer.scale_s[11][4]``, sits
on the GCLK net of that register's gate ``clockgate$_99``, joins its scan
enable net ``scan_enable_0_68``, takes five of its nine load pins and
follows it in chain 1, which grows from 941 to 942 flip-flops. The stage
wrote the chain report anew and the list of spares it used.

Wiring
------

Nine nets were rerouted (the two new nets, the two nets whose loads moved,
the clone's D, clock and scan-enable nets, and the two tie nets that lost a
pin); no other net's wiring changed, of 78,960 nets with wires.

======  ============  =========  =====  ===========
Layer   Wire change   Cut layer  Vias   Change
======  ============  =========  =====  ===========
M1      0             V1         +3
M2      -1.0 um       V2         +8
M3      +17.3 um      V3         +15
M4      +25.3 um      V4         +17
M5      +48.9 um      V5         +6
M6      +22.8 um      V6         +8
M7      +65.6 um      V7         0
M8, M9  0             V8         0
======  ============  =========  =====  ===========

The router left no violation, none on the touched nets, and no antenna
violation on them. The stage took 15 s and ``make metal-eco`` about 35 s.

Timing
------

The stage timed every touched path before and after, from the extracted
wires, at 740.7 and 666.6 ps and in shift. The least slack after the change
on a touched path was +242.7 ps of setup at 666.6 ps (+316.8 ps at
740.7 ps) and +25.8 ps of hold at FF (``u_steer.zero_s[11]``, +24.5 ps
before). The clone's five loads lost 34 to 36 ps of setup to its 31.5 um of wire
and kept more than 400 ps, and its neighbours on the gate's net lost up to
8 ps of hold (37.1 to 29.8 ps). The
block's worst paths were untouched: +96.0 / +21.9 ps setup and +11.6 ps hold
before, +95.9 / +21.8 and +11.6 ps after, by the stage's timer.

=============================  ==============  ==============  ==============  ==============
Figure (sign-off)              Base, 740.7 ps  Trial, 740.7    Base, 666.6 ps  Trial, 666.6
=============================  ==============  ==============  ==============  ==============
setup at SS                    +98.9 ps        +98.9 ps        +24.8 ps        +24.8 ps
hold at FF                     +11.4 ps        +11.4 ps        +11.4 ps        +11.4 ps
standard-cell power            44.27 mW        44.28 mW        48.60 mW        48.60 mW
static drop, VDD               0.70%           0.70%           0.77%           0.77%
wire length                    447,503 um      447,682 um      447,503 um      447,681 um
clock slew at TT, port skew    40.2, 12.2 ps   40.2, 12.2 ps   40.2, 12.2 ps   40.2, 12.2 ps
mutants, all / control         86.7 / 100%     86.7 / 100%     86.7 / 95%      86.7 / 95%
=============================  ==============  ==============  ==============  ==============

Both trial runs ended in SIGNOFF PASS with 29 checks passed (record
written).

Checks
------

Sign-off's frozen check found no change in base layers, ports, pins, pin
order, outline, M8, M9, V7 or V8 at both points: cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 9. Its equivalence check
proved the trial's netlist against the synthesized netlist with no point
left open, and the rtl check passed against the unchanged RTL (2,605 of
44,559 points on random cycles, as for every layout).

``make trial-checks`` passed: SLVT 25.8%, 13,741 of 14,263 clocked
flip-flops behind a gate (96.3%, the clone among them; 215 spare flip-flops
and 27 spare gates apart, 2 spares taken into the design), 16 chains with
chain 1 at 942 flushed, arrivals ``clk`` +2.8 / +1.2 / +0.6 ps and
``ring_clk`` +2.6 / +3.3 / +3.7 ps against release 1.1's.

``make metal-eco-fails`` takes a BUFx2 six clusters beyond the nearest onto
net ``_067632_`` of the worst register path: the stage refused it, the
touched path at -22.2 ps at 666.6 ps against +23.4 ps before.

What failed on the way
----------------------

- The stage's first timer read 22 ps less setup than sign-off at 666.6 ps
  (+2.3 against +24.8 ps on the block). The layout tool by default times
  the inputs of a gate that carry one signal as switching together, which
  sign-off's timer does not: on ``u_weights.b_term[4][0]`` to
  ``weight_2[15][2]`` five such cells read 3 to 15 ps slower (an AO331
  with A1 and B1 on one net 47.4 against 32.1 ps), +5.8 ps against
  +42.3 ps. The stage now times with it off, as the timing models are
  written, and extracts before it reads the constraints, since the port
  budgets take their reference register from the wired design. The stage
  then agrees with sign-off within 0.1 ps on the same parasitics; the
  flow's extraction rules leave it 1.4 to 6.3 ps below sign-off, on the safe
  side. The ECO round of the base runs in the same tool with the same
  setting and was not changed.
- The first trial was routed before that fix, and the fixed stage routed
  ``_027065_`` 0.6 um shorter. The 740.7 ps figures above and the
  ``skd_trial`` record are from the first routing (DEF ``1d0683f3``); the
  666.6 ps sign-off and the own checks are from the final one
  (``1b35f553``).
- The project's own equivalence job (``make eq``) did not decide the
  trial's netlist: it ended INCONCLUSIVE (exit 2) after 16 minutes, finding
  no relation between the clone and its register, which has no reset, so
  the two can start apart. Sign-off's equivalence check proved it.
- The own checks first failed the used spare flip-flop as a spare with a
  clock that is not tied low; they now take the stage's list of used
  spares and judge those as the design's registers (``make
  check-cells-used-fails``).
