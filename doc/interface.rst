Sardinia-SKD interface
======================

This document specifies what is seen at the ports of ``skd_top`` and in its
configuration ring, fully enough to verify the block from outside. The
filter's arithmetic is given in the specification (doc/spec.rst). The 5x5
derivative ``skd5_top`` differs at its ports only as section 5x5 derivative
gives.

Ports
-----

============================  ===  =====  ============  ==========================================
Port                          Dir  Width  Clock         Function
============================  ===  =====  ============  ==========================================
``clk``                       in   1                    core clock, 666.6 ps (1.5 GHz) or 740.7 ps (1.35 GHz)
``rst_n``                     in   1      async         core reset, active low
``s_axis_tdata``              in   16     ``clk``       pixel in bits 11:0; bits 15:12 are ignored
``s_axis_tuser``              in   1      ``clk``       start of frame
``s_axis_tlast``              in   1      ``clk``       end of line
``s_axis_tvalid``             in   1      ``clk``       source has a beat
``s_axis_tready``             out  1      ``clk``       block accepts the beat
``m_axis_tdata``              out  16     ``clk``       filtered pixel in bits 11:0; bits 15:12 are 0
``m_axis_tuser``              out  1      ``clk``       first pixel of the frame
``m_axis_tlast``              out  1      ``clk``       last pixel of each line
``m_axis_tvalid``             out  1      ``clk``       block has a beat
``m_axis_tready``             in   1      ``clk``       sink accepts the beat
``ring_clk``                  in   1                    ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``                in   1      async         ring reset, active low
``ring_sdi``                  in   1      ``ring_clk``  serial data into bit 63 of the segment
``ring_shift``                in   1      ``ring_clk``  shift the segment by one bit
``ring_capture``              in   1      ``ring_clk``  load status and held configuration
``ring_update``               in   1      ``ring_clk``  copy the segment's configuration to the holding register
``ring_sdo``                  out  1      ``ring_clk``  bit 0 of the segment
``scan_en``                   in   1                    scan shift enable, 0 in functional use
``scan_mode``                 in   1                    scan test mode, 0 in functional use
``scan_in``                   in   16                   scan chain inputs
``scan_out``                  out  16                   scan chain outputs
============================  ===  =====  ============  ==========================================

A beat transfers at a rising edge of ``clk`` at which both TVALID and TREADY
are high, as in AXI4-Stream. ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tdata`` and ``ring_sdo`` are
driven by registers. ``m_axis_tready`` enables the output register and the
output FIFO's read in the same cycle, so a sink that holds TREADY high
receives one beat per cycle.

In functional use ``scan_en`` and ``scan_mode`` are held low and
``scan_in`` is ignored. Scan is described in the specification.

Configuration ring
------------------

The ring segment is a 64-bit shift register on ``ring_clk``. Several blocks
of the SoC can share one ring, with each block's ``ring_sdo`` driving the next
block's ``ring_sdi``.

Segment map
~~~~~~~~~~~

=======  ================  ===========  =======  ===================================
Bits     Field             Range        Default  Meaning
=======  ================  ===========  =======  ===================================
12:0     ``WIDTH``         16 to 4,096  4,096    pixels in a line
24:13    ``HEIGHT``        8 to 4,095   2,160    lines in a frame
30:25    ``STRENGTH``      0 to 63      16       kernel strength s, in sixteenths
36:31    ``CLAMP``         0 to 63      48       anisotropy limit, in 64ths
48:37    ``EPS``           0 to 4,095   16       trace offset eps, in units of 256
49       ``SHORT_LINE``    read only             a line ended early (status)
50       ``LONG_LINE``     read only             a line was too long (status)
51       ``EARLY_SOF``     read only             TUSER inside a frame (status)
52       ``EXCESS``        read only             beats dropped before this frame's TUSER (status)
63:53    ``FRAME_COUNT``   read only             frames completed since core reset, modulo 2,048
=======  ================  ===========  =======  ===================================

