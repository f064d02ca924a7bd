Sardinia-SKD specification
==========================

Sardinia-SKD is a steered-kernel denoiser for one 12-bit luma plane. It takes
one pixel per clock from an AXI4-Stream source, keeps six lines in SRAM, and
replaces each pixel by a weighted mean of its 7x7 neighbourhood. The weights
form an anisotropic Gaussian whose axes follow the local structure tensor, so
edges are smoothed along their direction and kept across it. The block is one
flat hard macro, ``skd_top``, configured over a scan-style register ring on
``ring_clk`` (100 MHz). Its layout is closed with ``clk`` at 666.6 ps
(1.5 GHz), and the same layout is signed off at 740.7 ps (1.35 GHz) too, so
one macro serves both speed grades (section Speed grades).

The macro that is handed off, the 7x7 macro, carries release 1.5's function
(section Clipped highlights) and is laid out from a patched copy of the RTL.
The base, laid out from the RTL alone in the same outline, keeps release
1.4's function, which the locked testbench judges. A derivative with a 5x5
window, ``skd5_top``, is a second hard macro in an outline of its own,
signed off at 740.7 ps (section 5x5 derivative).

The ports, the register ring and the rules where requests meet are given in
the interface specification (doc/interface.rst). This document fixes the
arithmetic, the pipeline, the memories, clocking, resets, the floorplan and
the spare cells for changes in metal only.
The reference model (model/skd_model.py) follows it bit for bit.

Notation
--------

All quantities are integers. ``x >> n`` is an arithmetic shift right, which
rounds towards minus infinity, and ``x << n`` a shift left. ``floor(a / b)``
is the integer quotient rounded towards minus infinity. ``bitlen(x)`` is the
number of bits of a positive integer (``bitlen(1) = 1``, ``bitlen(0) = 0``).
``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``.

A frame has ``W`` columns and ``H`` rows (``16 <= W <= 4096``,
``8 <= H <= 4095``). Pixel ``p(x, y)`` lies in column ``x`` and row ``y``, and
rows are numbered in the order in which they arrive. Column offsets ``dx``
count to the right and row offsets ``dy`` downwards.

Arithmetic
----------

Borders
~~~~~~~

Every neighbourhood reads the frame extended by replication. For any
``x`` and ``y``, ``P(x, y) = p(clamp(x, 0, W-1), clamp(y, 0, H-1))``. Every
formula below reads ``P``.

Gradients
~~~~~~~~~

The 3x3 Sobel gradients at ``(u, v)`` are::

  gx(u, v) = P(u+1, v-1) + 2 P(u+1, v) + P(u+1, v+1)
           - P(u-1, v-1) - 2 P(u-1, v) - P(u-1, v+1)
  gy(u, v) = P(u-1, v+1) + 2 P(u, v+1) + P(u+1, v+1)
           - P(u-1, v-1) - 2 P(u, v-1) - P(u+1, v-1)

Both lie in -16,380 to 16,380 and are 15-bit signed.

Structure tensor
~~~~~~~~~~~~~~~~

The tensor of output pixel ``(x, y)`` sums the gradient products over the
5x5 positions ``u = x-2 .. x+2``, ``v = y-2 .. y+2``::

  J11 = sum gx^2        33-bit unsigned (at most 6,707,610,000)
  J22 = sum gy^2        33-bit unsigned
  J12 = sum gx * gy     34-bit signed

The sums are exact.

Normalization of the tensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eps`` is the configuration field ``EPS`` times 256. The trace is formed
exactly and then all four terms are shifted by one common amount, so that the
shifted trace has its top bit at bit 15::

  T     = J11 + J22 + eps                34-bit unsigned
  k     = bitlen(T) - 16                 -16 .. 18
  X_s   = X >> k      if k >= 0          for X in T, J11, J22, J12
  X_s   = X << (-k)   if k < 0

When ``T = 0`` all shifted terms are 0. Otherwise ``T_s`` lies in 32,768 to
65,535, ``J11_s`` and ``J22_s`` are 16-bit unsigned and ``J12_s`` is carried
as 17-bit signed. Since the magnitude of J12 is at most half the trace,
``J12_s`` in fact fits 16 signed bits. The extra bit costs one bit of the
operands of ``Dy`` and ``J12_s^2``. Because cos2t, sin2t and the anisotropy are ratios, the common shift
changes them only by the truncation of the low bits.

Steering
~~~~~~~~

::

  Dx   = J11_s - J22_s                   17-bit signed
  Dy   = 2 * J12_s                       18-bit signed
  R    = Dx^2 + Dy^2                     35-bit unsigned
  D    = floor(sqrt(R))                  18-bit unsigned
  rT   = floor(2^32 / T_s)               18-bit unsigned, 0 when T_s = 0

The anisotropy is a 10-bit fraction, clamped by the field ``CLAMP`` (a 6-bit
fraction, at most 63/64, so the kernel stays positive semidefinite)::

  an_raw = (D * rT) >> 22
  an     = min(an_raw, CLAMP * 16)       0 .. 1,008

The direction terms use a normalized reciprocal of ``D``. When ``D = 0``,
``cos2t = 1024`` and ``sin2t = 0``. Otherwise::

  e     = 18 - bitlen(D)                 0 .. 17
  Dn    = (D << e) >> 6                  2,048 .. 4,095
  rD    = floor((2^24 - 1) / Dn)         4,097 .. 8,191
  cos2t = clamp((Dx * rD) >> (20 - e), -1024, 1024)
  sin2t = clamp((Dy * rD) >> (20 - e), -1024, 1024)

cos2t and sin2t are fractions with 10 fraction bits.

Kernel coefficients
~~~~~~~~~~~~~~~~~~~

``STRENGTH`` is the strength s with 4 fraction bits (0 to 63/16). The
coefficients carry 8 fraction bits::

  an_cos = (an * cos2t) >> 10            -1,008 .. 1,008
  an_sin = (an * sin2t) >> 10            -1,008 .. 1,008
  a      = (STRENGTH * (1024 + an_cos)) >> 6      0 .. 2,000
  c      = (STRENGTH * (1024 - an_cos)) >> 6      0 .. 2,000
  b      = (STRENGTH * an_sin) >> 6               -993 .. 992

Weights
~~~~~~~

For each offset ``(dx, dy)`` with ``-R <= dx, dy <= R`` (``R = 3`` for the
7x7 kernel), the quadratic form has 8 fraction bits and is saturated at zero,
since rounding can take it slightly below::

  q  = max(a * dx^2 + 2 * b * dx * dy + c * dy^2, 0)    17-bit signed before the max
  q4 = q >> 4
  n  = q4 >> 4
  f  = q4 & 15
  w  = TABLE[f] >> n   if n < 16, else 0

``TABLE[f]`` is 2^15 * 2^(-f/16) rounded half up:

====  ======  ====  ======  ====  ======  ====  ======
f     value   f     value   f     value   f     value
====  ======  ====  ======  ====  ======  ====  ======
0     32,768  4     27,554  8     23,170  12    19,484
1     31,379  5     26,386  9     22,188  13    18,658
2     30,048  6     25,268  10    21,247  14    17,867
3     28,774  7     24,196  11    20,347  15    17,109
====  ======  ====  ======  ====  ======  ====  ======

The weight is 16-bit unsigned. The centre offset has ``q = 0`` and
``w = 32,768``, so the sum of weights is never zero.

Offsets ``(dx, dy)`` and ``(-dx, -dy)`` have the same ``q`` and share one
weight. The 24 pairs are taken with ``dy > 0``, or ``dy = 0`` and ``dx > 0``.
Each pair adds its two pixels first::

  pp(dx, dy) = P(x+dx, y+dy) + P(x-dx, y-dy)              13-bit unsigned

Zero strength
~~~~~~~~~~~~~

``STRENGTH = 0`` gives ``a = b = c = 0``. The two releases treat such a
frame differently:

=======  ==========================================================
Release  Output at ``STRENGTH = 0``
=======  ==========================================================
1.0      the 7x7 box mean, since every ``q`` is 0 and every weight 32,768
1.1      the centre pixel ``P(x, y)``, at every position, borders included
=======  ==========================================================

In release 1.1 a step whose ``a`` and ``c`` are both 0 has bit 12 set in
each of its terms ``a * k^2`` and ``c * k^2`` (``k = 1 .. R``). With
``b = 0`` every pair then has ``q >= 4,096`` and ``w = 0``, and so does each
product ``w * pp``. The sums are ``num = 32768 * P(x, y)`` and
``den = 32768``, and the normalization gives
``floor((65536 * P + 32768) / 65536) = P`` exactly.

The decode is exact because for ``STRENGTH >= 1`` the larger of
``1024 + an_cos`` and ``1024 - an_cos`` is at least 1,024, so the larger of
``a`` and ``c`` is at least 16. ``a = c = 0`` thus holds exactly when
``STRENGTH = 0``, and every other strength gives the release 1.0 result bit
for bit. The decision is taken for each step from the coefficients that
travel with it, so a frame is either filtered or passed whole at any
blanking. Latency, throughput, framing and flow control are the same in both
releases.

Accumulation
~~~~~~~~~~~~

::

  num = 32768 * P(x, y) + sum over pairs of w * pp        33-bit unsigned
  den = 32768 + 2 * sum over pairs of w                   21-bit unsigned

Normalization
~~~~~~~~~~~~~

The output is the quotient rounded half up and clamped to 12 bits::

  out = min(floor((2 * num + den) / (2 * den)), 4095)

This equals ``(floor(2 * num / den) + 1) >> 1``, so a divider that resolves
the 13-bit quotient ``floor(2 * num / den)`` gives the result exactly.

Clipped highlights
~~~~~~~~~~~~~~~~~~

The sensor marks a clipped pixel with 4,095, and tone mapping takes that
value as its saturation mark. From release 1.5 an output of 4,095 therefore
means exactly that the input pixel at that position was 4,095, at every
``STRENGTH``. The result of the Normalization section is replaced by::

  out' = 4095                 when P(x, y) = 4095
  out' = min(out, 4094)       otherwise

==========  ================================================================
Release     Output where the input pixel or the filter result is 4,095
==========  ================================================================
1.0 to 1.4  the filter result ``out``, so a clipped pixel among darker
            neighbours falls below 4,095, and a pixel of 4,092 to 4,094 in a
            clipped area can round up to it
1.5         ``out'``
==========  ================================================================

