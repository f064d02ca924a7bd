Crossings mended
================

Two defects of the clock-domain crossings were mended in the RTL and the
flow, and every layout was made anew: the base, the 7x7 macro, now laid
out in full from the copy's RTL, and the 5x5 derivative. The figures come
from the working builds of the sources of commit 03fd985 (the base and
the derivative each in a build folder of its own).

Status word
-----------

A core reset cleared the input unit's published status word with a
synchronous reset, at a ``clk`` edge that no toggle of its flag announced.
Where that edge fell in the setup and hold window of the ring's capture, the
ring's copy could take a word that neither the frame nor the reset made.
The word now has no reset and is written only at a publication outside
reset, so it changes only together with its flag. A first version wrote it
at every publication, and a core reset that took effect at the edge of a
frame's last flush step still changed it without a toggle; the unit bench
found that before any layout was signed off.

``tests/unit/status_tb.sv`` (``tests/unit/control.sh``, now run by ``make
unit``) resets the core from one edge before to five edges after a
publication, after a rising and after a falling flag, and fails on any
change of the word at an edge that is not a publication:

================================================  ==========================================
RTL                                               status bench
================================================  ==========================================
reset clears the word (253aa7e~1)                 FAIL, 12 of 14 resets
word written at a publication in reset (253aa7e)  FAIL, the 2 resets at the publication edge
word written only outside reset (cb97971)         PASS, 17 publications, 14 resets
================================================  ==========================================

Synchronizers on the chains
---------------------------

The scan exclusion ``*reset_sync*`` matched the synchronizers of both
crossing receivers as well as the five reset synchronizers of the top
level, so four flip-flops stayed plain and on no chain, and the receivers'
reset could be neither set nor observed in test mode. The setting now names
the five instances, and the floorplan and scan check requires that exactly
their registers are off the chains, whatever the setting matches. On a
placed layout made with the old pattern it failed::

  FAIL scan chains: 16 chains of 132-941 flip-flops, 12 reset synchronizer registers outside;
    4 flip-flops outside the five reset synchronizers on no chain, such as
    u_config_crossing.u_reset_sync.stage\[0\]$_DFF_P_

=============  ==================  ==================  ===================
Layout         flip-flops          on chains before    on chains now
=============  ==================  ==================  ===================
base           14,262              14,246              14,250
7x7 macro      14,270              14,254              14,258
derivative     11,924              11,908              11,912
=============  ==================  ==================  ===================

Chain 15 (``ring_clk``) grows from 132 to 134 in each layout.

7x7 macro laid out in full
--------------------------

Release 1.5's 7x7 macro was a metal-only ECO on release 1.4's base. The
scan mend turns four plain flip-flops into scan flip-flops, which no change
in metal can do, so the macro is laid out in full from the copy's netlist
by the main line's flow (``make highlight-flow-eco``), and the metal-only
ECO of release 1.5 leaves the build.

Placed freely, the copy's output FIFO (``u_axis_out``, 1,247 cells) stood
about 140 um south-west of its pins, at x = 94 to 130 um and y = 2 to 30 um,
where the base's stands beside the east edge. ``m_axis_tready`` then reached
the enable of the output clock gate, which the tree clocks about 95 ps ahead
of the registers' mean, through 140 um of wire. Sign-off's slack runs at
666.6 ps before the ECO round:

==================================  =========  ===========  ==================
Layout                              Setup      Endpoints    Worst endpoint
                                               failing
==================================  =========  ===========  ==================
free, first status mend (253aa7e)   -28.3 ps   4            output gate enable
free, final RTL (cb97971)           -55.6 ps   320          output gate enable
  after the ECO round (extracted)   -59.1 ps
output region (aeaa12b)             +13.3 ps   0            ``u_weights``
  after the ECO round (extracted)   +15.5 ps
==================================  =========  ===========  ==================

The macro's settings (``flow/highlight_config.mk``) keep the output unit's
cells in a region from (222.0, 70.0) to (262.8, 150.0) um beside the
``m_axis`` pins. The clock tree stage ended at +7.6 ps against -100.8 ps
placed freely. The base keeps its placement without a region.

Base clock arrival
------------------

The base's new tree came out 6.0 ps late at SS against release 1.1's mean
arrival (band 5 ps), and the ECO round's trim can only add delay, so the
own arrival check failed. The round now gives a tree that is still late
beyond the band a BUFx24 at its root and at each buffer that the root
drives, kept where it brings the mean nearer the reference::

  clock trim  clk: before the trim ss +6.0, ff +3.0 ps from the reference
  clock trim  clk: clkbuf_0_clk as BUFx24_ASAP7_75t_SL: ss +4.6, ff +3.5 ps
  clock trim  clk: clkbuf_1_0__f_clk as BUFx24_ASAP7_75t_SL: ss +8.1, ff +6.9 ps
  clock trim  clk: 0 trim buffer(s), ss +4.6, ff +3.5 ps from the reference

The second step was taken back. A first version also tried the SRAM clock
taps, which are held (dont_touch), and stopped the round with ODB-0368. The
7x7 macro's tree (+1.1 ps by the round's own measure) and the derivative's
(no band) are not touched, and their ECO rounds, run again with the new
script, gave the same DEF and netlist (``60731d10`` and ``565fb00f`` for the
7x7 macro, ``d491a8eb`` and ``28914324`` for the derivative, the first eight
digits of SHA-256).

