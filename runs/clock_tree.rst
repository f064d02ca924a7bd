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

Clock skew of the third and fourth runs
---------------------------------------

Sign-off's clock skew is the spread of the core clock's arrival over its
14,094 register clock pins at SS, and func and shift give the same figure.
It rose from 22.2 ps in the third run to 31.4 ps in the fourth (release
1.0). The sink arrivals that sign-off wrote for each layout were read, and
the clock paths at both ends were traced in OpenSTA with sign-off's
parasitics. The mean of the early and late arrivals of the traces lies a
constant 10.8 ps (third run) and 11.4 ps (fourth run) below sign-off's times
at every pin traced, so the spread agrees to 0.01 ps. The times below are
sign-off's unless a line says otherwise.

======================================  ======================================  ================================
Figure                                  Third run                               Fourth run
======================================  ======================================  ================================
clock skew, SS                          22.2 ps                                 31.4 ps
same spread at TT and FF                19.9, 19.5 ps                           24.9, 25.6 ps
earliest register, SS                   226.1 ps                                226.2 ps
                                        ``u_weights.b_term[6][3]``              ``u_steer.strength_22[1]``
latest register, SS                     248.3 ps                                257.6 ps
                                        ``u_line_buffer.current_word[119]``     ``u_weights.pair_sum_1[7][0]``
mean, SS                                235.5 ps                                243.9 ps
1st to 99th percentile, SS              229.0 to 242.5 ps                       237.0 to 253.0 ps
clock buffers, leaf buffers             1,106, 1,015                            1,134, 1,040
cells from port to register             6 to 7                                  6 to 8
skew by the tree builder's own timing   17.5 ps                                 24.9 ps
registers in the flow's clock tree      222.8 to 245.5 ps (22.7)                232.4 to 261.5 ps (29.0)
report, SS
======================================  ======================================  ================================

What stayed
~~~~~~~~~~~

Both layouts have the same 14,094 register clock pins by name, the same 697
register clock gates and the same 12 SRAM gates. The clock tree scripts and
their settings are the same in both commits. Commit edcd43d changed the
north pins, the port buffers and the buffers of the reset bypass cells, and
none of these lies on a clock net, since the clock ports take no port
buffer. In both layouts the clock path of every register holds only the
tree builder's buffers and the clock gates, so the hold buffers of the ECO
round (915 in the third run, 429 in the fourth) are not on them. The rise is
therefore no change of sinks or of leaf loads.

What changed
~~~~~~~~~~~~

The tree itself changed. The new pins and buffers changed global
placement, each clock gate is placed at the centre of its registers, and
the tree builder built a different tree on that placement, with one more
level on some paths. By its own timing that tree has 24.9 ps of skew, and
it passes the builder's bound of 40 ps, as the third run's 17.5 ps did.
Most registers arrive 8.3 ps later than in the third run (the median per
register), while the earliest ones stay at 226 ps. The ends of the spread
are made by a few clock gates:

============================================  ================================  ================================
Clock gate (registers)                        Third run                         Fourth run
============================================  ================================  ================================
``clockgate$_261`` (6 registers of            BUFx4 with the gate as its only   BUFx16f with 21 loads in front,
``u_steer.strength_22``, on the gate)         load in front, 235.5 ps           226.2 ps
``clockgate$_334`` (9 registers of            BUFx16f with the gate as its      BUFx16f with 16 loads in front,
``u_steer.u_sqrt.g_digit[9].root_held``,      only load in front, 242.7 ps      230.5 ps
on the gate)
``clockgate$_64`` (15 registers of            BUFx8 with 8 loads in front, one  BUFx4 with the gate as its only
``u_weights.centre[1]`` and                   buffer behind, 238.4 ps           load in front, two buffers
``u_weights.pair_sum_1``)                                                       behind, 256.6 ps
``u_line_buffer.g_unpack[1]`` current-word    mean 241.7 ps, latest 248.3 ps    mean 253.1 ps, latest 255.7 ps
gate (120 registers)
``u_line_buffer.g_unpack[4]`` current-word    mean 239.6 ps, two buffers        mean 252.0 ps, three buffers
gate (120 registers)
                                              behind                            behind
============================================  ================================  ================================

The late clock paths of the two ends of the fourth run, from OpenSTA with
the 1.05 derate::

  u_weights.pair_sum_1[7][0]: clkbuf_0_clk, clkbuf_1_0__f_clk, clkbuf_leaf_1_clk,
    clkbuf_leaf_11_clk 151.78, clkbuf_leaf_56_clk (BUFx4, 1 load) 190.86,
    clockgate$_64 209.01, clkbuf_0__015987_ 235.62, clkbuf_leaf_2__015987_ 263.62,
    CLK 264.14
  u_steer.strength_22[1]: clkbuf_0_clk, clkbuf_1_0__f_clk, clkbuf_leaf_0_clk,
    clkbuf_leaf_6_clk 147.90, clkbuf_leaf_45_clk (BUFx16f, 21 loads) 192.91,
    clockgate$_261 233.13, CLK 233.41

Cause
~~~~~

The skew grew at both ends of the same set of registers. In the third tree
the gates of ``u_steer.strength_22`` and ``g_digit[9].root_held``, whose
registers hang on the gate without a buffer, were held back by a buffer
that drives the gate alone. In the fourth tree those gates hang on busy leaf
buffers one level higher, and their registers arrive 9 and 12 ps earlier.
The gate of ``u_weights.centre[1]`` and ``pair_sum_1`` took such a buffer
instead, with a second level behind it, and its registers arrive 18 ps
later. Paths of eight cells occur only in the fourth tree, behind this gate
and behind the current-word gate of ``g_unpack[4]``, and their 135 registers
arrive between 247.8 and 257.6 ps. The current-word gates of
``g_unpack[1]``, ``[3]`` and ``[4]``, with 120 registers each, arrive 11 to
14 ps later on average than in the third run, and the other nine gates of
the line buffer 2 to 10 ps later. The rise thus comes from the tree that
the builder made on the placement of commit edcd43d, within its bound of
40 ps, and not from the port buffers, the bypass buffers or the hold
buffers as loads.

Not established
~~~~~~~~~~~~~~~

Why the tree builder put its single-load buffers in front of other gates
on the new placement cannot be read from its reports. The SRAM gates are
hung on the tree through buffers of their own after it is built (six
buffers on five nets of the tree in the third run, seven on four in the
fourth), and their share in the change was not separated.
The third run's reports were read from a sign-off of its layout whose
figures equal that run's (22.2 ps, 71,843 cells), since the build kept for
the release run of 5124ea3 holds a layout with the second run's figures
(31.0 ps, 71,654 cells).