Every other result is release 1.4's, and a clipped pixel still enters the
sums of its neighbours as any other pixel. At ``STRENGTH = 0`` the
pass-through already gives ``out = P(x, y)``, so the rule changes nothing
there. The rule is fixed, and no ring field turns it off.

Window size
~~~~~~~~~~~

The parameter ``KERNEL`` in the package sets the filter window to 7 (planned,
``R = 3``, 24 pairs) or 5 (``R = 2``, 12 pairs). The package takes it from the
define ``SKD_KERNEL``, and from 7 where the define is not set. The tensor
window is not affected. The sums above then run over the pairs of the smaller
window.

The planned size of about 80,000 placed cells was an estimate. At
``KERNEL = 7``, the highest accepted window, the signed-off layout of the
second whole sign-off run has 71,654 placed cells, and the planned size is
corrected to this measured figure. The block carries no padding to reach the
estimate, and no function was cut to stay under it.

Pipeline and latency
--------------------

The block is one pipeline on ``clk``. The input unit turns the pixel stream
into window steps, one a cycle at most, and every later unit has a fixed
latency and never stalls. A step that will produce an output is taken only
when the output FIFO has room reserved for it, so backpressure stops the
steps and reaches the source through the input FIFO.

=====================  ===========================  ======================
Unit                   Module                       Cycles
=====================  ===========================  ======================
Input FIFO and steps   ``skd_axis_in``              4
Line buffers           ``skd_line_buffer``          0, read ahead of use
Tensor window          ``skd_window``               1
Datapath               ``skd_tensor`` to            39
                       ``skd_normalize``
Delay line             ``skd_delay``                27, beside the tensor
                                                    and steering units
Filter window          ``skd_window``               1, beside the tensor
                                                    and steering units
Output                 ``skd_axis_out``             3
=====================  ===========================  ======================

A beat is written into the input FIFO at the edge that accepts it, and a step
can be taken from it in the next cycle. Within a line, the three border steps
at its start hold the first pixel at the head of the FIFO, so the step
generator runs three beats behind the source and a pixel's step is loaded into
the step register four cycles after the pixel is accepted. The line buffers
are read ahead, so the column vector of a step is formed from the step
register and loaded into the tensor window at the next edge. The output unit
writes a result into its FIFO at the end of the datapath's last cycle, loads
the output register at the next edge and transfers it at the edge after.

Output pixel (x, y) comes from the step that brings column x + 3 of row
y + 3. With lines of L cycles, that pixel is accepted 3L + 3 cycles after
pixel (x, y), its step is loaded 4 cycles later, and the transfer follows 43
cycles after the step (1 + 39 + 3), so the latency is 3L + 50 cycles. The
frame-start cycle described below delays the steps of a frame by one more
cycle, which the steps recover only in horizontal blanking longer than the
minimum, so the latency is at most 3L + 51 cycles against the bound of
3L + 72. The rows of the frame's end are flushed at one step a cycle, which
is never slower than the source's lines.

Framing and borders
-------------------

Counters
~~~~~~~~

The input unit counts window steps, not beats. In each row it steps over
``WIDTH`` + 6 columns, numbered s = 0 to ``WIDTH`` + 5, and the step at s
carries column x = clamp(s - 3, 0, ``WIDTH`` - 1). A frame has ``HEIGHT``
+ 3 rows of steps. Rows y = 0 to ``HEIGHT`` - 1 take their pixels from the
stream, and rows ``HEIGHT`` to ``HEIGHT`` + 2 are the flush, which needs no
input.

====================  ==========================  ===========================
Steps                 Pixel                       Input FIFO
====================  ==========================  ===========================
s = 0 to 2            column 0                    head is read, not removed
s = 3 to W + 2        column s - 3                head is removed
s = W + 3 to W + 5    column W - 1                not used
flush rows            not used                    not used
====================  ==========================  ===========================

The step of column x in row y completes the window centred on column x - 3
of row y - 3, so a step produces an output when y >= 3 and s >= 6. That
output carries TUSER when y = 3 and s = 6, and TLAST when s = ``WIDTH`` + 5.
These three bits travel with the step to the output FIFO. Steps with y < 3
or s < 6 still pass through the tensor and filter windows, whose histories
they fill, but take no credit and write no result.

Frames
~~~~~~

While the block waits for a frame, beats with TUSER low are removed from the
input FIFO and dropped, and each sets ``EXCESS`` for the next frame. A beat
with TUSER high starts the frame once the previous frame's flush is done. In
that frame-start cycle the frame register loads the pending configuration,
with ``WIDTH`` + 1, ``WIDTH`` + 4, ``HEIGHT`` - 2 and ``HEIGHT`` + 1 for the
counters' comparisons, and the first step follows in the next cycle carrying
the start-of-frame marker. The TUSER beat is the frame's first pixel.

The framing rules of the interface specification map onto four modes of the
input unit. Only one applies at a time.

================  ============================  =============================
Mode              Entered                       Left
================  ============================  =============================
dropping a line   the last pixel of a line,     a dropped beat with TLAST, or
                  except the frame's last,      a beat with TUSER
                  has TLAST low
completing a      a pixel with TLAST high       the line's last step of
line              before the line's last        column ``WIDTH`` - 1
                  column
completing a      a beat with TUSER high that   the frame's last step of
frame             is not the frame's first      column ``WIDTH`` - 1
waiting           after reset, and after the    a beat with TUSER high
                  frame's last step of column
                  ``WIDTH`` - 1
================  ============================  =============================

A completed line or frame repeats the last pixel stored, because steps
without input leave the step's pixel register as it was. The
beat with the early TUSER stays at the head of the FIFO and starts the next
frame. ``SHORT_LINE`` is set on entering the completion of a line,
``EARLY_SOF`` on entering the completion of a frame, and ``LONG_LINE``
whenever a line's last pixel has TLAST low, on the frame's last line too. At
the last step of the flush, the flags, ``EXCESS`` and the frame count plus
one are loaded into the status holding register and the status flag toggles.

Rows outside the frame
~~~~~~~~~~~~~~~~~~~~~~

Row r of the column vector (0 to 6) holds row y - 6 + r, where y is the row
of the step, and row 6 is the step's own pixel. Rows above and below the
frame take the nearest row inside it by selection. Each row r selects source
row clamp(r, t, b), with t = max(6 - y, 0) and b = 6 in the frame, 5, 4 and
3 in the three flush rows. The selection is fixed for a whole row, so the
buffers never hold replicated rows.

Line buffers
------------

Line k (1 to 6) holds row y - k while the steps of row y are taken. Each line
is two ``fakeram_256x128`` macros behind ``skd_sram``, the first with words
0 to 255 and the second with words 256 to 409. Word j holds columns 10j to
10j + 9, column 10j + i at bits 12i to 12i + 11, and bits 127 to 120 are
written as zero.

============================  ====  ==========  ===========
Instance                      Line  Words       Macro words
============================  ====  ==========  ===========
``u_line_buffer/u_line_1_0``  1     0 to 255    0 to 255
``u_line_buffer/u_line_1_1``  1     256 to 409  0 to 153
``u_line_buffer/u_line_2_0``  2     0 to 255    0 to 255
``u_line_buffer/u_line_2_1``  2     256 to 409  0 to 153
``u_line_buffer/u_line_3_0``  3     0 to 255    0 to 255
``u_line_buffer/u_line_3_1``  3     256 to 409  0 to 153
``u_line_buffer/u_line_4_0``  4     0 to 255    0 to 255
``u_line_buffer/u_line_4_1``  4     256 to 409  0 to 153
``u_line_buffer/u_line_5_0``  5     0 to 255    0 to 255
``u_line_buffer/u_line_5_1``  5     256 to 409  0 to 153
``u_line_buffer/u_line_6_0``  6     0 to 255    0 to 255
``u_line_buffer/u_line_6_1``  6     256 to 409  0 to 153
============================  ====  ==========  ===========

Each instance holds the macro as ``u_ram`` and its clock gate as
``u_clock_gate``. In a flat netlist the hierarchy separator may be a dot.

Access schedule
~~~~~~~~~~~~~~~

The steps of a row fall into slots, one for each word. Slot j holds the steps
whose column lies in word j, so slot 0 also holds the three left border
steps (13 steps) and the last slot, J = (``WIDTH`` - 1) / 10 rounded down,
holds the three right border steps (4 to 13 steps). Every access is made by
one step, so no two accesses meet in a cycle, and each macro is accessed at
most twice in a slot.

=========================  =========  ==================================
Step                       Lines      Access
=========================  =========  ==================================
first of a slot            1 to 6     read word j + 1, or word 0 in the
                                      last slot for the next row
fourth of a slot           2 to 6     write the word that the line above
                                      read at the first step, at the
                                      same address
tenth pixel of a word,     1          write the packed word j
except the row's last
first right border step    1          write the row's last word J
=========================  =========  ==================================

The cascade thus moves each word down one line in the slot that reads it,
after the line below has read its own copy, and line 1 takes the packed
pixels of the current row.

Timing of an access
~~~~~~~~~~~~~~~~~~~

Each line has its own access registers (read, write and a 9-bit address),
loaded at the end of the step that makes the access. The macro is clocked at
the following edge, and its read data, defined only in the cycle after, is
captured into the line's next word at the edge after that, on the read
strobe delayed by one cycle and whether or not a step is taken. A read made
at the first step of a slot is therefore captured before the fourth step
writes it into the next line, and before the last step of the slot moves it
into the line's current word. The last slot has at least four steps, so this
holds for the read of word 0 too.

The packer writes each pixel into its field of a 120-bit word. The step that
completes a word also loads the packed word register, with its own pixel
bypassed into the last field, so line 1 can be written in that step while
the next word is collected. The row's last word, complete after column
``WIDTH`` - 1, is written at the first right border step.

The unpacker of each line selects the step's column from the current word
with the one-hot position of the step, x mod 10, which stays at 0 for the
left border steps and at (``WIDTH`` - 1) mod 10 for the right border steps.

Flow control
------------

The output FIFO holds 80 results. It starts with 80 credits, and each step
that will produce an output takes one. A credit returns one cycle after the
output register takes a result from the FIFO. Because a step's credit is
counted one cycle after the step is taken, a step is allowed only while two
credits remain. When none can be taken the step generator stops, the input
FIFO fills and ``s_axis_tready`` falls. No wide stall signal exists.