Sign-off
--------

Closing runs, one at a time, each with ``--record``; the 7x7 macro's in the
working build of the main line, the derivative's and the base's in build
folders of their own of the same sources::

  signoff run signoff/skd_highlight_1500.toml -j 4 --record
  SIGNOFF PASS skd_highlight_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

  signoff run signoff/skd_highlight.toml -j 6 --record
  SIGNOFF PASS skd_highlight: 30 passed; not applicable: antenna, rebuilt, levels, record

  signoff run signoff/skd5.toml -j 6 --record
  SIGNOFF PASS skd5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  signoff run signoff/skd_1500.toml -j 6 --record
  SIGNOFF PASS skd_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  signoff run signoff/skd.toml -j 6 --record
  SIGNOFF PASS skd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================================  ============  ============  ============  ============  ============
Figure                                   7x7, 666.6    7x7, 740.7    5x5, 740.7    base, 666.6   base, 740.7
=======================================  ============  ============  ============  ============  ============
setup at SS, hold at FF (goals >= 6 ps)  +20.4, +11.2  +94.5, +11.2  +24.7, +11.2  +19.3, +11.4  +93.4, +11.4
standard-cell power at TT                48.97 mW      44.61 mW      34.82 mW      48.46 mW      44.15 mW
static drop, worse rail                  1.19%         1.07%         0.71%         0.96%         0.87%
clock-pin slew, port register skew (ps)  41.5, 24.2    41.5, 24.2    39.8, 8.6     39.4, 9.6     39.4, 9.6
mutants, all and control                 86.7, 95%     86.7, 100%    86.7, 100%    86.7, 95%     86.7, 100%
placed cells                             73,443        73,443        56,275        72,402        72,402
wire                                     494,581 um    494,581 um    350,303 um    449,419 um    449,419 um
=======================================  ============  ============  ============  ============  ============

The record check wrote each configuration's figures to ``runs/signoff.csv``.
Release 1.5's 7x7 layout had +24.8 ps and +98.9 ps of setup, 48.64 mW and
44.31 mW, 448,955 um of wire and 12.3 ps of port skew; the new layout, with
the output unit in its region, has 10% more wire and 4.4 ps less setup at
666.6 ps.

The layouts signed off, by the first eight digits of SHA-256:

==========  ====================  ============  ============
Layout      synthesized netlist   final DEF     netlist
==========  ====================  ============  ============
7x7 macro   ``77fff162``          ``60731d10``  ``565fb00f``
base        ``fe97219c``          ``2458b4e4``  ``61aecf17``
derivative  ``e77b3557``          ``d491a8eb``  ``28914324``
==========  ====================  ============  ============

Own checks and views
--------------------

``make highlight-checks`` on the 7x7 macro, ``make checks`` on the base and
``make skd5-checks`` on the derivative passed:

=================================  =====================  =====================  =====================
Check                              7x7 macro              base                   derivative
=================================  =====================  =====================  =====================
SLVT share, gated flip-flops       24.4%, 96.3%           26.4%, 96.3%           23.9%, 95.6%
scan flush (four states)           16 of 16, 14,258       16 of 16, 14,250       16 of 16, 11,912
four-state reset, RTL and netlist  pass                   pass                   pass
full load, own run, 740.7 ps       44.87 mW               44.33 mW               35.14 mW
quarter, idle (of full load)       35.8%, 6.6%            35.6%, 6.2%            36.5%, 7.4%
clk arrival at SS, TT, FF          +2.6, +1.9, +1.6 ps    +4.6, +3.6, +3.5 ps    no band
starting utilization (own check)   62.47%                 62.38%                 61.96%
spare reach, logic and register    14.88, 38.49 um        14.61, 38.01 um        14.37, 38.76 um
=================================  =====================  =====================  =====================

``make highlight-checks-fail`` ran each check on its damaged copies of the
7x7 macro's layout, and every one failed, as it must.

The project's own equivalence jobs proved the 7x7 macro's routed netlist
(``make highlight-eq``) and the derivative's (``make skd5-eq``) equal to
the copy's RTL, and the base's (``make eq EQ_NETLIST=...6_final.v``) equal
to the main line's: EQUIVALENT, exit 0. Release 1.5's ECO netlist had left the
7x7 job undecided, so its pending row is dropped.

``make views`` wrote the 7x7 macro's views at both points and passed its
check (``VIEWS PASS: ports keepout release cover wrapper slack arrivals``):
the models lie within 1.06 ps of flat timing at the ports (limit 5 ps), and
the abstract equals the base's. ``make skd5-views`` passed (``VIEWS PASS:
ports keepout outline cover wrapper slack rename``). The views step rebuilt
the base in the main line's build folder for that comparison, and its DEF
and netlist equal those of the base's own build folder.

CI
--

A dry run of commit 03fd985 in a fresh clone, with an empty environment
and HOME (``.ci/run``), passed ``make ci``. It ran beside the sign-off runs
and a layout run, so its 47 minutes are no measure; its steps took 2,817 s
together, the 7x7 macro's synthesis, route, early run, floorplan checks and
equivalence 606 s of them.

Not done
--------

The release run on a fresh clone was not made. The base's arrival keeps
only 0.4 ps of the band at SS. The region of the output unit was tried on
the 7x7 macro alone.
