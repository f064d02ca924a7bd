Clock tree of the placed layout
===============================

The clock tree is built by ``make cts`` from the placed layout of the
61,514-cell netlist (14,217 scan flip-flops, 709 clock gates). Its design is
set by the hooks ``clock_tree.tcl`` and ``tree_repair.tcl`` and by
``CTS_ARGS`` in ``flow/config.mk``. Each trial below was run on the same
placement, and figures are taken from the tree builder's report and from the
timer with placement estimates, slow corner unless stated.

Structure
---------

Every clock gate of a stage is moved to the centre of the registers that it
clocks before the tree is built, so the gate is a branch point of the tree
and its registers hang on a short subtree of their own. The tree is built
with SLVT buffers only, to the clock pin slew limit of 60 ps at the slow
corner with a fifth in hand, and its skew is bounded at 40 ps so that the
registers on port paths stay close to the mean.

The twelve SRAM clock pins are fed through the clock gate inside
``skd_sram``. These gates leave the clock net while the tree is built, and
are then hung on the register tree ahead of its gates. The two gates of each
macro pair share a BUFx12 at the mouth of their channel, which drives the
84 um of wire up the channel to the macros' clock pins at their north end.
Each branch buffer is tried on the tree's taps within 120 um, and the tap
that brings the macros nearest to 50 ps before the registers' mean is kept.
The gates are sized up to ICGx5, since the macro's clock pin is a 25 fF
load.

The trunks ahead of the gates get a rule of double width and spacing on M5
to M7, the layers to which clock trunks are held.

Trials
------

==  ===================================================  ============  =========  ===========
#   Change                                               Latency (ps)  Skew (ps)  Buffers
==  ===================================================  ============  =========  ===========
1   builder's own cells (RVT), gates where placed        330 to 361    30.9       1,187
2   SLVT buffers                                         228 to 253    24.7       1,053
3   as 2, gates at the centre of their registers         227 to 249    21.5       1,104
4   as 3, slew limit 60 ps and skew bound 40 ps          231 to 252    20.5       1,063
==  ===================================================  ============  =========  ===========

The builder picked the RVT family when left to itself. The SLVT tree is
about 100 ps shorter, which takes 10 ps of derate out of every
register-to-register path. Trial 4 is the tree of the flow. The wire values
given by ``set_wire_rc -clock`` for M6 and M5 changed nothing in these
trials, because the builder prices trunks by the layers that they will take.

SRAM clocks
-----------

The macro inputs need 63 ps of hold at the fast corner with derate and
uncertainty. Hold was counted before repair with a 5 ps margin.

==  ====================================================  ================  ===================
#   SRAM clock                                            Latency (ps)      Hold at SRAM inputs
==  ====================================================  ================  ===================
1   gate of the wrapper (ICGx1) left on the clock net     410 (mean 247)    1,284 pins, -104 ps
2   ICGx5, gate hung on the tap of the best latency        270               682 pins, -48 ps
3   as 2, taps ahead of every gate only                    180 to 211        none, but 83 to
                                                                             133 ps of slew at
                                                                             the gates
4   branch buffer at the channel mouth, taps within 80    211 to 251        48 pins, -6.7 ps
    um, tap chosen by measured latency
==  ====================================================  ================  ===================

In trial 1 the weak gate and the macro's pin load made the SRAMs the
latest sinks of the tree. Trial 2 had picked taps behind clock gates, which
would have gated the macros by another stage's enable, so taps are now
taken ahead of every gate only. Trial 3 hung the gates straight onto long
trunk wires, whose slew at the gates broke the 60 ps limit. With the branch
buffer at the channel mouth (trial 4) and a reach of 120 um, the macros are
clocked about 30 ps before the registers' mean at the slow corner in the
final layout. The write paths keep over 160 ps of setup slack. The pair of
line 6 finds no early tap on the east side and stays near the mean.

Repair after the tree
---------------------

After the tree ``tree_repair.tcl`` sets ``clock_tree_built``, reads the
constraints again so that port budgets count from the registers' mean
arrival, and repairs setup and hold at both corners together with 10 ps and
5 ps in hand, before detailed placement.

=========================================  ==================  ===========
Figure after the tree and repair            SRAM clocks late    Final tree
                                            (SRAM trial 1)
=========================================  ==================  ===========
setup slack, slow corner                    -5.0 ps             +18.7 ps
hold slack, fast corner                     +5.0 ps             +5.1 ps
hold buffers                                6,482               620
register latency, slow corner                                   232 to 260
register latency, fast corner                                   145 to 163
farthest port register from the mean                            8.6 ps
largest clock pin slew, slow corner                             47.1 ps
=========================================  ==================  ===========

With the SRAM clocks late, hold repair spent 6,482 buffers, most of them on
the 1,284 macro inputs, and setup repair could not win back what they took.
With the macros clocked early, 620 buffers cover the scan paths and the
inputs of the pixel port. Global routing and its repair add about 2,400
more hold buffers, most of them kept in hand on scan paths that already
meet the margin.

Open
----

The flow constraints set the hold multicycle of ``scan_en`` in launch
cycles of clk, which puts the hold check of the ring registers' scan enables
110.9 ns late. These runs read a copy of the constraints in which that
multicycle counts in the capture clock's cycles (``-end``), and so must the
committed constraints before the figures above hold. The SRAMs' timing view
is typical only, so the figures on their pins are estimates.
