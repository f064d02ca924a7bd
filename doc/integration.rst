Sardinia-SKD integration notes
==============================

Sardinia-SKD is delivered as one flat hard macro, ``skd_top``, of which the
SoC carries one instance. It sits between the color stage, which abuts its
west edge, and tone mapping, which lies beyond its east edge. The
configuration ring and the scan ports run along the north edge. These notes
give the clocks, resets and port timing that the macro was closed against, so
that the SoC's constraints can be written to match.

Clocks and modes
----------------

The macro has two clocks that are asynchronous to each other. Both are timed
in two modes. In functional use ``scan_en`` and ``scan_mode`` are held low.
In scan shift both are held high and the core clock runs at the test rate.

============  ===================  ==============  ========================
Clock         Functional period    Shift period    Reaches
============  ===================  ==============  ========================
``clk``       740.7 ps (1.35 GHz)  10 ns           pixel path, line buffers
``ring_clk``  10 ns                10 ns           configuration ring
============  ===================  ==============  ========================

Every clock carries 22 ps of setup and 8 ps of hold uncertainty. Timing uses
derates of 5% early and late on cells and nets at the slow (SS, 0.63 V,
100 C) and fast corners, and 10% on the SRAM, whose only timing view is a
typical one. Figures that rest on that view are estimates.

Port budgets
------------

Each port belongs to one interface, which fixes its edge and its budget. A
budget is the external delay that the macro allows the SoC, and it applies to
both directions on the interface. Budgets count from the mean arrival of the
clock at the macro's registers, so the SoC should balance its tree to that
point. The constraints find the register nearest the mean arrival after the
clock tree is built and take its clock pin as the reference.

==================  ====================================  =====  ============  =============
Interface           Ports                                 Edge   Clock         Budget (func)
==================  ====================================  =====  ============  =============
Pixel input         ``s_axis_tdata``, ``s_axis_tuser``,   west   ``clk``       330 ps
                    ``s_axis_tlast``, ``s_axis_tvalid``,
                    ``s_axis_tready``
Pixel output        ``m_axis_tdata``, ``m_axis_tuser``,   east   ``clk``       370 ps
                    ``m_axis_tlast``, ``m_axis_tvalid``,
                    ``m_axis_tready``
Configuration ring  ``ring_sdi``, ``ring_shift``,         north  ``ring_clk``  4 ns
                    ``ring_capture``, ``ring_update``,
                    ``ring_sdo``
Scan data           ``scan_in[14:0]``,                    north  ``clk``       370 ps
                    ``scan_out[14:0]``
Scan data           ``scan_in[15]``,                      north  ``ring_clk``  370 ps
                    ``scan_out[15]``
==================  ====================================  =====  ============  =============

Every budget has a minimum delay of zero, so an input may change at the clock
edge and an output holds until it. ``m_axis_tready`` enables the output
register and the output FIFO's read in the same cycle, so the pixel output
budget covers the sink's decision to accept a beat.

In shift every port carries a budget of 4 ns against its clock.
``scan_en`` and ``scan_mode`` are held constant in each mode and have no
budget. ``scan_en`` must settle within one 10 ns test clock period after it
changes, before the next shift or capture edge.

Drivers and loads
-----------------

Every input is driven by a ``BUFx4_ASAP7_75t_R``, the clocks included. It
stands for the port buffer of a neighbouring block or of the SoC's clock and
test distribution, which a mid-size buffer represents without flattering the
macro's input slew. Each port also carries a load for the wire that leaves
it. The loads count 0.17 fF per um of signal wire, the mean of the
platform's routing layers, and about 0.5 fF for the pin of the receiving
buffer.

=====================  =========  ====================================================
Ports                  Load       Reason
=====================  =========  ====================================================
``clk``, ``rst_n``,    4 fF       The color stage abuts the west edge and tone mapping
``s_axis_*``,                     lies just beyond the east edge, so about 20 um of
``m_axis_*``                      wire joins each port to its neighbour.
``ring_*``,            10 fF      The ring and the test signals run along the SoC's
``scan_*``                        north side to the next block, about 50 um away.
=====================  =========  ====================================================

Resets
------

Both resets are active low and asynchronous. Each asserts at once and is
released inside the macro through a two-stage synchronizer on its own clock,
so the SoC may release them at any time. Each clock domain also sees the
other domain's reset through a plain two-stage synchronizer, so that both
sides of each crossing clear together. The minimum lengths are given in the
interface specification, section Resets.

==============  ===============  ===============================
Reset           Synchronized to  Timing
==============  ===============  ===============================
``rst_n``       ``clk``,         within one core period of every
                ``ring_clk``     synchronizer, hold not checked
``ring_rst_n``  ``ring_clk``,    within one core period of every
                ``clk``          synchronizer, hold not checked
==============  ===============  ===============================

In scan mode the synchronizers are bypassed, so a reset reaches the registers
directly from its port.

Crossings inside the macro
--------------------------

The configuration passes from the ring to the core, and each frame's status
from the core to the ring, through a held register that is captured after its
flag has passed a two-stage synchronizer. The held words are bounded to one
core period from launch to capture and their hold checks are cut. The SoC
needs no constraint between ``clk`` and ``ring_clk`` for these paths, and
should declare the two clocks asynchronous at its own level.

Scan
----

The flip-flops are stitched into 16 chains after placement. Chains 0 to 14
hold the ``clk`` registers and chain 15 the ``ring_clk`` registers, so no chain
crosses a clock. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
scan flops of the platform have only an inverting output, so a chain may
invert the data that it shifts. ``scan_en`` reaches every scan flop and every
clock gate's test enable through its own buffer tree.