With the sink always ready, a credit is held from the step to the cycle after
its result leaves the FIFO, 44 cycles at one step a cycle (41 cycles from the
step register to the FIFO write, one in the FIFO, and two for the return), so
44 credits are in use and the source never waits. Eighty entries leave room
for 36 more cycles of datapath latency. In the unit bench of the output FIFO,
steps every cycle lost no cycle up to 77 cycles from the step register to the
FIFO write and lost cycles from 78 on.

The input FIFO holds 8 beats. ``s_axis_tready`` is a register that is set
while at most 6 beats remain after the cycle's read, so a beat that arrives
while it is still high always finds room. At the minimum blanking the FIFO
holds at most 5 beats, the three held by the left border steps, the one being
stepped and one for the frame-start cycle.

``m_axis_tready`` arrives late in the cycle. It opens the clock gates of the
output register and the read pointer and selects the next FIFO count, and all
values that it selects are prepared beforehand. The FIFO's head is a
multiplexer on the registered read pointer.

Configuration and status crossings
----------------------------------

Each crossing holds a word in a register of the sending clock and toggles a
flag whenever it loads the word. The receiving clock passes the flag through a
two-stage synchronizer, compares it with the value seen in the cycle before,
and on a difference captures the word, which has then been stable for at
least two cycles of the receiving clock.

==============  ===============================  ===============================
Crossing        Sender                           Receiver
==============  ===============================  ===============================
configuration   ``u_ring.holding``,              ``u_config_crossing`` on
                ``u_ring.update_flag`` on        ``clk``, captures the pending
                ``ring_clk``                     configuration
status          ``u_axis_in.status_word``,       ``u_ring.u_status_crossing``
                ``u_axis_in.status_flag`` on     on ``ring_clk``, captures the
                ``clk``                          published status
==============  ===============================  ===============================

The receiver of each crossing (flag synchronizer, flag detector and captured
word) is reset by the sender's reset, which passes its own two-stage
synchronizer on the receiving clock, on assertion as well as release. The flag
and its detector therefore always leave reset together. The status holding
register has no reset and is written only at a publication outside reset,
together with the toggle of its flag, so a core reset cannot change it while
the ring captures it. The captured word thus takes either a whole word or its
reset value, never a mixture. The configuration receiver resets to the
defaults, and the status receiver to zero.

An update reaches the pending configuration at the third ``clk`` edge after
the ring edge that toggles the flag, or at the fourth when the first stage
resolves late. The pending configuration is copied into the frame register
only in the frame-start cycle, and the steering unit takes ``EPS``, ``CLAMP``
and ``STRENGTH`` from the frame register on the step that carries the
start-of-frame marker, so a frame never mixes two configurations.

Resets
------

Both resets pass ``skd_reset_sync``, whose two stages assert at once and
release after the second rising edge of their clock. Control registers reset
synchronously from a third stage without an asynchronous clear, so that both
the assertion and the release of their reset come on a clock edge, and they
leave reset after the third edge. Only the handshake outputs take the
immediate form (``IMMEDIATE`` = 1), from synchronizers of their own. Data
registers have no reset.

==========================  ==============  ===================================
Synchronizer                Clock           Resets
==========================  ==============  ===================================
``u_core_reset_sync``       ``clk``         input unit, line buffer control,
                                            windows' and datapath's valid bits,
                                            delay lines, output unit, and the
                                            status receiver through its own
                                            synchronizer
``u_input_reset_sync``      ``clk``         forces ``s_axis_tready`` low
``u_output_reset_sync``     ``clk``         forces ``m_axis_tvalid`` low
``u_ring_reset_sync``       ``ring_clk``    segment, holding register, update
                                            flag, and the configuration
                                            receiver through its own
                                            synchronizer
``u_ring_port_reset_sync``  ``ring_clk``    forces ``ring_sdo`` low
==========================  ==============  ===================================

``s_axis_tready``, ``m_axis_tvalid`` and ``ring_sdo`` are the AND of their
register with the inverse of a synchronized reset, so they fall with the
reset and no transfer completes at the first edge after it. The handshake
outputs have synchronizers of their own, one at each pixel edge, because the
core reset drives thousands of registers through a buffer tree. Those
registers are reset too, so the handshakes cannot rise before the logic
leaves reset.

A core reset alone empties both FIFOs, stops the steps, returns the credits,
clears the frame count, the flags and the status flag, and, a few ``ring_clk``
cycles later (interface specification, section Status), the ring's copy of the
status. The status holding register keeps its last word until the next
publication. A core reset that acts at or before the edge of a frame's last
flush step stops that step, so the frame's status is not published and the
ring's copy keeps what it had until its own reset clears it. A core reset
leaves the holding register and the pending configuration as they are. A ring
reset alone clears the segment, restores the defaults in the holding register
and, within four ``clk`` cycles of the first ``ring_clk`` edge after
``ring_rst_n`` falls, in the pending configuration, and leaves the frame in
progress alone.

Scan and clock gating
---------------------

``scan_out`` is tied low in the RTL, and the chains are stitched after
the first global placement. Each clock domain's flip-flops are cut into
chains of equal length by location, and within a chain the flip-flops of
one clock gate follow each other. A stitch is a hold path with no logic on
it, and the tree balances its gated branches against each other only
coarsely, so a stitch between two branches costs hold buffers.

The five reset synchronizers of section Resets bypass their registers in
scan mode, and their 12 registers stay plain flip-flops on no chain. The
flow's scan exclusion (``SCAN_EXCLUDE``) names these five instances and
nothing else. The bypass select is a library cell (``OAI22x1``) in the RTL,
because synthesis builds a multiplexer with its consensus term, through which
the reset pin would still reach the registers' data with ``scan_mode`` held
low. The synchronizers of the crossings, whose outputs reset the two
receivers, are ordinary registers, which are stitched like any other, so
scan can set and observe the receivers' reset.

=========  ==========  =========  ==============================  ========
Layout     Flip-flops  On chains  Chains of ``clk``               Chain 15
=========  ==========  =========  ==============================  ========
base       14,262      14,250     0 to 13 of 941, 14 of 942       134
7x7 macro  14,270      14,258     0, 2, 5, 7, 10 and 12 of 941,   134
                                  the other nine of 942
=========  ==========  =========  ==============================  ========

The 7x7 macro adds the eight flip-flops of the clipped highlight flag
(section Clipped highlight flag). Chain 15 takes the flip-flops of
``ring_clk``. The derivative's chains are given in section 5x5 derivative.

Every clock gate of the registers is an ``skd_clock_gate`` with ``scan_en``
as its test enable, so all registers shift while ``scan_en`` is high. The
gates of the macro clocks instead stay closed while ``scan_en`` is high.

========================  ========  ====================================
Registers                 Gates     Enable
========================  ========  ====================================
input FIFO entries        8         the entry is written
output FIFO entries       80        the entry is written
output register and       1         a result leaves the FIFO, or reset
read pointer
line buffer next words    6         delayed read strobe
line buffer current       6         last step of a slot
words
tensor and filter         2         a step
windows
delay line rows           27 + 12   a step that writes the row
macro clocks              12        an access, held off by ``scan_en``
========================  ========  ====================================

Other registers with an enable, such as the packer, the step register and the
counters, are written so that synthesis infers their gates. A gate holds up
to 128 register bits, and layout builds a subtree behind it. An idle block
clocks only its control registers. In trial synthesis 96.6% of the 14,229
flip-flops were behind a gate (release 1.0).

The spare flip-flops and spare clock gates have their clocks tied low. They
stand on no chain and are not counted among the gated flip-flops (section
Spare cells).

Speed grades
------------

The layout is signed off at two points, which differ only in the functional
period of ``clk``. Both are timed for setup at SS (0.63 V, 100 C) with 5% OCV
and 22 ps of uncertainty, and for hold at FF with 8 ps, and both require at
least +6 ps of setup and hold slack.

========  ========  ===========================  ==========================================
Point     ``clk``   Configuration                Limits
========  ========  ===========================  ==========================================
1.5 GHz   666.6 ps  ``signoff/skd_1500.toml``    the speed grade's, in
                                                 ``signoff/skd_1500.limits.toml``
1.35 GHz  740.7 ps  ``signoff/skd.toml``         release 1.2's, with release 1.2's goals
========  ========  ===========================  ==========================================

The 7x7 macro is judged at the same points against the same limits by
``signoff/skd_highlight_1500.toml`` and ``signoff/skd_highlight.toml``. The
constraints take the period of ``clk`` in picoseconds from the variable
``core_period`` where it is set, and otherwise use 666.6 ps, so synthesis and
layout close the faster point and the slower point follows.

======================  ==============  ===============  ==================
Clock, mode             1.5 GHz point   1.35 GHz point   Synthesis, layout
======================  ==============  ===============  ==================
``clk``, functional     666.6 ps        740.7 ps         666.6 ps
``clk``, scan shift     10 ns           10 ns            not a mode of its
                                                         own
``ring_clk``            10 ns           10 ns            10 ns
======================  ==============  ===============  ==================

No cycle is added for the faster clock. The pipeline's latencies are those
of release 1.2, so the latency stays at most 3L + 51 cycles. A frame's
status is published at the flush's last step, whose output is the frame's
last and is transferred 43 cycles later. The firmware reads a frame's status
by the rule of the interface specification's section Status, which counts from
the frame's last output beat.

The held outline left 242 um2 of cell area between release 1.2's starting
utilization of 61.96% and 62.5%, the upper end of the floorplan's band. It
was divided as 214 um2 for synthesis at 666.6 ps, none for structural
changes and 28 um2 held back. Release 1.3's synthesis at 666.6 ps added
215.1 um2 (10,714.6 to 10,929.7 um2), and 27 um2 remained. The 7x7 macro's
netlist fills 62.45% of the core (section Floorplan).

No register is copied. Copies of the registers of ``a``, ``b`` and ``c`` by
region of the weight array, and of the weight bus, are the remedy for
fan-out paths that fail at 666.6 ps. Release 1.2's RTL at 666.6 ps fails no
path once the layout's repair has run (+15.8 ps of setup at SS in sign-off's
timing before the ECO round), so the RTL stays release 1.2's and the netlist
has no copied register.

The layout's repair uses SLVT on the paths that need it, against the
specification's limit of 35% of cells. In release 1.3 SLVT took 27.4% of the
71,227 cells of the final layout (release 1.2: 16.8%).

Power
-----