Bits 48:0 are the configuration and bits 63:49 the status. When the
configuration is copied to the holding register, ``WIDTH`` is clamped to 16
to 4,096 and ``HEIGHT`` to 8 to 4,095, so a capture reads back the values in
use. Status bits written by a shift are ignored by an update.

A frame whose ``STRENGTH`` is 0 gives the 7x7 box mean in release 1.0 and is
passed through unchanged in release 1.1, so that the filter can be switched
off without changing the stream's timing. In release 1.1 each output pixel of
such a frame equals the input pixel at its position, border pixels included,
and latency, throughput, framing, TUSER, TLAST, backpressure and status are
as for any other frame. The block decodes the case for each pixel from the
coefficients a = c = 0, which occur exactly at ``STRENGTH = 0``, so a strength
written between frames applies from the next frame's first pixel at any
blanking. The specification gives the arithmetic in section Zero strength.

Ring operations
~~~~~~~~~~~~~~~

Each operation acts at a rising edge of ``ring_clk`` at which its input is
high, and every operation reads the state from before that edge.

* Shift: the segment moves one place towards bit 0, ``ring_sdi`` enters
  bit 63 and the old bit 0 leaves. ``ring_sdo`` always shows bit 0, so a
  write shifts the new bit 0 in first and a read takes bit 0 before the first
  shift.
* Capture: the segment loads the ring's copy of the status (see Status) into
  bits 63:49 and the holding register into bits 48:0.
* Update: the holding register loads bits 48:0 of the segment, clamped as
  above, and the update flag toggles.

Where operations meet in one cycle, the outcome is as follows.

=========================  ===================================================
Inputs high at one edge    Outcome
=========================  ===================================================
shift and capture          capture wins, and the segment is not shifted
shift and update           the holding register takes the unshifted segment,
                           and the segment shifts
capture and update         the holding register takes the segment, and the
                           segment takes the status and the old holding
                           register
all three                  as capture and update
=========================  ===================================================

Applying the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core sees each update through a two-stage synchronizer on the update
flag and then copies the holding register into its pending configuration.
This takes at most four ``clk`` cycles after the update edge. The pending
configuration is applied as a whole when a TUSER beat starts a frame (see
Malformed input): that moment loads one frame register, from which every
stage takes its own copy as the frame's first pixel passes it. A frame
therefore uses exactly one configuration, and an update that arrives after
the frame has started takes effect at the next frame. An update must reach
the core at least 20 ``clk`` cycles (13.3 ns at 666.6 ps, 14.8 ns at
740.7 ps) before a TUSER beat is transferred, counted from the ``ring_clk``
edge that makes the update, to be sure of applying to that frame. A later one
applies to that frame or to the next, depending on how long the beat waits in
the input FIFO.

Status
~~~~~~

A frame's status is published when the last step of its flush is taken, and
the ring domain receives it into a copy of its own through a two-stage
synchronizer on the status flag. A capture made four or more ``ring_clk``
cycles after the last output beat of a frame returns the status of that frame
(or of a later one). A core reset clears the ring's copy but not the
published status, which keeps its last value until the next publication. A
capture made four or more ``ring_clk`` cycles after ``rst_n`` falls returns a
status of all zeros until the first frame completes, and an earlier one may
return the status from before the reset.

Pixel stream
------------

Frame and line structure
~~~~~~~~~~~~~~~~~~~~~~~~

The block's counters, not the side bands, define the frame. ``WIDTH`` and
``HEIGHT`` are the values applied at the frame's TUSER beat. A frame has
``HEIGHT`` lines of ``WIDTH`` pixels. A well-formed frame starts with a beat
whose TUSER is high, and each line ends with a beat whose TLAST is high.

The output always carries ``WIDTH`` x ``HEIGHT`` beats for every frame
started, in raster order, with TUSER on the first beat of the frame and TLAST
on the last beat of each line.

Malformed input
~~~~~~~~~~~~~~~

