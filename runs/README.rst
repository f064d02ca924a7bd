Runs
====

Each row is one run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C). A synthesis row gives the worst slack of synthesis's
own estimate of the layout, and the total negative slack of its timing with
ideal clocks and no wires, so those figures are estimates. The clock tree
row gives the flow's own slack on placement estimates, and routing rows
give sign-off's slack on the routed layout, with overflow in gcell edges
left after global routing. Area counts the cells and the twelve SRAMs
(16,511 um2 by their Liberty). Sign-off rows take the SRAMs at their LEF
outline (16,854 um2), as sign-off does, and hold at the fast corner.
The rows of the speed grade give setup at its 666.6 ps period: the first
is global placement before any repair, the clock tree row takes the
flow's design area (SRAMs at their LEF outline), and the routed row is
sign-off's slack before the ECO round. The rows of release 1.5's
metal-only ECO give the stage's own timing at 666.6 ps from the flow's
extraction: the worst touched path of the patches that were refused or
replaced, and the block's worst slack for the one kept. The rows of the
5x5 derivative give setup at its own 740.7 ps period, the west variant's
clock tree row the open router's overflow on that layout, and its routed
row sign-off's slack before the ECO round. The rows of the crossings' mends
give the 7x7 macro at 666.6 ps, placed freely and with its output unit's
region (routed rows: sign-off's slack before the ECO round), the derivative
at 740.7 ps and the base at 666.6 ps.

The overflow of the routing rows up to `pdn drc`_ is the last count that
global routing printed during its congestion rounds. Its final congestion
report, read for `signoff 2`_, also counts the last round, and for the
layout of `pdn drc`_ it showed no overflow.

========================  ==========  ========  ==========  =====  ========  ===  ==========  ======
Run                       Stage       WNS (ps)  TNS (ns)    Hold   Overflow  DRC  Area (um2)  Cells
========================  ==========  ========  ==========  =====  ========  ===  ==========  ======
`synthesis`_ KERNEL 7     synthesis   -139      -176.1      n/a    n/a       n/a  26,011      61,900
`synthesis`_ KERNEL 5     synthesis   -171      -148.4      n/a    n/a       n/a  23,988      47,414
`placement`_ 1            placement   -917      -5,387.8    n/a    n/a       n/a  n/a         n/a
`placement`_ 2            placement   -671      -946.0      n/a    n/a       n/a  27,344      66,663
`placement`_ 3            placement   -628      -235.0      n/a    n/a       n/a  27,425      70,627
`placement`_ 4            placement   +0.9      0.0         n/a    n/a       n/a  27,340      68,717
`stock route`_            routing     -492      -83.0       -36.5  0         5    28,002      76,892
`clock tree`_             clock tree  +18.7     0.0         +5.1   n/a       n/a  n/a         n/a
`routing`_ 1              routing     +0.8      0.0         +4.7   7         0    27,766      72,673
`routing`_ 2              routing     +22.2     0.0         +1.0   6         0    n/a         n/a
`routing`_ 3              routing     n/a       n/a         n/a    2         0    n/a         n/a
`routing`_ 4              routing     +15.6     0.0         +5.3   3         0    27,835      73,503
`routing`_ 5              routing     +15.6     0.0         +5.3   3         0    27,835      73,503
`pdn drc`_                routing     +19.9     0.0         +6.7   3         0    27,788      72,459
`signoff 1`_              sign-off    +20.0     0.0         +6.4   n/a       434  28,254      73,738
`signoff 2`_              sign-off    +22.7     0.0         +3.2   0         0    28,069      71,654
`hold closure`_ stitched  routing     +9.5      0.0         +2.7   0         0    n/a         70,931
`hold closure`_ ECO       routing     +21.6     0.0         +11.2  n/a       0    n/a         71,843
`signoff 3`_              sign-off    +21.6     0.0         +11.2  0         0    28,084      71,843
`release run 1`_          sign-off    +21.6     0.0         +11.2  0         0    28,084      71,843
`views models`_           routing     +19.2     0.0         +3.9   0         0    n/a         n/a
`signoff 4`_              sign-off    +20.6     0.0         +11.2  0         0    27,932      70,602
`release 1.0`_            sign-off    +20.6     0.0         +11.2  0         0    27,932      70,602
`eco bypass`_ AND at D    routing     +1.4      0.0         +11.2  n/a       n/a  n/a         71,035
`eco bypass`_             sign-off    +20.6     0.0         +11.2  n/a       0    27,933      70,617
`release 1.1`_            sign-off    +20.6     0.0         +11.2  0         0    27,933      70,617
`power recovery`_ run 0   routing     +20.6     0.0         +6.1   n/a       n/a  n/a         n/a
`power recovery`_ cand 1  sign-off    +21.3     0.0         +10.9  0         0    27,987      69,562
`release 1.2`_            sign-off    +21.3     0.0         +10.9  0         0    27,987      69,562
`speed grade`_ run 0 GP   placement   -97.7     -20.6       n/a    n/a       n/a  n/a         n/a
`speed grade`_ run 0      clock tree  +4.7      0.0         n/a    n/a       n/a  28,206      69,448
`speed grade`_ run 0      routing     +15.8     0.0         +2.3   n/a       0    n/a         n/a
`speed grade`_ closing    sign-off    +19.6     0.0         +11.3  0         0    28,166      71,227
`release 1.3`_            sign-off    +19.6     0.0         +11.3  0         0    28,166      71,227
`spares`_ first grid      routing     +22.7     0.0         +5.7   n/a       n/a  n/a         n/a
`spares`_ closing         sign-off    +24.8     0.0         +11.4  0         0    28,345      72,714
`metal eco`_ trial        sign-off    +24.8     0.0         +11.4  0         0    28,345      72,714
`release 1.4`_            sign-off    +24.8     0.0         +11.4  0         0    28,345      72,714
`highlight eco`_ stage 1  metal ECO   -115.0    n/a         n/a    n/a       n/a  n/a         n/a
`highlight eco`_ stage 3  metal ECO   +7.9      0.0         +7.9   n/a       0    n/a         n/a
`highlight eco`_ stage 4  metal ECO   +22.1     0.0         +11.6  n/a       0    n/a         n/a
`highlight eco`_ closing  sign-off    +24.8     0.0         +11.4  0         0    28,345      72,714
`release 1.5`_            sign-off    +24.8     0.0         +11.4  0         0    28,345      72,714
`derivative 5x5`_ synth   synthesis   +18       -94.4       n/a    n/a       n/a  24,241      49,684
`derivative 5x5`_ north   placement   +19.0     0.0         n/a    n/a       n/a  n/a         n/a
`derivative 5x5`_ west    placement   +13.3     0.0         n/a    n/a       n/a  n/a         n/a
`derivative 5x5`_ north   clock tree  +22.3     0.0         +5.2   n/a       n/a  n/a         n/a
`derivative 5x5`_ west    clock tree  +17.7     0.0         +5.0   0         n/a  n/a         n/a
`derivative 5x5`_ routed  routing     +21.4     0.0         +1.0   4         0    n/a         n/a
`derivative 5x5`_ final   sign-off    +22.1     0.0         +11.4  0         0    25,945      56,086
`release 1.6`_ 5x5        sign-off    +22.1     0.0         +11.4  0         0    25,945      56,086
`crossings`_ 7x7 free     routing     -55.6     -3.2        +6.5   n/a       n/a  n/a         n/a
`crossings`_ 7x7 region   clock tree  +7.6      0.0         +5.2   n/a       n/a  n/a         n/a
`crossings`_ 7x7 region   routing     +13.3     0.0         +6.6   n/a       n/a  n/a         n/a
`crossings`_ 7x7 closing  sign-off    +20.4     0.0         +11.2  0         0    28,423      73,443
`crossings`_ 5x5 closing  sign-off    +24.7     0.0         +11.2  0         0    26,003      56,275
`crossings`_ base final   sign-off    +19.3     0.0         +11.4  0         0    28,300      72,402
========================  ==========  ========  ==========  =====  ========  ===  ==========  ======

.. _synthesis: synthesis.rst
.. _placement: placement.rst
.. _stock route: stock_route.rst
.. _clock tree: clock_tree.rst
.. _routing: routing.rst
.. _pdn drc: pdn_drc.rst
.. _signoff 1: signoff_1.rst
.. _signoff 2: signoff_2.rst
.. _hold closure: hold_closure.rst
.. _signoff 3: signoff_3.rst
.. _release run 1: release_1.rst
.. _views models: views_models.rst
.. _signoff 4: signoff_4.rst
.. _release 1.0: release_2.rst
.. _eco bypass: eco_bypass.rst
.. _release 1.1: release_3.rst
.. _power recovery: power_recovery.rst
.. _release 1.2: release_4.rst
.. _speed grade: speed_grade.rst
.. _release 1.3: release_5.rst
.. _spares: spares.rst
.. _metal eco: metal_eco.rst
.. _release 1.4: release_6.rst
.. _highlight eco: highlight_eco.rst
.. _release 1.5: release_7.rst
.. _derivative 5x5: derivative_5x5.rst
.. _release 1.6: release_8.rst
.. _crossings: crossings.rst