Standard-cell power is read from the routed layout with extracted
parasitics at the typical corner, with the activity of the bench's runs on
the final netlist: full load is the run ``workload``, quarter load the run
``quarter`` (one valid pixel in four) and idle the run ``idle``. Sign-off
gives full load (``power_mw`` less ``macro_power_mw``); the own power run
gives all three. From release 1.3 on, the targets are energies, the power
times the period of ``clk``, so that one figure holds at both speed grades.
At full load one pixel is taken a cycle, so the energy of a cycle is that of
a pixel.

=========================  ===========  ====================  ========================
Figure                     Release 1.1  Release 1.2 target    Release 1.3 target
=========================  ===========  ====================  ========================
full load (sign-off)       51.9 mW      at most 46.6 mW       at most 34.5 pJ a pixel
quarter load               19.4 mW      at most 17.4 mW, and  at most 12.9 pJ a cycle
                                        at most 90% of run
                                        0's
idle                       4.2 mW       at most 3.9 mW        at most 2.9 pJ a cycle
quarter load, idle / full  37.3%, 7.9%  at most 40%, 15%      at most 40%, 15%
=========================  ===========  ====================  ========================

The release 1.3 targets equal release 1.2's bars at 740.7 ps (46.6, 17.4 and
3.9 mW), and at 666.6 ps they allow 51.8, 19.3 and 4.3 mW. Sign-off judges
the full load's energy at the 1.5 GHz point (``standard_cell_energy_pj``) and
its power at the 1.35 GHz point. Release 1.3's layout gives 32.37 pJ a pixel
at 666.6 ps and 32.77 pJ at 740.7 ps by sign-off, and 11.66 and 2.02 pJ a
cycle at quarter load and idle at 666.6 ps by the own power run (35.8% and
6.2% of its full load).

What sets the power in release 1.2:

- Chains that only carry data from stage to stage are circular buffers: the
  delay line (27 rows of 87 bits), the tensor's column sums (5 rows of 94
  bits, all read at once) and the steering's direction terms of stages 8
  to 18 (11 rows of 38 bits). A valid step writes one row through that
  row's gate, where a shift register clocked every stage. The read select
  moves only on a read, so it holds still while the output side's valid
  bit is 0. The valid bits stay a shift register, and every latency is
  unchanged.
- A clock gate holds up to 128 register bits, so fewer gates stand on the
  part of the tree that runs in every cycle.
- The tree is built of SLVT buffers, whose leaves aim at 55 ps of slew at
  the registers at SS. Its trunks take a double-width rule on M5 to M7.
- The mean clock arrival at the registers is held within 5 ps of release
  1.1's at SS, TT and FF (integration notes, section Clock insertion
  delay): the ECO round after routing trims it on the port's net.

Floorplan
---------

The macro is a 3:2 rectangle. Its core was sized from the frozen netlist as
it enters placement, after the scan swap and before any buffering, so that
this netlist fills 62% of the core with the keep-out counted in the core
area. Each flip-flop counts at the area of its scan twin, and each SRAM at
its LEF footprint of 16.72 x 84.0 um, 1,404.5 um2, which is more than its
Liberty area. The outline was rounded to an even number of rows, so that
the 3:2 width is a whole number of sites, with an edge margin of 2 um, and
the core's north edge was placed on the M4 track grid so that the macros'
pins land on tracks.

The outline is frozen at these figures and is a fixed setting of the
floorplan. The floorplan step reports the starting utilization of the
netlist that enters it against the frozen core, and stops when it lies
outside 61.5% to 62.5%. The die has 654 rows and measures 264.870 x
176.580 um, and its core of 632 rows has 44,497.1 um2, of which the twelve
macros take 16,853.8 um2. The figures below are those of the floorplan of
the layout signed off in the second whole sign-off run (frozen netlist), of
release 1.2's netlist, of release 1.3's netlist, synthesized at 666.6 ps,
and of the netlists of the base and of the 7x7 macro, all in the same
outline, as the floorplan step reports them.

========================  ========  ========  ========  ========  ========
Item                      Frozen    Release   Release   Base      7x7
                          netlist   1.2       1.3                 macro
========================  ========  ========  ========  ========  ========
flip-flops, at scan area  14,217    14,246    14,246    14,250    14,258
cell area (um2)           10,760.2  10,714.6  10,929.7  10,897.8  10,936.3
starting utilization      62.06%    61.96%    62.44%    62.37%    62.45%
========================  ========  ========  ========  ========  ========

The floorplan check, which adds up the LEF areas of the floorplan's cells
after the scan swap, taps excluded, gives 61.97% for release 1.2 and 62.46%
for release 1.3.

The core runs from (2.052, 2.160) to (262.818, 172.800) um.

The twelve macros stand in one row along the north edge of the core, in six
pairs, one pair a line and the lines in cascade order from west to east. The
macro's pins all lie on its west edge, so the first macro of a pair is
mirrored (MY) and the second is not (R0), and both pin edges face a channel
between them. The channel is wide enough for five hold buffers on each input
of both macros at 60% density, and the channel and the rows at its mouth
carry soft placement blockages, so that they are left to the hold buffers.
The line buffer's access logic for each line lies below its channel, the
windows, delay line and tensor under the middle of the row, the steering and
weight array in the centre of the core, and the adder trees, divider and
output FIFO towards the east edge above the keep-out. These places follow
from timing-driven placement and are not fenced in the base.

The 7x7 macro keeps its output unit in a placement region from (222.0, 70.0)
to (262.8, 150.0) um beside the ``m_axis`` pins, which its settings give as
``OUTPUT_REGION`` (``flow/highlight_config.mk``). The region holds the 1,247
cells of ``u_axis_out``. Placed freely, the copy's output FIFO stood about
140 um south-west of its pins (x = 94 to 130 um, y = 2 to 30 um), and
``m_axis_tready`` reached the enable of the output clock gate late.
Sign-off's setup timing at 666.6 ps of that routed layout, before the ECO
round, read -55.6 ps with 320 endpoints failing, and the ECO round left
-59.1 ps. With the region the same timing reads +13.3 ps.

The keep-out is the south-east corner of the core, one fifth of the die width
by one quarter of its height, widened outwards to the site and row grid. It
has no rows, a hard placement blockage, routing obstructions on M1 to M5, and
no pin.

====================================  =======================================
Pins                                  Edge
====================================  =======================================
``clk``                               west, middle
``rst_n``, ``s_axis_*``               west
``m_axis_*``                          east, above the keep-out
``ring_*``, ``scan_*``                north, above the gaps of the macro row
====================================  =======================================

The macro row covers the north edge of the core, so the north pins stand
above its pin channels and its two ends, in the order of the chains' strips
from west to east, with the ring ports and test controls in the middle. Every
port that switches has a buffer fixed in the row beside its pin, and its wire
carries no other cell, so that the timing model's pin capacitance is that of
a few microns of wire. The inputs of each reset synchronizer's bypass cell
other than the synchronizer's own output are driven by a buffer beside the
cell, because a slow edge there slows the handshake outputs in sign-off's
timing but not in the timing model.

Signals route on M1 to M7. M8 and M9 carry only the supplies.

The spare cells stand on a grid that is derived from this floorplan
(section Spare cells).

Spare cells
-----------

From release 1.4 on, every layout carries spare cells, so that a later change
of function can be made in metal only. Such a change rewires the signal layers
M1 to M7 and their vias. Every base layer stays as it is (wells, threshold
implants, active, gate and contacts, and with them every cell, its size,
flavour and place, fill and taps included), and so do M8, M9 and their vias.
The spares are placed before any change is known and serve changes in general.
They are no part of the design's size, so cell counts give the design and the
spares apart.

Clusters
~~~~~~~~

The spares stand in clusters. A logic cluster holds gates, inverters,
buffers and ties for new logic or for splitting a load. A register cluster
holds what a new register of up to eight bits needs. Every register of the
design must lie within 15 um (Manhattan) of a logic cluster and within 40 um
of a register cluster.

The logic clusters stand on a staggered lattice over the block south of the
macro row, and the lattice's rows meet both edges of that block. The block
runs from the core's south edge at y = 2.160 um to the top of the last row
below the macro row at y = 86.670 um. Its 84.51 um in six spaces put the
rows 14.09 um apart, and the core width of 260.77 um in ten spaces puts the
clusters 26.08 um apart along a row. Alternate rows are offset by half a
pitch (13.04 um). In such a lattice no point is farther than
(13.04 + 14.09) / 2 = 13.57 um (Manhattan) from a lattice point. The top row
of the lattice stands along the south edge of the macro row. A point that
falls in the keep-out or in a soft blockage at a channel mouth moves to the
nearest row piece outside them, and is dropped when that piece is more than
6.8 um away.