While waiting for a frame (after a core reset, and after the last pixel of a
frame), the block accepts and drops every beat whose TUSER is low, and sets
``EXCESS`` in the status of the frame that the next TUSER beat starts.

Transferred beats enter an 8-entry input FIFO, and the rules below act on
beats as they leave it. While the block completes a line or a frame with
copies, or runs the flush, it takes no beat from the FIFO, so
``s_axis_tready`` falls once the FIFO is full. A TUSER beat starts a frame
when it leaves the FIFO with the previous frame's flush done.

Within a frame each beat is handled by the first rule that applies.

1. TUSER is high and the beat is not the frame's first: ``EARLY_SOF`` is
   set. The beat stays at the head of the FIFO. The rest of the frame is
   completed with copies of the last stored pixel, and the beat then starts
   the next frame.
2. The line already holds ``WIDTH`` pixels: the beat is dropped. A dropped
   beat with TLAST high ends the line.
3. Otherwise the pixel is stored at the next position of the line. If TLAST
   is high and the line is shorter than ``WIDTH``, ``SHORT_LINE`` is set and
   the rest of the line is completed with copies of this pixel. If the pixel is the line's last and TLAST is
   low, ``LONG_LINE`` is set and the following beats are dropped by rule 2
   until one with TLAST high, except after the frame's last line, where the
   frame is complete and the block waits for a frame.

A beat with both TUSER and TLAST high that starts a frame is the first pixel
and ends line 0 early (rule 3). The flags of a frame are published with its
status and cleared for the next frame.

Blanking and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The window steps over ``WIDTH`` + 6 columns for every line, and after a
frame's last line it steps three further lines on its own (the flush). The
TUSER beat of the next frame starts it only when the flush is done. With
the sink always ready, a source that keeps the following minimum blanking
never sees ``s_axis_tready`` low during a frame or at its TUSER beat.

==========================================  ==================================
Blanking                                    Minimum
==========================================  ==================================
between a TLAST beat and the next line's    6 ``clk`` cycles with TVALID low
first beat
between a frame's last beat and the next    3 x (``WIDTH`` + 6) + 16 ``clk``
frame's TUSER beat                          cycles with TVALID low, with the
                                            width of the frame that ends
==========================================  ==================================

Latency
~~~~~~~

The latency of a pixel is the number of ``clk`` cycles from the edge that
accepts input pixel (x, y) to the edge that transfers output pixel (x, y).
With the sink always ready, and for a source that sends the beats of each
line in consecutive cycles, it is at most three line times plus 72 cycles,
where a line time is the number of cycles from the first beat of one line
to the first beat of the next.

Backpressure
~~~~~~~~~~~~

``m_axis_tready`` may be low for any number of cycles. The output FIFO holds
80 pixels and the pipeline stops taking window steps when they are all
promised, after which the input FIFO fills and ``s_axis_tready`` falls. No
pixel is lost or repeated.

Clipped pixels
~~~~~~~~~~~~~~

From release 1.5 the value 4,095 in bits 11:0 of ``m_axis_tdata`` marks a
clipped input. An output pixel is 4,095 exactly when the input pixel at its
position was 4,095, at every ``STRENGTH``, and every other output pixel is
at most 4,094. Where the filter gives 4,095 for a pixel that was not
clipped, the output is 4,094. A clipped pixel still counts as a neighbour of
the pixels around it, and every other output is that of release 1.4.

===========  =====================  ==============================================
Release      Input pixel at (x, y)  Output pixel at (x, y)
===========  =====================  ==============================================
1.0 to 1.4   any                    the filter result, up to 4,095
1.5          4,095                  4,095
1.5          0 to 4,094             the filter result, or 4,094 where it is 4,095
===========  =====================  ==============================================

The input pixel at a position is the one stored there, so a copy that
completes a short line or an early-ended frame (see Malformed input) counts
as clipped when the pixel copied was 4,095. At ``STRENGTH`` = 0 the output
equals the input, which keeps the rule. Latency, throughput, framing,
backpressure, the ring and the resets are those of release 1.4. The
specification gives the arithmetic in section Clipped highlights.