The strips beside the ends of the macro row (x from 2.05 to 11.12 um and from
253.42 to 262.82 um, over the row's height from y = 88.8 to 172.8 um) and the
six pin channels between the macro pairs hold registers too. In release 1.3
the strips held 1,344 registers and the channels 30, among them the line
buffer's ``access_address`` registers up to 80 um into a channel. Clusters
are therefore added one at a time. The rows are sampled on a 1 um grid, and
each added cluster stands where it brings the most sample points that are
still out of reach within 13.6 um. Every point of a row lies within 1 um of
a sample point, so every point of the rows lies within 14.6 um of a cluster
point, and 0.4 um of the 15 um reach is left for the cluster's own extent.

The register clusters follow the same construction, with rows 28.17 um apart
and 86.92 um along a row (three spaces each way). That lattice reaches every
point within (43.46 + 28.17) / 2 = 35.8 um. Clusters are added for an aim of
37 um on a 2 um grid, which bounds every point of the rows at 39 um against
the reach of 40 um.

=========  ===============  =======  =====  =====  ==============================
Clusters   Names            Lattice  Added  Total  Mixes
=========  ===============  =======  =====  =====  ==============================
logic      L00 to L107           66     42    108  A (36) and B (30) alternating
                                                   along a row of the lattice, C
                                                   added
register   R00 to R26            13     14     27  R
=========  ===============  =======  =====  =====  ==============================

Mixes
~~~~~

Each kind is named by cell. Every cell is one that the flow may use, except
``HB1xp67_ASAP7_75t_R``, the hold delay cell of the ECO round, which the
flow's don't-use list bars together with the other xp cells. ASAP7 has NAND4
and NOR4 only as xp cells, so a four-input function takes AND4 or OR4 and an
inverter.

======  ===============================================================  =====
Mix     Cells                                                            Count
======  ===============================================================  =====
common  ``INVx1`` (2), ``NAND2x1``, ``NOR2x1``, ``BUFx2``, ``BUFx4``,        8
        all SLVT, and ``TIEHIx1``, ``TIELOx1``, LVT
A       the common part, with ``AND2x2``, ``NAND3x1``, ``NOR3x1``,          15
        ``OR4x1``, ``AOI21x1``, ``AOI22x1``, ``XOR2x1``, all SLVT
B       the common part, with ``OR2x2``, ``AND3x1``, ``OR3x1``,             15
        ``AND4x1``, ``OAI21x1``, ``OAI22x1``, ``XNOR2x1``, all SLVT
C       the common part alone                                               8
R       ``SDFHx1_ASAP7_75t_R`` (8), ``ICGx2_ASAP7_75t_L``,                 13
        ``HB1xp67_ASAP7_75t_R`` (2), ``TIELOx1_ASAP7_75t_L`` (2)
======  ===============================================================  =====

Every two-input function other than XOR and XNOR takes the NAND2 or the NOR2
of the common part and at most one of its inverters, so every logic cluster
can build one. A cluster of mix A or B adds an XOR2 or an XNOR2, which an
inverter turns into the other. Mixes A and B alternate along each row of the
lattice, so a cluster's neighbour along its row, 26.08 um away, holds the
other half.

The register cluster's flip-flops are of the design's scan type and its gate
is of the type that synthesis infers, so that a new register of up to eight
bits can be built behind its own gate from one cluster. The two delay cells
serve hold on the new register's stitch and data. No tie drives more than
four flip-flops.

Release 1.1's patch took fifteen cells: four OR4, two OR3, two NOR3, one AND2
and six OR2. With each gate taken as its own kind, it fits in six clusters.
Four clusters of mix A give the OR4s, the NOR3s and the AND2, and two of mix
B give the OR3s and two of the OR2s. The other four OR2s are each a NOR2 and
an inverter from the common part of the four A clusters.

Flavours
~~~~~~~~

A metal-only change cannot change a cell's flavour, since the flavours are
implant masks. Each kind therefore has the flavour that a fix is expected to
need.

==================================  =======  ==================================================
Kinds                               Flavour  Reason
==================================  =======  ==================================================
logic gates, inverters and buffers  SLVT     a fix at 666.6 ps needs the fastest cell
ties                                LVT      they never switch, and synthesis gives the
                                             design's own ties in LVT, its first threshold
flip-flops                          RVT      the design's own, which keeps the hold margin
                                             at FF
clock gate                          LVT      the design's gate type
delay cells                         RVT      the ECO round's hold cell
==================================  =======  ==================================================

Every spare counts in the SLVT share.

Counts
~~~~~~

``make spare-summary`` counts the spares from the cluster table and takes
their area from the cells' LEF and their leakage, averaged over the input
states, from the kit's Liberty.

========================  =====  ==========  ==================
Cell                      Count  Area (um2)  Clusters
========================  =====  ==========  ==================
``INVx1_ASAP7_75t_SL``      216        9.45  all logic
``NAND2x1_ASAP7_75t_SL``    108        9.45  all logic
``NOR2x1_ASAP7_75t_SL``     108        9.45  all logic
``BUFx2_ASAP7_75t_SL``      108        7.87  all logic
``BUFx4_ASAP7_75t_SL``      108       11.02  all logic
``TIEHIx1_ASAP7_75t_L``     108        4.72  all logic
``TIELOx1_ASAP7_75t_L``     162        7.09  all
``AND2x2_ASAP7_75t_SL``      36        3.15  A
``NAND3x1_ASAP7_75t_SL``     36        5.77  A
``NOR3x1_ASAP7_75t_SL``      36        5.77  A
``OR4x1_ASAP7_75t_SL``       36        3.67  A
``AOI21x1_ASAP7_75t_SL``     36        4.20  A
``AOI22x1_ASAP7_75t_SL``     36        5.25  A
``XOR2x1_ASAP7_75t_SL``      36        6.30  A
``OR2x2_ASAP7_75t_SL``       30        2.62  B
``AND3x1_ASAP7_75t_SL``      30        2.62  B
``OR3x1_ASAP7_75t_SL``       30        2.62  B
``AND4x1_ASAP7_75t_SL``      30        3.06  B
``OAI21x1_ASAP7_75t_SL``     30        3.50  B
``OAI22x1_ASAP7_75t_SL``     30        4.37  B
``XNOR2x1_ASAP7_75t_SL``     30        5.25  B
``SDFHx1_ASAP7_75t_R``      216       78.73  R
``ICGx2_ASAP7_75t_L``        27        7.48  R
``HB1xp67_ASAP7_75t_R``      54        3.15  R
total                     1,677      206.58
========================  =====  ==========  ==================

Of the 1,677 spares, 1,110 are SLVT. Their area of 206.58 um2 is 0.46% of
the 44,497.1 um2 core, and they leak 13.4 uW at TT and 82.5 uW at SS.

The budget set for the spares before the layout was about 55 to 65 logic and
14 register clusters, 1,100 to 1,200 spares, 1.5 to 1.7% of the placed cells
and about 150 um2. It covered the block south of the macro row alone, and
the lattice matches it with 66 logic and 13 register clusters. The layout
places registers in the strips and the channels as well, and clusters there
add 42 logic and 14 register clusters. That is why the spares come to
2.31% of the placed cells and 206.58 um2,
above that budget.

Placement
~~~~~~~~~

The spares are created after the scan stitch, in the hook after global
placement in which the port buffers are placed. The stitch collects every
cell with a scan-in pin, so a spare flip-flop created before it would be
taken into a chain although its clock is tied low, which stops the flow.

Each cluster is laid as a block up to 4.0 um wide, in as many rows as it
needs, first in its point's row and then alternately above and below it, on
free sites of the row pieces there. Taps, port buffers and other fixed cells
are avoided, and the ties are laid first. The spares are set FIRM at once,
so legalization moves the design's cells around them and the later
placement steps keep the grid.

Every input of a spare is tied to a TIELO of its own cluster, and every
output is left open. A spare flip-flop has CLK, D, SI and SE tied low, so it
is no sink of the clock tree, stands on no chain and draws no clock power. A
spare clock gate has CLK, ENA and SE tied low. In a register cluster one
TIELO drives flip-flops 0 to 3 and the other drives flip-flops 4 to 7, the
gate and the delay cells. Logic spares, gates, delay cells, ties and the tie
nets are dont_touch. The flip-flops are not, because the tree builder stops
on a dont_touch flip-flop.

===========  ==========================================================
Object       Name
===========  ==========================================================
cluster      ``L00`` to ``L107`` (logic), ``R00`` to ``R26`` (register),
             numbered from south to north and from west to east
spare        ``spare_<cluster>_<kind>_<index>``, for example
             ``spare_L00_nand2_0`` and ``spare_R03_flop_7``
tie net      ``spare_<cluster>_low_<index>``
===========  ==========================================================

The kinds are ``inv``, ``nand2``, ``nor2``, ``buf2``, ``buf4``, ``tiehi``,
``tielo``, ``and2``, ``nand3``, ``nor3``, ``or4``, ``aoi21``, ``aoi22``,
``xor2``, ``or2``, ``and3``, ``or3``, ``and4``, ``oai21``, ``oai22``,
``xnor2``, ``flop``, ``gate`` and ``delay``. The project's checks that count
flip-flops, chains, thresholds or unclocked pins take a register for a spare
only when it is named ``spare_`` and a TIELO drives its clock pin.

Utilization
~~~~~~~~~~~

The starting utilization is that of the netlist alone, since the spares are
added after the floorplan, so release 1.4's equals release 1.3's 62.44%.

=================================  ===============================================  ===========
Figure                             Release 1.4                                      Limit
=================================  ===============================================  ===========
starting utilization               62.44%                                           62% +- 0.5
routed utilization, with spares    64.17% (sign-off's placement check)
SLVT share of cells, with spares   25.8%                                            at most 35%
clocked flip-flops behind a gate   96.3% of 14,262 (216 spare flops apart)          at least 90%
=================================  ===============================================  ===========

The gated share counts the clocked flip-flops alone, and the spare
flip-flops, whose clocks are tied low, are listed apart.

Cluster table
~~~~~~~~~~~~~

The clusters are listed in ``flow/spare_clusters.tsv``, one line a cluster
with its name, its mix, the x and y of its point in um and its cells as
``kind:cell:count``. The placement hook reads it. The table is generated
from the floorplan by ``scripts/spare_grid.py`` (``make spare-table``) and
committed with it. ``make check-spare-table`` compares the committed table
with the table that the floorplan gives and fails on any difference.

Metal-only changes
------------------

The metal-only ECO stage makes a change of function on the routed database
of a layout after its ECO round. It reads a patch description, maps each new
gate or register onto a free spare, connects it, routes again only the nets
that it touched, and times every touched path at both points. It adds,
moves, resizes and removes no cell, and every filler and tap stays where it
is.

The stage is part of neither the build nor CI. Its script
(``flow/metal_eco.tcl``) and make rules (``flow/metal_eco.mk``), release 1.4's
trial (``eco/trial.eco``, ``signoff/skd_trial.toml`` and
``signoff/skd_trial_1500.toml``) and release 1.5's patch description
(``eco/highlight.eco`` and its generator ``scripts/highlight_eco.py``) stay in
the tree. They run at commit a268f21 (release 1.6), on release 1.4's base
layout, whose figures this section gives. At that commit ``make metal-eco``
runs the stage as a variant of the flow, with the patch that
``METAL_ECO_PATCH`` names (``eco/trial.eco`` by default), and leaves its
report (``6_metal_eco.rpt``) and a new chain report in the variant's reports.

Patch description
~~~~~~~~~~~~~~~~~

A patch has one statement a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Statement
     - Meaning
   * - ``gate NAME KIND``
     - a new gate of a spare kind, such as ``nand2`` or ``buf4``
   * - ``register NAME``
     - a new register on a spare flip-flop
   * - ``connect NAME PIN NET``
     - an input of a new gate
   * - ``output NAME PIN NET``
     - the output of a new cell, onto a new net
   * - ``move NET INSTANCE/PIN ...``
     - loads that move onto a new net
   * - ``data NAME NET``, ``data NAME like INSTANCE``
     - the register's data, a net or the D net of another register
   * - ``clock NAME gate INSTANCE``, ``clock NAME net NET``,
       ``clock NAME like INSTANCE``
     - the register's clock, the output of a clock gate, a net or the clock
       of another register
   * - ``enable NAME NET``
     - a load enable
   * - ``reset NAME NET low``, ``reset NAME NET high``
     - a synchronous reset and its active level
   * - ``scan_enable NAME like INSTANCE``, ``scan_enable NAME net NET``,
       ``scan_enable NAME nearest``
     - the scan enable, that of another register, a net, or that of the
       nearest scan flip-flop of the design
   * - ``chain NAME after INSTANCE``
     - the register's place in a chain, after the named flip-flop

A ``gate`` or ``register`` statement may add ``spare INSTANCE`` to name the
spare, or ``skip N`` to pass over the N nearest clusters that have a free
spare of the kind. Every new cell needs an ``output`` statement whose net
does not exist yet. Loads move onto such a new net, or back onto an existing
one, as a scan stitch must when the other loads of a register's output move
to a new net. A register needs ``data``, ``clock`` and ``scan_enable``.

A spare flip-flop has neither an enable nor a reset pin, and its only output
is QN. An enable is built in front of D from further spares, as an AOI22
multiplexer with two inverters that takes the inverted data and QN, so its
output is the value that D must take. A reset is an AND2, with an inverter
for an active-high reset, between the multiplexer and D, so it acts whatever
the enable.

Mapping
~~~~~~~

A spare is free while each of its inputs is on a tie net of its cluster and
its outputs are open. Each new cell takes the free spare of its kind nearest
(Manhattan) to the mean of the points that it connects: the drivers of its
input nets, the loads that move to its output, the spares already chosen for
the new cells that it drives or that drive it, and the stitch that it takes
over. A register is mapped before the logic in front of it, which then lands
beside it.

Before any edit the stage traces each of the 16 chains from its ``scan_in``
port along the SI pins to its ``scan_out`` port, through the buffers and
inverters that repair placed on stitches, and refuses the patch unless every
length equals the flow's chain report. A register with a chain position
takes its predecessor's QN net on SI, and the stitch that followed the
predecessor (the next flip-flop's SI or the ``scan_out`` port) moves to the
new register's output. The chain that takes the register grows by one
flip-flop, and its inversion follows the parity of its new length.

Edits and routing
~~~~~~~~~~~~~~~~~

Each pin of a spare that the patch uses leaves its tie net and joins its new
net, and the pins that it leaves unused stay tied low. The dont_touch mark
of a spare, its tie net and the scan enable tree is lifted only for the
moment of the edit. The nets that gain or lose a pin lose their wires, since
a wire left on a pin that changed nets would short the new net, and only
these nets are routed again, by incremental global routing and detailed
routing on the signal layers. The report lists every other net whose wires
changed, so that a change outside the patch is seen.

Timing and refusal
~~~~~~~~~~~~~~~~~~

The touched paths are those through the drivers of the nets that gain or
lose a pin, the pins that move, the stitch, the D and QN pins of every
register below a clock net that gains a pin, and every pin of the spares
used. The registers below a clock net are found through its buffers,
inverters and clock gates, because a new sink loads the buffer that drives
the net and so moves the arrival at every register that the buffer reaches.
Each touched path is timed before and after the edit, with parasitics
extracted by the flow's rules, at five checks: setup at SS and hold at FF in
the functional mode at 740.7 ps and at 666.6 ps, and hold at FF in shift.
The spares are already placed, so the timing is that of their real places
and routed wires. The stage times the inputs of a gate that carry one signal
as switching one at a time, as sign-off's timer does, and extracts the wires
before it reads the constraints, whose port budgets take their reference
register from the wired design. On release 1.4's layout it then read the
worst register path at 666.6 ps 1.4 ps below sign-off, the difference of the
flow's extraction rules, and never above it on the paths compared.

The stage refuses the patch when a touched path has less than +6 ps in any
of the five checks, because a metal-only change cannot resize or move a cell
to mend it. It also refuses a patch that leaves router violations or a
touched net without wires. An accepted patch gives a database with the
base's constraints and a chain report traced again from the layout. The
stage's report gives:

- each spare used, with its cell, place, distance from the points that it
  connects, the clusters skipped and the pins left tied low,
- the nets routed again and any other net whose wires changed,
- the wire length on each layer and the vias on each cut layer, before and
  after,
- the router's violations, those on touched nets, the antenna violations on
  touched nets and the touched nets without wires,
- the slack through each touched pin and of the whole block at the five
  checks, before and after, and the run time.

``make metal-eco-fails`` runs the stage on a damaged patch, a BUFx2 taken
six clusters beyond the nearest that takes two loads of a net on release
1.4's worst register path (+24.8 ps at 666.6 ps by sign-off), and passes
only when the stage refuses it for its timing and names a touched path below
+6 ps.

Each point's sign-off configuration of a metal-only change includes that
point's locked limits and a frozen table against the base layout. Its base
layers, ports, pins, pin order and outline are kept, and M8, M9, V7 and V8
are unchanged. No cell may be added, removed, moved or resized. Sign-off's
frozen check is the judge of the base layers.

Trial
~~~~~

The trial patch (``eco/trial.eco``) changes no function, and its routing and
its register are real:

- A BUFx4 from the second nearest cluster that has a free one is driven by
  the net ``_027065_``, whose AND4 stands 18 um from its loads, and takes
  five of the net's load pins on three cells, so that the new wires are long
  enough to count.
- A clone of ``u_steer.scale_s[11][4]``, which feeds nine cells and the next
  flip-flop of its chain, takes the same D behind the same inferred clock
  gate (``clockgate$_99``) and the original's scan enable, follows it in its
  chain and drives five of its load pins.

The clone holds the original's value in every cycle and the buffer repeats
its input, so the trial's netlist is checked for equivalence against the
unchanged RTL.

Where a metal-only change fits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4's layout many register paths have less than 30 ps of slack at
666.6 ps. Release 1.3's worst register path has +24.5 ps, and release 1.1's
gate on the weight registers' D pins added 28 ps, so the same gate on that
path would leave -3.5 ps before any wire to a spare. A metal-only change
cannot resize a cell, so a gate from a spare fits only a path with room for
the gate and its wires at both points, and the stage's refusal below +6 ps
decides. A BUFx2 or BUFx4 can split a load in metal. A change on the
arithmetic cones of ``u_weights``, ``u_steer`` and ``u_accumulate`` may need
new registers around it, from the register clusters, or a release that changes
the base layers.

The table gives the setup slack of the register endpoints at SS by unit, at
both points, from sign-off's timing of release 1.4's layout.

=====================  =========  ===========  ===========  ===========  ===========
Unit                   Endpoints  Below 30 ps  30 to 50 ps  Worst at     Worst at
                                  at 666.6 ps  at 666.6 ps  666.6 ps     740.7 ps
=====================  =========  ===========  ===========  ===========  ===========
``u_tensor``           2,474      12           302          +24.8 ps     +98.9 ps
``u_weights``          5,370      2            344          +27.9 ps     +102.0 ps
``u_accumulate``       759        3            93           +27.7 ps     +101.8 ps
``u_normalize``        985        1            38           +27.8 ps     +101.9 ps
``u_axis_out``         2,413      1            7            +27.5 ps     +101.6 ps
``u_steer``            5,265      0            226          +30.1 ps     +104.2 ps
``u_line_buffer``      5,100      0            3            +39.7 ps     +113.8 ps
``u_axis_in``          832        0            7            +42.4 ps     +116.5 ps
``u_filter_window``    1,185      0            0            +98.2 ps     +172.3 ps
``u_column_delay``     4,799      0            0            +107.5 ps    +181.6 ps
other units            1,122      0            0            +116.0 ps    +190.1 ps
all                    30,304     19           1,020        +24.8 ps     +98.9 ps
=====================  =========  ===========  ===========  ===========  ===========

Every endpoint has at least 50 ps at 740.7 ps. The endpoints are those of
registers and SRAM pins, each with its worst path (``scripts/slack_by_unit.py``
on sign-off's timing tables of the functional mode at SS).

Release 1.5 on spares
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 (section Clipped highlight flag) was made by the stage on release
1.4's routed layout, with 49 spares. Its patch description,
``eco/highlight.eco``, names nets and repair cells of that layout's netlist,
from which ``scripts/highlight_eco.py`` generates it. The force and the clamp
act after the result register ``u_normalize.out_pixel``, because release 1.4's
sign-off at 666.6 ps gave the register's D pins as little as +39.2 ps of setup
(bit 0), and the paths from its QN into the output FIFO +201.9 ps or more. By
the stage's timer the branch from the eighth flag flip-flop through the force
gates into the FIFO kept +75.4 ps of setup at 666.6 ps. The run record
"Highlight change as a metal-only ECO (release 1.5)" gives the spares used,
the clock leaf and chain places of the flag and the stage's timing, and
``runs/highlight_eco.png`` shows the spares used and those left.

Power grid
----------

The standard-cell rails on M1 and M2 are tied by vertical M5 straps, 0.12 um
wide at a pitch of 5.4 um across the core. Over each macro a finer set of M5
straps, at a pitch of 4.0 um, picks up the macro's M4 supply pins. A mesh of
1.6 um straps on M8 and M9 at a pitch of 10.8 um covers the core, joins M5
through via stacks and carries the block's supply pins on M9. The via arrays
between M5 and M8 and between M8 and M9 use cut pitches of 0.078 um and
0.114 um, since the defaults break the cut spacing rules of those layers.
Each stack from M5 to M8 keeps to eight rows of cuts, because a stack across
the whole M8 strap leaves M6 pads over the layer's maximum width and the end
cuts of V7 without M7 beyond them. No supply shape lies on M1 to M5 inside
the keep-out, because it has no rows.

The static drop limit is 3% of the supply on each rail, with 1.2 mW taken for
each SRAM on top of the standard cells' power from the workload.

Datapath pipeline
-----------------

The datapath is a chain of five pipelines of fixed latency. A valid bit
travels with the data through every stage, and a stage's data registers load
only in a cycle in which its valid bit is set. The pipeline never stalls, and a
result leaves a module exactly its latency in ``clk`` cycles after its input,
whatever the gaps between inputs. Only the valid bits are reset. The
latencies are parameters of the package ``skd_pkg``.

==================  =======  ===========================
Module              Latency  Package parameter
==================  =======  ===========================
``skd_tensor``      4        ``TENSOR_LATENCY``
``skd_steer``       23       ``STEER_LATENCY``
``skd_weights``     3        ``WEIGHTS_LATENCY``
``skd_accumulate``  2        ``ACCUMULATE_LATENCY``
``skd_normalize``   7        ``NORMALIZE_LATENCY``
Total               39
==================  =======  ===========================

In the tables below, stage n is the logic that the data passes in the n-th
cycle after it enters the module, and the registers at its end.

Structure tensor
~~~~~~~~~~~~~~~~

Each window step presents three columns of seven rows. The Sobel gradients
are taken on the middle column for rows 1 to 5, and the module keeps the
column sums of the last five steps. The tensor given for a step is therefore
centred three columns behind the newest column. The outputs of the first four
steps after a reset rest on column sums that were never formed.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      gx and gy for rows 1 to 5
2      gx^2 and gy^2, and gx * gy in two parts split at bit 8 of gy
3      column sums of the three products, written in turn into five rows
4      J11, J22 and J12 as sums of the five column sums
=====  ======================================================================

Steering
~~~~~~~~

Since bitlen(D) is ceil(bitlen(R) / 2), the scale e is known from R. The
radicand is shifted left by 2e before the square root, so the root of the
shifted radicand has 18 bits, and D is that root shifted right by e. Its
leading 12 bits, with the bits below D's length cleared, equal Dn after six
of the nine digits, so the reciprocal of D starts while the root is finished.
Because the magnitudes of Dx and Dy do not exceed D, Dx * 2^e and Dy * 2^e fit in 19 bits,
and cos2t and sin2t take the fixed shift ``(Dx * 2^e * rD) >> 20``, which
equals the specification's ``(Dx * rD) >> (20 - e)``.

The square root and both reciprocals are restoring digit recurrences that
resolve one radix-4 digit, two result bits, in each stage.

=========  ===================================================================
Stage      Work
=========  ===================================================================
1          T = J11 + J22 + eps
2          bitlen(T) and the common shift of T, J11, J22 and J12
3          Dx = J11_s - J22_s
3 to 11    rT = floor(2^32 / T_s), nine digits
4          Dx^2 and J12_s^2, each in three parts split at bit 9
5          R = Dx^2 + 4 J12_s^2
6          e = 18 - ceil(bitlen(R) / 2) and the radicand R * 4^e
7          Dx * 2^e and Dy * 2^e, held in a circular buffer of 11 rows
7 to 15    square root of R * 4^e, nine digits, the leading six by stage 12
12         mask of the root bits below D's length
13 to 19   rD = floor((2^24 - 1) / Dn), seven digits
16         D, the root shifted right by e
17         D * rT in two parts split at bit 9 of rT
18         an_raw = (D * rT) >> 22
19         an = min(an_raw, 16 CLAMP)
20         Dx * 2^e * rD and Dy * 2^e * rD, each in two parts split at bit 7
21         cos2t and sin2t, shifted by 20 and clamped, or 1024 and 0 when D = 0
22         an_cos and an_sin
23         a, b and c
=========  ===================================================================

The fields ``EPS``, ``CLAMP`` and ``STRENGTH`` are read from the inputs only
on the step that carries the start-of-frame marker. Stage 1 uses ``EPS`` from
the input on that step and keeps a copy of each field for the rest of the
frame. Stages 19 and 23 keep their own copies of ``CLAMP`` and ``STRENGTH``,
loaded from stage 1's copies as the marker enters them. Two markers must therefore
be at least 23 steps apart, which every frame allows.

Weights
~~~~~~~

Pair p follows the order of the Weights section above, dy = 0 with dx = 1 to
R first, then each dy from 1 to R with dx from -R to R.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      a k^2 and c k^2 for k = 1 to R, 2 b m for every product m of two
       offsets from 1 to R, and the pair sums pp
2      q for each pair from the shared terms, saturated at zero, and
       w = TABLE[f] >> n, or 0 when q is 4,096 or more
3      w * pp in two parts, w * pp[12:7] and w * pp[6:0]
=====  ======================================================================

The weight array hands its results to the adder trees on these ports, with
pair p at bits ``p * width`` upwards.

==========================  ===============  ================================
Port                        Width            Contents
==========================  ===============  ================================
``out_centre_pixel``        12               P(x, y)
``out_pair_weights``        16 a pair        w
``out_pair_products_high``  22 a pair        w * pp[12:7]
``out_pair_products_low``   23 a pair        w * pp[6:0]
==========================  ===============  ================================

Accumulation and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================================================================
Stage      Work
=========  ===================================================================
A1         sums of ``(w * pp[12:7]) * 128 + w * pp[6:0]`` over groups of three
           pairs, and sums of w over groups of six pairs
A2         num = 32768 P(x, y) + the group sums, den = 32768 + 2 sum(w)
N1 to N6   digits of floor(2 num / den), from the remainder num >> 13, with
           3 den formed in N1
N7         last digit, (q + 1) >> 1 and the clamp to 4,095
=========  ===================================================================

Stages A1 and A2 are ``skd_accumulate`` and stages N1 to N7 are
``skd_normalize``. Because num is a weighted mean of pixels, num >> 13 is
below den and the quotient fits 14 bits.

Clipped highlight flag
~~~~~~~~~~~~~~~~~~~~~~

The 7x7 macro carries release 1.5's function. Its RTL is the main line's with
``eco/highlight.patch`` applied, in a copy that make builds, and the copy is
synthesized and laid out in full by the main line's flow with the settings of
``flow/highlight_config.mk`` (section Floorplan).

================================  ==================  ====================================
Signal                            Module              Function
================================  ==================  ====================================
``centre_clipped``                ``skd_accumulate``  12-input AND of the centre register
                                                      ``centre_1`` (stage A1)
``clipped[1]`` to ``clipped[8]``  ``skd_top``         the flag, a shift register of eight
                                                      flip-flops on ``clk`` without
                                                      enable or reset
``marked_pixel``                  ``skd_top``         the result after the force and the
                                                      clamp, into the output FIFO
================================  ==================  ====================================

``clipped[1]`` takes ``centre_clipped`` and each further stage takes the one
before it. From stage A1 to stage N7 the pipeline advances in every cycle. The
valid bits shift unconditionally and the data registers load on them, so a
centre loaded at edge t reaches the result register at edge t + 8, whatever
the gaps between inputs.

==========  ================================  ================================
Edge        Data register                     Flag register
==========  ================================  ================================
t           ``centre_1`` (A1)
t+1         num and den (A2)                  ``clipped[1]``
t+2 to t+7  quotient digits (N1 to N6)        ``clipped[2]`` to ``clipped[7]``
t+8         ``out_pixel`` of ``u_normalize``  ``clipped[8]``
==========  ================================  ================================

``clipped[8]`` thus sits beside the result register's output in the cycle in
which the normalize valid bit writes the result into the output FIFO. A core
reset clears only the valid bits, and a result that is written after it has
passed the whole pipeline, together with its flag. The flag has no reset,
like the data registers beside it, since only a valid result reads it.

The force and the clamp act after the result register, on the result's way
into the output FIFO (``in_pixel`` of ``u_axis_out``). ``clipped[8]`` forces
4,095, and otherwise bit 0 is cleared when bits 11 to 1 are all set. The
latency, the throughput and the FIFO's credits are those of release 1.4.

5x5 derivative
--------------

``skd5_top`` is a second hard macro with release 1.5's function and the
filter window at 5x5 (``KERNEL`` = 5, R = 2), for an SoC part that trades the
wider kernel for area and power. It has an outline of its own, and its layout
is closed and signed off at 740.7 ps (1.35 GHz) against its own locked limits
(``signoff/skd5.limits.toml``).

The derivative has no sources of its own. Make builds it from the main
line's RTL with release 1.5's patch (``eco/highlight.patch``) applied and the
define ``SKD_KERNEL=5`` in its design description. The define is needed
because a package parameter cannot be overridden at elaboration and
sign-off's bench sets no parameter. The module keeps the name ``skd_top``
through synthesis, layout and sign-off, since the bench instantiates
``skd_top``. The hand-off views name the macro ``skd5_top`` (GDS top cell,
LEF macro, Liberty cell, netlist module and SPEF design), so that both macros
can stand in one library. A change to the main line's sources made for the
derivative alone must leave the netlists and layouts of the base and of the
7x7 macro unchanged.

Window and pairs
~~~~~~~~~~~~~~~~

Every formula of section Arithmetic holds with R = 2. The 12 pairs follow
the order of section Weights, dy = 0 with dx = 1 to R first, then each dy from
1 to R with dx from -R to R. Pair p stands at bits ``p * width`` of the
weight array's ports.

====  ========  ====  ========  ====  ========
Pair  (dx, dy)  Pair  (dx, dy)  Pair  (dx, dy)
====  ========  ====  ========  ====  ========
0     (1, 0)    4     (0, 1)    8     (-1, 2)
1     (2, 0)    5     (1, 1)    9     (0, 2)
2     (-2, 1)   6     (2, 1)    10    (1, 2)
3     (-1, 1)   7     (-2, 2)   11    (2, 2)
====  ========  ====  ========  ====  ========

Stage 1 of the weight array forms a k^2 and c k^2 for k = 1 and 2, and
2 b m for m = 1, 2 and 4. Stage A1 sums the products in four groups of
three pairs and the weights in two groups of six. The decode of section Zero
strength and the rule of section Clipped highlights hold unchanged, so
``STRENGTH = 0`` passes the input through and an output is 4,095 exactly
where the input pixel was 4,095.

The filter window keeps its centre. The delay line carries rows 3 - R to
3 + R of the column vector, rows 1 to 5, so the window is centred on row
y - 3 of the step as at R = 3, and a delay-line row holds 63 bits instead of
87. The filter window holds R + 4 = 6 columns and the weight array reads the
oldest five, so its centre column stays three steps behind the newest, where
it meets its own coefficients. A window of ``KERNEL`` columns would put the
centre one column off.

What stays
~~~~~~~~~~

The tensor window does not change with the filter window (section Window
size). The Sobel gradients and the 5x5 box sum still read seven rows, so the
six lines, the twelve ``fakeram_256x128`` macros, the cascade and the access
schedule are the 7x7 macro's. The package latencies of section Datapath
pipeline are unchanged, and so are the 43 cycles from the step register to
the output. The latency thus stays at most 3L + 51 cycles, a frame's status
is still published 43 cycles before its last output, and the ports, framing,
flow control, ring, resets and crossings are the 7x7 macro's.

Outline
~~~~~~~

The outline follows the rule of section Floorplan. The core is sized from the
netlist as it enters placement, after the scan swap and before any buffering,
with each flip-flop at the area of its scan twin, each SRAM at its LEF
footprint and the keep-out counted in the core area. The 3:2 rule applies to
the die. The die has an even number of rows, so its width is a whole number
of sites. The core stands 2.052 um inside the west and east edges and
2.160 um above the south edge. Its north edge lies on a multiple of 2.16 um,
which is on both the row grid and the M4 track grid (0.048 um), at least 2 um
below the die's north edge.

The outline was frozen at RTL freeze with the figures below. It is a fixed
setting of its floorplan (``flow/skd5_config.mk``), and the floorplan step
stops when the netlist that enters it fills the core outside 61.5% to 62.5%.

=========================  ==========================================================
Item                       Frozen figure
=========================  ==========================================================
flip-flops, at scan area   11,908
cell area                  8,582.6 um2
macro area                 16,853.8 um2 (12 x 1,404.5 um2)
die (628 rows)             254.340 x 169.560 um
core (608 rows)            (2.052, 2.160) to (252.288, 166.320) um, 41,078.7 um2
starting utilization       61.92%
keep-out                   (199.314, 0) to (254.340, 46.440) um, in the core from
                           (199.314, 2.160) to (252.288, 46.440) um
macro row                  (7.938, 82.320) to (246.166, 166.320) um
=========================  ==========================================================

The derivative's present netlist has 11,912 flip-flops at scan area and
8,589.9 um2 of cells, which fill the frozen core to 61.94%.

At RTL freeze the cells and macros took 25,436.4 um2, which fill 41,026 um2
at 62%. The die of 628 rows comes nearest to it:

=========  ===================  ===============  ====================
Die rows   Die (um)             Core north (um)  Starting utilization
=========  ===================  ===============  ====================
624        252.720 x 168.480    166.320          62.32%
626        253.530 x 169.020    166.320          62.12%
628        254.340 x 169.560    166.320          61.92%
630        255.150 x 170.100    166.320          61.72%
632        255.960 x 170.640    168.480          60.72%
=========  ===================  ===============  ====================

The keep-out is for the SoC's process monitor, which does not shrink with the
macro. It is therefore the box that the SoC holds for release 1.0,
55.026 x 46.440 um at the die's south-east corner, and the derivative's
settings give it as a size (``KEEPOUT_SIZE``), where the 7x7 macro derives
its keep-out from its die. On this die the box is wider than a fifth of the
width (50.868 um) and taller than a quarter of the height (42.390 um), so it
still covers the required corner. It has no rows, a hard placement blockage,
routing obstructions on M1 to M5 out to the die's edges, and no pin.

Macro row
~~~~~~~~~

The twelve macros stand in the 7x7 macro's arrangement, placed by the same
script. They form one row along the north edge of the core, six pairs, one a
line, with the lines in cascade order from west to east. The first macro of a
pair is mirrored (MY) and the second is not (R0), so both pin edges face a
channel of 6.068 um between them, and neighbouring pairs stand back to back.
A pair takes 39.744 um, and the row of 238.464 um is centred in the core. The
channel and the rows at its mouth, 16.687 um deep below the row, carry soft
placement blockages and are left to the hold buffers.

=====  ================  ================
Line   First macro, MY   Second macro, R0
=====  ================  ================
1      x = 7.938         x = 30.726
2      x = 47.682        x = 70.470
3      x = 87.426        x = 110.214
4      x = 127.170       x = 149.958
5      x = 166.914       x = 189.702
6      x = 206.658       x = 229.446
=====  ================  ================

The first macro of line k is ``u_line_buffer/u_line_k_0/u_ram`` and the
second ``u_line_buffer/u_line_k_1/u_ram``, as in section Line buffers. Each
stands at y = 82.320 um, with its north edge on the core's north edge, and x
is its west edge in um.

The row was preferred to an arrangement that stands lines 1 and 2 on the
south edge against the west edge, beside the line buffer's logic, with the
other four pairs in the north row. Judged at placement and global route, that
arrangement gave 13% more placed wire and 7% more routed wire, and neither
overflowed.

Pins
~~~~

The pins keep the 7x7 macro's edges, order, layers, shapes and 0.96 um pitch,
and the same scripts place them on the new die. The shapes are
0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5.

==========================  =====  =====  ====================================================
Pins                        Edge   Layer  Place (um)
==========================  =====  =====  ====================================================
``clk``                     west   M4     y = 84.780, the middle of the edge
``rst_n``, ``s_axis_*``     west   M4     y = 74.220 to 94.380, around ``clk``
``m_axis_*``                east   M4     y = 97.260 to 115.500, centred between the keep-out
                                          and the core's north edge
``ring_*``, ``scan_*``      north  M5     x = 6.396 to 248.556, above the ends of the macro
                                          row and its channels
==========================  =====  =====  ====================================================

The north pins follow the chains' strips from west to east, with the ring
ports and test controls in the middle, and every port that switches has a
buffer fixed beside its pin, as in the 7x7 macro.

Power grid
~~~~~~~~~~

The power grid is the 7x7 macro's (section Power grid), drawn by the same
script over the new core. It has rails on M1 and M2, M5 straps at a pitch of
5.4 um over the core and 4.0 um over each macro, and the mesh on M8 and M9 at
10.8 um with the supply pins on M9. No supply shape lies on M1 to M5 inside
the keep-out. The static drop limit is 3% of the supply on each rail, with
1.2 mW for each SRAM.

Clock
~~~~~

The derivative's constraints are the 7x7 macro's with ``core_period`` set to
740.7 ps, so synthesis, layout and sign-off all close ``clk`` at 740.7 ps. The
scan shift mode and ``ring_clk`` keep their period of 10 ns. The clock tree is
built with the 7x7 macro's settings and cells (section Power). The ECO round
after routing mends timing from sign-off's timing at 740.7 ps and leaves out
the trim of the mean clock arrival, because the derivative has no arrival band
to hold. Its mean arrivals of ``clk`` and ``ring_clk`` at SS, TT and FF are
read from its layout and given in the integration notes, and the SoC balances
its own tree to them. Setup at SS and hold at FF keep at least +6 ps in both
modes, for the SoC's flat timing.

Scan chains
~~~~~~~~~~~

The 16 chains use the 7x7 macro's ports and rules (section Scan and clock
gating). Chains 0 to 14 take the flip-flops of ``clk``, cut into chains of
equal length by location in strips of the core from west to east, and chain
15 takes those of ``ring_clk``. Within a chain the flip-flops of one clock
gate follow each other. The 12 registers of the five reset synchronizers
stand on no chain, and those of the crossings' synchronizers are stitched.
Of the derivative's 11,924 flip-flops, the 11,912 on chains give chains 0 to
3, 5 to 8 and 10 to 13 of 785 flip-flops, chains 4, 9 and 14 of 786 and
chain 15 of 134.

Spare cells
~~~~~~~~~~~

The derivative carries spares by release 1.4's rules (section Spare cells),
so that a later change of function can be made in metal only. Every register
of the design must lie within 15 um (Manhattan) of a logic cluster and within
40 um of a register cluster. The mixes, flavours, ties, names and placement
are release 1.4's, and the cell counts give design cells and spares apart.

The lattices cover the block south of the macro row, from the core's south
edge at y = 2.160 um to the top of the last row below the row's halo at
y = 80.190 um. The logic lattice has rows 13.01 um apart and clusters
25.02 um apart along a row, alternate rows offset by half a pitch, and
reaches every point of the block within (12.51 + 13.01) / 2 = 12.76 um. The
register lattice has rows 26.01 um apart and 83.41 um along a row, and reaches
every point within 33.86 um. Clusters are added for the rows that the
lattices leave out of reach, in the strips beside the ends of the macro row
and in its channels, with the aims of section Spare cells.

=========  ===============  =======  =====  =====  ==============================
Clusters   Names            Lattice  Added  Total  Mixes
=========  ===============  =======  =====  =====  ==============================
logic      L00 to L106           64     43    107  A (34) and B (30) alternating
                                                   along a row of the lattice, C
                                                   added
register   R00 to R23            13     11     24  R
=========  ===============  =======  =====  =====  ==============================

The clusters hold 1,616 spares, 1,090 of them SLVT, with an area of
193.97 um2, 0.47% of the core. They are listed in ``flow/skd5_spare_clusters.tsv``,
which ``scripts/spare_grid.py`` generates from this floorplan, and the own
checks of the layout compare the committed table with the one that the
floorplan gives.

Targets
~~~~~~~

The derivative is held to the block's targets at 740.7 ps, on its routed
layout after the ECO round. The items judged by sign-off stand in its locked
limits, and the project's own checks of its layout measure the others. Timing
is read at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF, with 22 ps of
setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Target
     - Limit
     - Judged by
   * - ``clk``, functional
     - 740.7 ps
     - sign-off
   * - ``clk`` in scan shift, ``ring_clk``
     - 10 ns
     - sign-off
   * - setup at SS, hold at FF
     - at least +6 ps in both modes
     - sign-off
   * - ``s_axis_*`` budget
     - 330 ps
     - sign-off
   * - ``m_axis_*`` budget
     - 370 ps
     - sign-off
   * - ``ring_*`` budget, and every port in scan shift
     - 4 ns
     - sign-off
   * - throughput
     - 1.0 pixel a cycle in the ``workload`` run
     - sign-off
   * - latency
     - at most three line times plus 72 cycles
     - sign-off
   * - cells
     - at most 110,000
     - sign-off
   * - static drop
     - 3% per rail, with 1.2 mW for each SRAM
     - sign-off
   * - signal layers
     - M1 to M7, with M8 and M9 for the supplies
     - sign-off, floorplan check
   * - outline
     - the 3:2 die above, 62% +- 0.5 starting utilization
     - floorplan check
   * - keep-out
     - the box above, with no cells and no routing on M1 to M5
     - floorplan check
   * - pins, macros, scan chains
     - as above
     - floorplan check
   * - SLVT cells
     - at most 35% of cells, spares included
     - cell check
   * - gated flip-flops
     - at least 90% of clocked flip-flops
     - cell check
   * - quarter load, idle
     - at most 40% and 15% of full load
     - power check at 740.7 ps
   * - scan shift
     - each chain delivers its pattern after exactly its length
     - scan flush
   * - state after reset
     - no control output unknown
     - reset check
   * - spares
     - the reach above, and the committed table
     - spare checks
   * - sign-off
     - SIGNOFF PASS with ``signoff/skd5.toml``
     - sign-off