Resets
------

===============  =========================  =================================
Reset            Minimum length             Clears
===============  =========================  =================================
``rst_n``        16 ``clk`` cycles          the pipeline, both FIFOs, the
                                            framing state and the ring's copy
                                            of the status
``ring_rst_n``   4 ``ring_clk`` cycles      the segment (to 0), the holding
                                            register and the core's pending
                                            configuration (to the defaults)
===============  =========================  =================================

Both clocks must run continuously in functional use, resets included,
because each crossing passes a toggling flag, and two toggles made while its
receiving clock is stopped cancel. Both resets assert asynchronously at the
handshake outputs. The registers behind them enter reset at a clock edge and
leave it after the third rising edge of the clock concerned once the reset
pin rises, so the fourth edge after a reset rises is the first at which the
logic acts on an input.

``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_n`` falls, so
no beat transfers at any ``clk`` edge while ``rst_n`` is low, including the
first edge after it falls. ``ring_sdo`` falls as soon as ``ring_rst_n``
falls. After ``rst_n`` rises, ``s_axis_tready`` rises within five ``clk``
cycles, and a beat offered from the first cycle after the release is accepted
when TREADY rises. The block then waits for a TUSER beat.

A core reset alone keeps the holding register and the pending configuration,
which belong to the ring's reset domain, and the next frame uses them. A ring
reset alone does not disturb the frame in progress. The core's pending
configuration returns to the defaults, all fields together, at a ``clk`` edge
within four ``clk`` cycles of the first ``ring_clk`` edge after ``ring_rst_n``
falls, and the defaults are applied at the next TUSER beat. Each side of a
crossing that receives from the other clock is reset by the sending side's
reset, synchronized to the receiving clock on both its assertion and its
release, and the status word that the core publishes has no reset, so a reset
never tears a configuration or status word.

Where a request and a reset meet
--------------------------------

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
``rst_n`` falls during a beat              the beat is not transferred
``ring_update`` while ``rst_n`` is low     the pending configuration takes
                                           the update as usual, because its
                                           receiver belongs to the ring's
                                           reset domain
an operation at the first, second or       ignored, since the ring logic is
third ``ring_clk`` edge after              still in reset; the fourth edge is
``ring_rst_n`` rises                       the first that acts
``ring_rst_n`` falls during a shift        the segment clears, and the shift
                                           is lost
a frame's last flush step and a core       the frame's status is not
reset at the same ``clk`` edge             published, and the ring's copy
                                           keeps what it had until its own
                                           reset clears it
update during a frame                      applies from the next frame
=========================================  ==================================

5x5 derivative
--------------

``skd5_top`` is a second macro with release 1.5's function and the filter
window at 5x5 (the specification, section 5x5 derivative). It has the same
ports, with the same names, widths and directions. Only the filtered result
and the clock period differ from ``skd_top``.

==================  ===========================================  ===========================================
Item                ``skd_top``, release 1.5                     ``skd5_top``
==================  ===========================================  ===========================================
filtered pixel      weighted mean over the 7x7 neighbourhood,    weighted mean over the 5x5 neighbourhood,
                    24 pairs                                     12 pairs
``clk``             666.6 ps (1.5 GHz) or 740.7 ps (1.35 GHz)    740.7 ps (1.35 GHz)
==================  ===========================================  ===========================================

The filter result is that of the 7x7 sums with every pair outside the 5x5
window weighted 0. A frame at ``STRENGTH`` = 0 is passed through, and an
output pixel is 4,095 exactly when the input pixel at its position was 4,095,
as section Clipped pixels gives. The port timing, framing, flow control,
throughput, latency, backpressure, the ring and its segment map, the status
and its timing, and the resets and their outcomes are those of ``skd_top`` in
release 1.5, so the testbench of ``skd_top`` serves ``skd5_top`` with the
expected outputs of the 5x5 window.
