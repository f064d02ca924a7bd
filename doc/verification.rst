Sardinia-SKD verification
=========================

The block is verified at its ports by one self-checking testbench,
``skd_tb`` in ``tb/skd_tb.sv``, written from the interface specification and
the arithmetic of the specification. It instantiates ``skd_top`` once as
``dut``, drives it only through its ports and compares every output beat bit
for bit with the reference model. The bench reads its stimulus and expected
results from ``tests/cases/``, which ``tests/gen_cases.py`` writes from the
model.

Reference model
---------------

``model/skd_arith.py`` holds the filter arithmetic step by step, as the
specification gives it. ``model/skd_model.py`` adds the stream side. It takes
input beats (TDATA, TUSER, TLAST) together with configuration updates and
resets, applies the framing and malformed-input rules of the interface
specification in their stated order, and returns each frame as the block
sees it, the filtered frame and the frame's status word. Its
``filter_frame_fast`` is a numpy form of the same arithmetic, used for wide
frames, and the model tests hold it equal to ``skd_arith`` bit for bit.

The model also runs from the command line on a file of beats in the format
below::

  python3 model/skd_model.py tests/cases/sizes_beats.hex --config 211810010 --out expected.hex

Cases
-----

Each case ``NAME`` has three files, read with ``$readmemh``. Their first
line says that they are generated. ``tests/gen_cases.py`` feeds each case to
the model as one stream, so an early TUSER closes the frame before it and
beats dropped between frames count for the next one.

======================  ==================================================
File                    Word
======================  ==================================================
``NAME_beats.hex``      one input beat: TVALID-low cycles before it in bits
                        35:20, TUSER in 17, TLAST in 16, TDATA in 15:0.
                        Bits 15:12 of TDATA carry noise, which the block
                        must ignore.
``NAME_out.hex``        one expected output beat: TUSER in 13, TLAST in 12,
                        pixel in 11:0
``NAME_frames.hex``     word 0 holds the counts; each later word describes a
                        frame: the ring word written for it, the expected
                        status and holding register, its beats and outputs,
                        its size, the ring operation that configures it and
                        whether its status is read back
======================  ==================================================

The gaps in the beat files keep the minimum blanking of the interface
specification: 6 cycles after each TLAST beat and 3 x (``WIDTH`` + 6) + 16
cycles before each TUSER beat, counted with the width of the frame before.
The images are synthetic: shading, texture, edges at several angles and
noise, with flat fields, diagonal steps, a disc and edges of several
contrasts where the arithmetic limits call for them. All cases together take
about 1.4 MB.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (740.7 ps nominal) and
``ring_clk`` at 10 ns, starting 3.217 ns into the run, so the two clocks
drift against each other. The bench changes its inputs a quarter of a
``clk`` period after the rising edge, and 2 ns after the ring edge, and
samples the ports at the rising edge before the design's registers change.
This keeps netlist simulation with zero-delay cells free of races. Both
resets are asserted at 0.1 ns for exactly their minimum lengths, 16 ``clk``
cycles and 4 ``ring_clk`` cycles, so no output is judged before the resets
have acted.

The following checks run at every edge of every run.

============================================  ========================================
Check                                         Failure message names
============================================  ========================================
each output beat equals the model's pixel,    the output index, frame and pixel
with TUSER and TLAST in place and bits 15:12
zero
no beat is missing or beyond the frames sent  the count of missing beats
no beat transfers at an edge while ``rst_n``  which side transferred
is low
``s_axis_tready`` and ``m_axis_tvalid`` are   their values
low 10 ps after ``rst_n`` falls, and
``ring_sdo`` after ``ring_rst_n`` falls
``s_axis_tready`` is low at the first three   the edge
edges after ``rst_n`` rises and high at the
sixth, so it rises within five cycles, or in
scan mode high at the third
``ring_sdo`` is low at each ring edge of a    its value
ring reset
an offered ``m_axis`` beat stays unchanged    the changed beat
until it is taken
``s_axis_tready`` and ``m_axis_tvalid`` are   their values
known (0 or 1) out of reset
============================================  ========================================

A status check captures the segment four ring cycles after a frame's last
output beat, shifts it out and compares the status bits (and, where stated,
the holding register) with the model's.

Some frames also have their status captured at a set time after it is
published. A well-formed frame publishes its status at its last flush step,
3 x (``WIDTH`` + 6) + 7 cycles after its last beat is taken (one more after
a frame-start cycle) and 43 cycles before its last output beat. The ring's
copy changes at the third ``ring_clk`` edge after that, or at the fourth when
the first synchronizer stage resolves late. A capture at the second or third
edge must therefore return the previous frame's status, and one from the
fifth edge on must return the new status. The bench starts the capture four
cycles after the predicted publication, and once the last output beat has
been seen it checks that the capture fell in its window. The window is
narrowed by one ``clk`` period at each end, so a prediction that is one cycle
off cannot pass a capture outside it. In the ``malformed`` run the two early
captures fall 15.7 ns and 22.2 ns after publication and the late one 51.8 ns
after.

A watchdog ends a run that moves no beat and no ring bit for 20,000 cycles,
or that passes 400,000 cycles. The last line of a run is ``BENCH PASS``, or
``BENCH FAIL`` with the error count.

Runs
----

Runs are chosen with ``+test=NAME``, and with ``+seed=N`` where they are
random. The eleven runs take about 350,000 ``clk`` cycles and 9 s together in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Three textured 128 x 32 frames at the minimum blanking with the sink
       always ready. Prints ``FIGURE pixels_per_cycle`` (accepted pixels over
       cycles with TVALID high) and ``FIGURE latency_over_three_lines`` (the
       largest latency less three line times), fails if TREADY is ever low
       with TVALID high or if the latency is over 72 cycles. Gives the full
       load activity for power.
     - throughput and latency targets, review finding 10
   * - ``quarter``
     - The first two workload frames with one valid pixel in four, under
       50,000 cycles (about 34,800). Gives the quarter-load activity.
     - quarter-load power
   * - ``idle``
     - Both clocks run with no valid pixel for 5,000 cycles. TREADY stays
       high, nothing comes out, and the status reads zero.
     - idle power, waiting state
   * - ``gaps``, seeds 1 and 2
     - Four frames with random TVALID gaps (one to three cycles on three
       beats in ten, longer ones now and then) and random sink backpressure
       with stretches of up to 400 cycles, which exhaust the 80 credits. The
       run fails if TREADY never falls inside a line.
     - backpressure, review finding 8
   * - ``malformed``
     - Early TLAST, missing TLAST, a long line, TUSER inside a frame, a frame
       without TUSER, TUSER with TLAST, a long last line, long and short lines
       in one frame, and a ninth line after a frame's status is published.
       Each frame's status is read back through the ring. The status of two
       well-formed frames is captured at the second or third ring edge after
       it is published, and that of a third at the fifth edge or later.
     - malformed-input rules and their order, status and its crossing, review
       row 17
   * - ``config``
     - Strength changes between frames at the minimum vertical blanking, the
       update written during the frame before. Shift with capture, shift with
       update, capture with update and all three at one edge, each followed
       by a segment read-back and a frame that uses the result. A write with
       width 5, height 3 and status bits set (clamped, status ignored).
       Updates landing 0 to 3 cycles after a TUSER beat, which must apply to
       the next frame.
     - ring operations, review findings 7 and row 15
   * - ``sizes``
     - A 16 x 8 frame, a 4,096 x 8 frame and another 16 x 8 frame.
     - smallest and largest frames
   * - ``arith``
     - Flat frames (T = 0 and full scale), saturated diagonal edges at two
       settings, strength 0 and 63, clamp 0 and 63, eps 0 and 4,095, a disc
       whose rim saturates q at zero (16 values), and one edge at five
       contrasts.
     - arithmetic limits, review findings 2 and 4
   * - ``reset_core``
     - A core reset in six phases of a transfer (input beat at 0.1, 0.5 and
       0.95 of a cycle, output beat at 0.1 and 0.6, and an output beat held
       by the sink), each followed by a frame offered in the first cycle after
       the release, whose first beat must be taken at the fourth to sixth
       edge. An update before a core reset. A ring update in each of
       the 16 cycles of a core reset. A core reset at six points of a frame's
       status transfer, after which the status reads zero. Both resets
       together in mid-frame. Both resets in scan mode, where the
       synchronizers are bypassed: the waiting block stays ready,
       ``s_axis_tready`` is high by the third edge after ``rst_n`` rises, and
       a capture at the first ring edge after ``ring_rst_n`` rises returns the
       default configuration. A frame written afterwards in functional mode.
     - resets, review findings 6 and 9, scan-mode reset bypass
   * - ``reset_ring``
     - A ring reset in mid-frame leaves the frame alone, and the next frame
       takes the defaults (line 0 of a 4,096 x 2,160 frame is checked). A
       ring reset at each of eight ``clk`` cycles around an update's
       transfer, then a fresh write. A ring reset during a shift in three
       phases, with shift, capture or update held at the first three edges
       after the release, where it must be ignored, and a shift at the fourth
       edge, which must act. A core reset alone keeps the holding register
       and the pending configuration.
     - resets, review finding 6 and row 16

Every run applies each reset at its minimum length at the start, and every
output beat is checked, so each run also covers review finding 1 and the
output framing of finding 3.

Model tests
-----------

``model/test_model.py`` runs with ``python3 model/test_model.py`` (or
pytest) and ends with a line ``N passed, N failed``.

=====================================  ===============================================
Test                                   Hand-computed result
=====================================  ===============================================
flat tensor, flat weights, flat image  D = 0 gives cos2t = 1024, sin2t = 0, a = c = 256,
                                       b = 0, weights 16,384, 8,192, 2,048, 1,024, 64,
                                       4, 0, and a flat image passes unchanged
extreme gradient                       gx = gy = 16,380 at all taps: T_s = 51,175,
                                       J11_s = J22_s = J12_s = 25,587, sin2t = +1024
                                       (finding 4), also at gx = gy = 8,000
saturated diagonal edges               J11 = J22 = +-J12 and sin2t = +-1024
eps before the shift                   J11 = 2^15, 2^20, 2^30 with eps = 4,096 give
                                       a_n = 910, 1020, 1024, within one of the exact
                                       value (finding 2)
edge contrast                          a_n rises with contrast to the clamp
centre weight                          the centre of an impulse gives 78 for 100 and
                                       3,204 for 4,095 at s = 63/16 (for 4,094 in
                                       release 1.5's copy, where a clipped centre
                                       leaves as 4,095)
q saturation                           a = 11, b = -15, c = 20 give q(3, 2) = -1,
                                       saturated to 0 and weight 32,768
strength 0                             a 7 x 7 box filter rounded half up
fast path                              numpy and step-by-step arithmetic agree on
                                       random, noisy, binary and ramp frames
framing                                each malformed case with its flags, the frame
                                       count modulo 2,048, both resets
configuration word                     width and height clamps, status bits ignored
direction bound                        for every D below 2^17, (D 2^e rD) >> 20 is at
                                       most 1024, so cos2t and sin2t never reach the
                                       upper clamp
full scale                             num is at most 4,095 den, so the rounded
                                       quotient never exceeds 4,095
=====================================  ===============================================

The tests were seen to fail on wrong models. With eps added after the shift
six of them fail, and with ``EXCESS`` never set two framing tests fail. With a
reciprocal of D one part in 1,024 too large the direction bound fails at
1,025. The bench was likewise seen to fail on a case with one expected pixel
changed and on one with a wrong expected status bit.

Faults that the runs catch
--------------------------

Each serious finding of the design review was put back into a scratch copy
of the RTL, and the eleven runs were repeated on it. The RTL itself was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - Fault
     - Runs that failed
   * - 1
     - the platform's macro model, which ORs each write, in place of the
       project's
     - all but ``idle``, at the first output pixel
   * - 2
     - eps added after the shift
     - all but ``idle``
   * - 4
     - J12 wrapped at 15 bits after the shift
     - all but ``idle``
   * - 6
     - the update flag's detector also reset by the core reset
     - ``reset_core`` (update in cycle 1 of a core reset)
   * - 7
     - steering reads the strength of the frame register instead of its own
       copy
     - ``config`` (pixel 1,519 of frame 0)
   * - 8
     - read data captured only when a step follows the read
     - ``gaps`` (both seeds), ``quarter``, ``malformed``
   * - 9
     - TREADY and ``m_axis_tvalid`` not forced low by the reset
     - ``reset_core``, ``reset_ring`` (both handshake checks: the outputs
       stay high after ``rst_n`` falls, and a beat transfers at the next edge)
   * - 10
     - the output register reloaded only once it is seen empty, as with a
       registered TREADY
     - ``workload`` (0.528 pixels a cycle, latency 545 over three lines),
       ``quarter``, ``config``, ``sizes``, ``arith`` (TREADY low at the
       minimum blanking)

Wrapping J12 at 16 bits changed no output in any run. Under the specified
normalization the shifted trace is below 2^16 and the magnitude of J12_s is
at most half of it, so J12_s fits 16 signed bits and the failure of finding 4
cannot arise. The 15-bit fault shows that the runs reach the top of J12's
range.

The reset checks follow the rule of the interface specification that the
fourth edge after a reset rises is the first that acts. On a scratch copy of
the RTL whose synchronizers release after the second edge, as they did before
the third stage was added, ``reset_ring`` fails in all three phases of the
ring reset during a shift. The held shift acts at the third edge as well as
the fourth, the held capture fills the segment, and the held update clamps the
holding register to 16 x 8. ``reset_core`` passes on that copy, because TREADY
then rises at the third edge and the first beat is taken at the fourth, which
the rule allows. A copy whose synchronizers release two edges late fails
``reset_core``, with TREADY still low at the sixth edge and the first beat
after a reset taken at the seventh.

The control path has unit benches of the framing, the output FIFO, the ring
and the status word, which ``tests/unit/control.sh`` builds and runs in
Verilator, and ``make unit`` runs it with the other unit benches. The ring's
bench (``tests/unit/ring_tb.sv``) compares the segment and the holding
register with a reference after every ring edge, from the fourth edge after a
ring reset on. It fails on the early release above, and on a ``ring_sdo`` that
is not forced low during a ring reset.

The status bench (``tests/unit/status_tb.sv``) holds the input unit to the
rule of the specification, section Configuration and status crossings, that
the published status word changes only at a publication. It drives
``skd_axis_in`` through the core reset synchronizer with 16 x 8 frames and
compares ``status_word`` across every ``clk`` edge. A changed word is an error
unless ``status_flag`` toggled at that edge while the synchronized core reset
was inactive, because a reset also returns the flag to 0. Each word published
must carry the frame count since the last core reset, with ``EXCESS`` set for
the first frame, ahead of which one beat without TUSER is dropped.

Runs of one and of two frames each end in a core reset of 16 cycles, so the
last frame of a run either raises the flag or lowers it. The reset first acts
at an offset of -1 to 5 edges from that frame's publication edge, once for
each offset and each direction of the flag. For offsets 2 to 5, ``rst_n``
falls zero to three cycles after the publication is seen. For offsets -1, 0
and 1 it is timed from the frame's last beat by the publication latency
measured on the frames before it (70 edges), and the unit's publish request
must be high at the first edge of the reset exactly when the offset is 0. A
reset that acts at or before the publication edge stops the flush's last step
(the specification, section Resets), so the frame is not published and the
word keeps its last value. These runs go from offset 1 down to -1, so the
word standing at an offset of 0 differs from the one that the frame would
write. The bench also fails on a publication whose latency differs from the
first, and when it sees other than its 17 publications and one reset at each
offset and direction.

On a copy of the RTL whose status word is cleared by the core reset, 12 of
the 14 resets fail the bench. The other two end runs that published nothing,
and the word is already zero there. On a copy whose word is written at a
publication even when a reset acts at the same edge, the two resets at offset
0 fail it, because the word changes while the flag stays at 0 or returns to
it.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
repeats the runs on each. In a run of ``signoff run signoff/skd.toml --only
bench,coverage,mutants -j 4`` on the RTL with the third reset synchronizer
stage and the present bench, the runs caught 27 of the 30 (90%, against a bar
of 85%) and all 20 in control logic (100%, against 70%). The scan-mode resets
of ``reset_core`` catch an inverted scan bypass in ``skd_reset_sync``, and the
timed status captures of ``malformed`` catch a status receiver that takes the
word while its flag is unchanged. Both had survived the earlier bench, which
caught 26 of 30 and 19 of 20.

The whole sign-off run of runs/signoff_2.rst, on the RTL whose scan bypass is
a library cell, caught 26 of 30 (86.7%) and 20 of 20 in control logic. Its
survivors are the three below and one in the new bypass cell.

The closing run of release 1.2 (runs/release_4.rst) left the same four
survivors, the steering's now at line 338 of its changed source, and ``make
survivor-steer_product`` proved the steering's survivor equal again on the
changed source (EQUIVALENT, exit 0). The other three sources did not change.

The four survivors change no output, but sign-off's proof does not finish on
them within its time limit. Three of them are proved equal to the original
RTL by the equivalence checker (``make survivors``), each within the smallest
scope that holds its argument. A script writes the mutated copy from the RTL,
synthesis builds a netlist of it, and the checker compares that netlist with
the reference of the unchanged RTL. Only a proof counts, so a run that ends
without an answer fails. For the fourth survivor the argument below stands,
and it is an argument, not a proof.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Why no output changes
     - Equivalence proof
   * - ``skd_normalize.sv`` line 76, bit 0 of the last held dividend
       inverted
     - The divider then forms floor((2 num + 1) / den). den is 32,768 plus
       twice the sum of the weights, so it is even and never divides the odd
       2 num + 1, and the quotient is unchanged.
     - Proved equal from a reset, with ``skd_accumulate`` and
       ``skd_normalize`` together, so that den comes from its source (6 s).
   * - ``skd_steer.sv`` line 311, bit 4 of the low part of Dx 2^e rD stuck at
       0
     - The high part enters the sum shifted left by 7, so bits 6:0 of the
       sum are those of the low part. Clearing a set bit 4 changes no higher
       bit, and the shift right by 20 drops it.
     - Proved equal at ``skd_steer`` from any start state (6 s).
   * - ``skd_axis_in.sv`` line 395, the step register of ``step_pack``
       loaded in every cycle
     - ``step_pack`` is read only together with ``step_valid``, and in every
       cycle in which ``step_valid`` is set it holds the value of that step.
     - Not proved. With ``skd_line_buffer``, the only reader of
       ``step_pack``, the checker ended without an answer after 785 s
       (``make survivor-step_pack``), and with ``skd_axis_in`` alone and
       ``step_valid && step_pack`` as its output after 591 s.
   * - ``skd_reset_sync.sv`` line 42, ``scan_mode_n`` of
       ``u_input_reset_sync`` stuck at 0
     - With ``scan_mode`` low the bypass cell then gives the OR of the
       inverted pin and the inverted second stage. The pin clears both
       stages asynchronously, so the second stage is low whenever the pin
       is, and the OR equals the inverted stage alone. With ``scan_mode``
       high both forms pass the inverted pin.
     - Proved equal at ``skd_reset_sync`` with ``IMMEDIATE`` set, the form
       of ``u_input_reset_sync``, from any start state (1 s).

The proof of the dividend bit rests on one choice of synthesis. The lowest
bit of the registered den only ever loads 0, and synthesis builds it as a
constant, which takes its power-up value to be 0 as well. That value never
reaches the divider, whose first stage loads den only after a valid sum has
been written to it. Kept as a register of unknown power-up value, the same
proof ended without an answer after about 800 s.

The proofs were seen to fail. With bit 1 of the same dividend register
inverted, a bit that carries num, the checker finds the netlist unequal
(``make survivors-fails``, 27 s). With the mutant of ``skd_reset_sync`` in
the registered form of the synchronizer, whose last stage the pin does not
clear, it finds a difference as well.

The earlier run covered all 651 lines and 271 branches of the RTL, and the
whole run all 650 lines and 269 branches of the RTL with the bypass cell. Four points
are excluded in the sign-off configuration, each with its reason: the clamp
of the output at 4,095 in ``skd_normalize`` and the clamps of cos2t and sin2t
above 1,024 in ``skd_steer``. The model tests direction bound and full scale
show that none of them can be reached. Before the scan-mode resets, the scan
bypass in ``skd_reset_sync`` was not reached either.

The new checks were seen to fail. With the status receiver's condition
inverted, ``malformed`` reads the new status at the early captures of frames
0 and 11. With the scan bypass removed from ``skd_reset_sync``,
``reset_core`` finds ``s_axis_tready`` still low at the third edge and an
empty segment after the capture at the first ring edge.

The sign-off run of the speed grade at 666.6 ps (runs/speed_grade.rst)
caught 19 of the 20 control mutants. The survivor holds ``read_pending[1]``
of ``skd_line_buffer`` (line 223) at 1, which keeps the clock gate of line
1's next word open in every cycle. The next word then follows the macro's
output after a read instead of holding the read data, and the macro model
makes that output unknown at the macro's next access. Line 1 writes the
row's last word at the first right border step, after the read of word 0 at
the first step of the last slot. Where both words lie in the first macro
(widths up to 2,560), the next word is unknown from the third cycle after
that step, and without a stall the row's last step, which moves it into the
current word, comes two cycles after it. The mutant therefore changes a
column only when a step stalls between the first right border step and the
row's last step, or at widths of 10n + 1, whose last slot has four steps and
whose cascade at the fourth step writes line 2 from the next word after it
has become unknown.

The locked cases have no width of 10n + 1, and a right border step stalls
only when no credit is left. On a copy of the RTL with the mutant, the twelve
runs of the locked bench in Verilator, built as ``make bench-verilator``
builds it, all passed at 666.6 ps. At 740.7 ps ``gaps`` failed with 13
errors at both seeds (with seed 1, outputs 96 to 108 of frame 2, which is
48 x 16), and the other runs passed. A monitor in a scratch copy of the
line buffer counted the cycles in which a step stalled between the first
right border step and the row's last step: 49 with seed 1 and 149 with
seed 2 at 740.7 ps, all in ``gaps``, and none in any run at 666.6 ps. The
traffic of ``gaps`` differs in cycles between the two periods (its input
stalled for 1,701 and 1,415 cycles with seed 1). The bench times its resets
and its configuration writes on ``ring_clk`` in nanoseconds, and draws its
gaps and TREADY phases per beat and per cycle from one seed, so the long
TREADY-low phases that use up the credits meet the right border at one
period and miss it at the other. Sign-off's mutant check runs the locked
bench alone, so it still counts this mutant as a survivor at 666.6 ps.

The line buffer's unit bench (``tests/unit/line_buffer_tb.sv``, run by
``tests/unit/line_buffer.sh``) reaches both cases directly. It drives
``skd_line_buffer`` with its twelve macros and the project's macro model,
with steps laid out as the specification's access schedule and row selection
give them and the step register held between steps, and compares every row
of the column of every step with the pixel that the steps of that row and
column brought. Its sections cover every length of the last slot (widths 16
to 26, 29, 30, 31, 33, 40, 41 and 99 to 101), zero, all-ones, striped,
checkered and ramp pixels, a stall before each step of a slot in turn,
stalls between the last word's write and the row's last step, random stalls,
widths that reach the second macro (2,560, 2,561, 2,570, 2,571, 2,600 and
4,096), width changes between frames at the minimum blanking, and frames cut
by a reset of one to four cycles. Registers and memories start random in
Verilator, and ``make unit-sim`` runs seed 1 in the four-state simulator,
where an unknown column fails. A run also fails when a section compares no
step, or when no stall falls inside a slot or after the last word's write.
Each seed compares about 515,000 steps in about 2 s. ``scan_en`` stays low
and no step is taken in a reset cycle, so neither case is covered.

On the survivor's copy the bench fails 28,035 and 32,950 of 517,075 and
515,154 steps at seeds 1 and 2, first at width 21 without a stall, and at
the other widths in the sections with stalls. In the four-state simulator it
fails 34,476 steps, the first of them unknown.
``tests/unit/line_buffer_fails.sh`` builds six damaged copies and passes
only when each fails at both seeds: the survivor's gate held open, the macro
half of a read taken one cycle late, line 1's current word loaded in every
cycle, the top row taking the select of the row below, the completed word
without its own pixel bypassed, and the cascade writing at the packed word's
address (which errs only at widths of 10n + 3). A copy that passes, does not
build or gives no result line counts as wrong. ``make unit`` runs the bench,
the damaged copies and the four-state run, and CI runs it.

Running
-------

``make bench`` builds the bench in Verilator and runs every entry of
design.json, and also runs it in the four-state simulator. To build by hand,
pass the RTL files of design.json, ``tb/models/fakeram_256x128.sv``,
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``,
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v``
and ``tb/skd_tb.sv`` to ``verilator --binary --timing --timescale 1ns/1ps
--top-module skd_tb``, and run the binary from the repository's root with,
for example, ``+test=gaps +seed=2 +period_ns=0.7407``. After a change to the
model, ``python3 tests/gen_cases.py`` writes the cases again.

Netlist simulation
------------------

All eleven runs passed on the synthesized netlist (61,514 cells) in the
four-state simulator with the platform's cell models and ``-nospecify``,
starting from X. That netlist was synthesized before the third stage of the
reset synchronizers, and the bench had neither the timed status captures, the
scan-mode resets nor the checks of the fourth edge after a reset. These have
run on the RTL only, in Verilator and in the four-state simulator. The
platform's Verilog models clock their flip-flops through the delayed signals
of ``$setuphold``, which Verilator does not drive, so Verilator cannot run the
netlist with them. Sign-off builds its own cell models from Liberty for that.
In the whole run of runs/signoff_2.rst its gate-level check passed all eleven
runs on the synthesized and the final netlist of commit cc6feac, with the
present bench.
The routed netlist has not been simulated here.

Equivalence with the RTL
------------------------

Sign-off's rtl check compares the final netlist with the RTL register by
register. On the signed-off layout it leaves 2,443 of its 44,400 compare
points undecided, and these rest on 20,000 random cycles. All of them are
register bits of the arithmetic.

=================  ==================================================  ======
Unit               Registers                                           Points
=================  ==================================================  ======
``u_tensor``       gradients, their squares and products, the box          718
                   sum histories, J11, J22 and J12
``u_steer``        products for D, the square root's remainders,           303
                   the anisotropy and direction products, a, b and c
``u_weights``      the weights and the pair products                     1,138
``u_accumulate``   the group sums, num and den                             284
Total                                                                    2,443
=================  ==================================================  ======

The project's equivalence job (``make eq`` with the final netlist) proves
that the same netlist, from any power-up state and with ``scan_en`` held at
0, acts at every output and every SRAM pin as the RTL does from some
power-up state. It left no compare point open and passed in 22 s. The
proof treats the registers of the netlist as a whole and does not pair them
one by one. It therefore covers the registers above through what they drive
at the outputs and the SRAM pins, and says nothing of a register bit that no
output reads.

Scan chain flush
----------------

``make scan-flush`` shifts a random pattern through each of the 16 chains of
the final netlist in the four-state simulator, with the kit's cell models and
no timing. Both clocks run at the 100 MHz shift rate with ``scan_en`` and
``scan_mode`` high. Each chain must deliver its pattern after exactly the
length that the flow's chain report gives, and every scan flip-flop of the
netlist must lie on a chain. On a final netlist with 14,217 flip-flops on
chains, all 16 chains delivered 128 of 128 bits: the 15 chains of 939
flip-flops on ``clk`` and the chain of 132 on ``ring_clk``. The run took about
3 s. With one scan link tied low (``make scan-flush-fails``) chain 13 gave 60
of 128 bits wrong, and the check failed.

Not covered here
----------------

Scan shift is verified by its own simulation, not by this bench. The macro
model's overwrite (finding 1) is shown by the comparisons above, not by a
separate test of two writes to one address.

Release 1.1
-----------

Release 1.1 passes a frame with ``STRENGTH = 0`` through. In release 1.1
(commit 5bc4959) its RTL, model, case generator, bench and unit vectors
were a patch (``eco/bypass.patch``) on the release 1.0 sources, which
``make eco-src`` applied to a copy in ``build/eco/src``. From release 1.2
the patch is folded into the sources, and the bench and cases are locked
as release 1.1 left them, so the ``make eco-*`` targets named below belong
to that commit. The copy's cases are written there by its own generator
from the patched model. Of the release's cases only ``config`` and
``arith`` change, in their ``STRENGTH = 0`` frames (frame 2 of ``config``
and frame 4 of ``arith``) and in those frames' flags. ``make eco-src``
lists the changed and new files.

The bench of the copy reads the copy's cases through the define
``CASE_FOLDER`` and has a twelfth run, ``bypass``:

* a 16 x 8 flat field of 100 and a 16 x 8 frame of random pixels, both at
  ``STRENGTH = 0``;
* three 48 x 24 frames at ``STRENGTH`` 16, 0 and 16, the last two sent with
  one idle cycle after the frame before, so that each TUSER beat waits at
  the head of the input FIFO while the frame ahead is flushed, and each
  ``STRENGTH`` written during the frame before.

Every frame at ``STRENGTH = 0`` carries a flag in its frame record, and for
such a frame the bench also compares each output pixel with the input beat
at the same position, border pixels included, independently of the model.
The ``bypass`` run fails if a TUSER beat of an unblanked frame was taken
after the frame ahead was flushed, if the input never stalled, or if not
every pass-through output was compared.

The model tests add four cases at the boundary between ``STRENGTH`` 0 and
1: pass-through of flat, random and binary frames at several clamp and eps
settings and both window sizes; the larger of a and c at least 16 for
``STRENGTH`` 1 to 63 over every anisotropy and direction; ``STRENGTH = 1``
frames equal to the release 1.0 arithmetic and not passed through; and a
stream at ``STRENGTH`` 16, 0, 16. In the unit vectors of the weight array
the vectors with a = c = 0 now expect the release 1.1 weights.

``make eco-bench`` runs the twelve runs of the copy in Verilator and in the
four-state simulator, and ``make eco-model`` runs the model tests.
``make eco-bench-fails`` builds three damaged copies of the patched weight
array, one with the decode removed, one with it inverted and one that takes
the decision of the step before, and passes only when the runs ``config``,
``arith`` and ``bypass`` fail on each. The late decision errs only at the
first pixel after a change of strength, and each run caught it there. With
the decode removed or inverted the ``bypass`` run stops at its twentieth
error inside its second frame, before the unblanked frames. The results are
recorded in runs/eco_bypass.rst.

Release 1.2
-----------

Release 1.2 keeps release 1.1's function bit for bit: the bench
(``tb/skd_tb.sv``), the SRAM model and the cases are locked as release 1.1
left them, and sign-off's lock check compares them with the locked copies.
Its RTL changes are the three circular buffers of the specification's
section Power. They are judged by:

- the locked bench, all twelve runs, in Verilator and the four-state
  simulator (``make bench``), and sign-off's bench, coverage and mutant
  checks;
- the delay line's unit bench ``tests/unit/delay_tb.sv``, written from the
  delay's behaviour at its ports before the circular buffer was written and
  run on the shift register first. It compares ``out_valid`` every cycle
  and ``out_data`` whenever ``out_valid`` is 1 with a reference queue, at
  five parameter sets (27 x 87, 12 x 2, 4 x 0, 5 x 3, 1 x 1) and two seeds,
  in sections for pointer wrap (full load for 20 times the depth), stall
  (gaps around the depth), bubbles (random and periodic valid patterns),
  reset in a frame (one to depth + 3 cycles, with data in flight), valid
  during reset, and scan shift (``scan_en`` high with random traffic, then
  a reset, after which traffic must come out right). Each section must
  compare items, and the run fails on none;
- ``tests/unit/delay_fails.sh``, which builds damaged copies and passes only
  when each fails the unit bench on both parameter sets and seeds: one
  stage too many, a data bit dropped, reset ignored (wrappers at the
  ports), and, edited inside the circular buffer, the read pointer not
  reset, the read or write pointer moving every cycle, one row too few, and
  every row written on each step. A copy that scrambles the outputs only
  while the bench claims nothing must pass, and a copy that does not build
  counts as broken;
- the tensor and steering unit benches of ``tests/unit/run.sh``, which
  cover the other two buffers at both window sizes.

``make unit`` runs the unit benches and the damaged copies, and CI runs it.

The own checks of the release add the absolute power figures (quarter load
at most 17.4 mW and 90% of run 0's, idle at most 3.9 mW, beside the ratios)
and the mean clock arrivals at SS, TT and FF within 5 ps of release 1.1's
(``make check-arrivals``, which fails on a reference shifted by 6 ps). The
views' check holds the same arrivals and compares the abstract with release
1.0's.

Release 1.3
-----------

Each layout of the main line is judged at two points, 1.35 GHz (740.7 ps)
and 1.5 GHz (666.6 ps). ``make checks`` runs the own checks of the final
layout. Only the power check depends on the period, so it alone runs at both
points. The others read the netlist or the layout, count cycles in a
simulation with zero-delay cells, or clock the design at the shift rate, and
run once.

.. list-table::
   :header-rows: 1
   :widths: 18 38 22 22

   * - Check
     - Bar
     - Points
     - Damaged copy that must fail
   * - ``check-cells``
     - SLVT at most 35% of cells, at least 90% of flip-flops behind a clock
       gate
     - once, from the netlist
     - every cell SLVT
   * - ``scan-flush``
     - each of the 16 chains delivers its pattern after exactly its length
     - once, at the 100 MHz shift rate
     - one scan link tied low
   * - ``reset-state``
     - no control output unknown after reset, on the RTL and the netlist
     - once, with ``clk`` at 740.7 ps
     - ``m_axis_tuser`` undriven
   * - ``power-ratios``
     - quarter load and idle at most 40% and 15% of full load, and at most
       12.9 and 2.9 pJ a cycle, with quarter load at most 90% of run 0's
       energy a cycle
     - both
     - the idle run replaced by the full load's, and every power figure
       doubled
   * - ``check-arrivals``
     - mean clock arrival at the registers within 5 ps of release 1.1's at
       SS, TT and FF
     - once, with the constraints at 740.7 ps
     - the reference moved 6 ps later and 6 ps earlier, each clock and
       corner failing against one of them
   * - ``check-floorplan``
     - outline, utilization, keep-out, pins, macros, scan chains and layers
     - once, from the DEF
     - ``clk`` moved to the south edge

The scan part of ``check-floorplan`` requires that exactly the registers of
the five reset synchronizers of the top level (``u_core_reset_sync``,
``u_input_reset_sync``, ``u_output_reset_sync``, ``u_ring_reset_sync`` and
``u_ring_port_reset_sync``) stand off the chains, whatever the flow's scan
exclusion matches. It fails on any other register on no chain, spares apart,
on a register of the five on a chain, on one of the five with no register off
the chains, and on a flip-flop outside them that was not swapped. On a placed
layout made with the earlier exclusion pattern ``*reset_sync*``, which also
matched the crossings' synchronizers ``u_config_crossing.u_reset_sync`` and
``u_ring.u_status_crossing.u_reset_sync``, it failed::

  FAIL scan chains: 16 chains of 132-941 flip-flops, 12 reset synchronizer registers outside; 4 flip-flops outside the five reset synchronizers on no chain, such as u_config_crossing.u_reset_sync.stage\[0\]$_DFF_P_

At each point the three power runs of the bench (``workload``, ``quarter``
and ``idle``) are simulated on the final netlist with ``clk`` at that point's
period, and the power session reads the functional constraints with
``core_period`` set to the same period. The session fails if ``clk`` has any
other period. Both points read one extraction. The check prints the
standard-cell power of each run and its energy a cycle (power times period).
The quarter-load and idle bars are energies, because release 1.2's bars of
17.4 and 3.9 mW hold only at 740.7 ps. Run 0's quarter load (19.427 mW,
simulated at 740.7 ps) is compared as 14.390 pJ a cycle.

The period in the power session's constraints changes the figures, even
though the simulation annotates every pin. The idle run simulated at 666.6 ps gave 3.347 mW with
the constraints at 666.6 ps and 3.030 mW with them at 740.7 ps, and its
clock and sequential groups grew by about 11%, the ratio of the two periods.
The other checks were tried at 666.6 ps on the same layout: the mean
arrivals equal those at 740.7 ps at all three corners, and the reset check
passes on the RTL and the netlist.

``make checks`` on release 1.2's layout (commit bd01af3) passed and printed
these figures:

================================  ================  ================  ==============
Run                               740.7 ps          666.6 ps          Limit
================================  ================  ================  ==============
full load                         42.986 mW,        47.192 mW,
                                  31.840 pJ         31.458 pJ
quarter load                      15.556 mW,        17.181 mW,        12.9 pJ, 40%
                                  11.523 pJ, 36.2%  11.453 pJ, 36.4%
idle                              3.030 mW,         3.347 mW,         2.9 pJ, 15%
                                  2.244 pJ, 7.0%    2.231 pJ, 7.1%
quarter load against run 0        80.1%             79.6%             90%
================================  ================  ================  ==============

Sign-off's full load at 740.7 ps on that layout is 42.57 mW (31.5 pJ), from
its own extraction and activity. The simulator rounds each half period to
1 ps, so the runs clock at 740 and 666 ps, and the energies are given at the
nominal periods. The same run gave 16.8% SLVT cells, 96.3% of flip-flops
behind gates, 16 of 16 chains flushed, both reset checks passing, arrivals
within 2.3 ps of release 1.1's and the floorplan check passing.
``make power-ratios-fails`` failed both damaged copies at both points. With
every figure doubled the ratios stay at 36.2% and 7.0% (36.4% and 7.1% at
666.6 ps), and the energies fail at 23.0 and 4.5 pJ (22.9 and 4.5 pJ), as
does the comparison with run 0.

Release 1.4
-----------

Release 1.4 is release 1.3's RTL in a new layout that carries spare cells
(the specification, section Spare cells). The bench, the cases and the
constraints are unchanged, so the function, the port timing and the
workload are judged as in release 1.3. The spares add checks of three
kinds. The own checks must tell spares from the design's registers, the
spares are checked against their table and their reach, and a trial
metal-only ECO qualified the ECO stage.

The floorplan check, the scan flush, the cell check and the route checks
count flip-flops, chains, thresholds or unclocked pins. Each takes a
register for a spare only when it is named ``spare_`` and a TIELO drives its
clock pin, and says how many spares it skipped. A register with only one of
the two marks is a finding, so a spare that was wired into the design, or a
design register that lost its clock, cannot hide behind the other mark.
Each check must fail on two damaged copies of the release layout or
netlist, in which the spare flip-flop ``spare_R00_flop_0`` is clocked from a
design flip-flop's clock net (untied) or has lost its ``spare_`` prefix
(misnamed). The failure must name that flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - With spares
     - Damaged copies that must fail
   * - ``check-floorplan``
     - the chains hold every scan flip-flop but the spares, whose count is
       reported
     - ``check-floorplan-spares-fails``, untied and misnamed
   * - ``scan-flush``
     - every scan flip-flop of the netlist but the spares lies on a chain,
       and each of the 16 chains delivers its pattern after exactly its
       length
     - ``scan-flush-spares-fails``, untied and misnamed
   * - ``check-cells``
     - the SLVT share counts every cell, spares included, and the gated
       share counts the clocked flip-flops alone, with the spare flip-flops
       and gates listed apart
     - ``check-cells-spares-fails``, untied and misnamed
   * - ``check-route``
     - the pins of spare registers are taken off the unclocked pins
     - ``check-route-spares-fails``, untied and misnamed, each damaged in
       the routed database

Two checks cover the spares themselves:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Bar
     - Damaged copy that must fail
   * - ``check-spares``
     - every cluster of the table stands in the layout with exactly the
       cells of its row, named by cluster, kind and index, and every spare
       is fixed in place. Every register of the design lies within 15 um
       (Manhattan) of the mean place of a logic cluster's cells and within
       40 um of a register cluster's.
     - ``check-spares-fails``: the layout without the logic cluster that
       alone is within reach of the most registers, judged against the
       table with and without that cluster's row, which must fail the
       logic reach both times and the cluster check against the full
       table
   * - ``check-spare-table``
     - the committed cluster table equals the table that the floorplan
       gives
     - ``check-spare-table-fails``: the table with cluster ``L00`` moved by
       1 um

The trial metal-only ECO was judged by these checks on its own database and
netlist. It is part of neither the build nor CI, and runs at the commit
that the specification, section Metal-only changes, names.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Bar
     - Result
   * - the stage's own timing
     - every touched path at least +6 ps in setup at SS and hold at FF at
       740.7 and 666.6 ps, and in hold at FF in shift
     - least after the change: +316.8 and +242.7 ps setup, +25.8 ps hold in func and shift
   * - ``make metal-eco-fails``
     - the stage refuses a patch whose buffer, taken six clusters beyond
       the nearest, leaves a touched path below +6 ps at 666.6 ps
     - refused, touched path -22.2 ps at 666.6 ps (+23.4 ps before)
   * - ``scan-flush``
     - with the chain report that the stage rewrote, the chain that takes
       the clone is one flip-flop longer and every chain delivers its
       pattern
     - 16 chains, chain 1 at 942, no bit wrong
   * - ``check-cells``
     - the clone counts among the clocked flip-flops behind a gate, and the
       gated share stays at least 90%
     - 13,741 of 14,263 (96.3%)
   * - hold at FF
     - at least +6 ps at both points in func and shift, by sign-off
     - +11.4 ps at both points
   * - equivalence
     - the trial's netlist, spares included, equal to the unchanged RTL
       in the project's equivalence job
     - the project's job ended INCONCLUSIVE (a listed miss); sign-off's equivalence check proved the netlist against the synthesized one with no point open
   * - sign-off's frozen check
     - base layers, ports, pins, pin order and outline kept, and M8, M9,
       V7 and V8 unchanged against the base layout, with no cell added,
       removed, moved or resized, at both points
     - 0 changes in all nine items, cells_added, removed, resized and moved 0, nets_rerouted 9

The trial exercises a buffer that splits a net's loads and a register
clone behind an existing clock gate. The stage's enable and reset
expansions, the ``nearest`` scan enable, named spares and inverter pairs
were run only on development patches, whose mapping, routing and timing
were seen but whose function was not simulated, so they are not covered by
a test.

Release 1.5
-----------

Release 1.5 makes an output of 4,095 mean exactly that the input pixel was
4,095 (the specification, section Clipped highlights), and the 7x7 macro
carries it. Its RTL, model, bench changes and cases are a patch,
``eco/highlight.patch``, which ``make highlight-copy`` applies to a copy of
the main line's sources in ``build/highlight``, together with the copy's
design description for each sign-off point. The main line's bench and cases
stay locked and judge the base, which keeps release 1.4's function. The
sign-off configurations ``skd_highlight`` and ``skd_highlight_1500`` and
the own checks of the 7x7 macro's layout read the copy's bench and cases.
CI runs sign-off's lock, design and bench checks on the copy, synthesizes
it, runs the flow on it through detailed routing with the route checks,
runs the floorplan and spare checks on its placed layout, and runs the
project's equivalence job on its routed netlist.

The highlight run
~~~~~~~~~~~~~~~~~

The copy's bench has twelve runs, as the locked one does. A run
``highlight`` takes the place of the second ``gaps`` run (seed 2), and
``gaps`` with seed 1 stays. The new run reads its own case and keeps the
check of ``gaps`` that backpressure must reach ``s_axis_tready``. Its
frames are written from the rule and hold:

- a flat clipped area, a clipped edge against a dark area and an isolated
  4,095,
- single pixels of 4,092 to 4,094 inside a clipped area, which release 1.4
  could round up to 4,095,
- clipped pixels in the first and last column and row of a frame and at the
  first pixel after the start of frame,
- frames at ``STRENGTH`` 0, 1 and 63.

These frames are sent with random input gaps and random TREADY. A core
reset then cuts a frame while a clipped pixel is in flight between the
centre register and the output, and the bench fails if none is. The next
frame is offered in the first cycle after the reset, and its first pixel is
clipped. Every output beat is compared with the copy's model, as in every
other run.

Faults
~~~~~~

Sign-off draws its mutants from expression text and would seldom hit the
new lines, so both configurations declare the change's own faults as
``[[fault]]`` entries. Each is a patch on the copy's RTL, and each must make
the bench fail.

=============================  ==================================================
Fault                          Change to the copy's RTL
=============================  ==================================================
flag stuck at 0                no result is forced to 4,095
flag stuck at 1                every result is forced to 4,095
flag one stage early           seven flag flip-flops, so the flag meets the result
                               of the centre before its own
flag one stage late            nine flag flip-flops, so the flag meets the result
                               of the centre after its own
detect of 4,094                the flag is set for a centre of 4,094 instead of
                               4,095
unflagged 4,095 kept           no clamp, so an unclipped result of 4,095 leaves
                               as 4,095
=============================  ==================================================

Model tests
~~~~~~~~~~~

The copy's model applies the rule in both the step-by-step arithmetic and
the numpy path, and each new test holds the two equal. The tests run as the
main line's do, from the copy's ``model`` folder. The centre weight test
changes as given in the table of section Model tests, and four tests are
added.

=====================================  ===============================================
Test                                   Checked result
=====================================  ===============================================
clipped centre leaves at full scale    an isolated 4,095 and a clipped edge against a
                                       flat 600 at ``STRENGTH`` 1, 4, 16 and 63: release
                                       1.4 gave less than 4,095 there, and the model
                                       gives 4,095 at every clipped pixel and release
                                       1.4's result elsewhere. A 4,095 impulse at
                                       s = 63/16 leaves as 4,095.
unclipped centre stays below full      pixels of 4,092 to 4,094 in a flat clipped area,
scale                                  two of them in the frame's corners: release 1.4
                                       gave 4,095 for 5, 5, 3 and 0 of the six at
                                       ``STRENGTH`` 1, 2, 16 and 63, and the model gives
                                       each the smaller of release 1.4's result and
                                       4,094
rule keeps every other result          textured, nearly clipped and random frames at
                                       five strengths: 4,095 where the input is 4,095,
                                       and the smaller of release 1.4's result and 4,094
                                       elsewhere
strength 0 passes highlights through   at ``STRENGTH`` 0 the output equals the input,
                                       clipped and near-clipped pixels included
=====================================  ===============================================

Changed expected outputs
~~~~~~~~~~~~~~~~~~~~~~~~

The copy's generator writes every case again from the patched model. The
input beats and frame records stay as they were, and only expected output
pixels change. ``make highlight-beats`` (``scripts/highlight_beats.py``)
runs the main line's generator with the filter replaced by the pixel
itself, which pairs each expected output with its centre input exactly as
the cases place it, malformed, cut and reset frames included. It fails
unless the beat and frame files of both folders are equal, every changed
output equals 4,095 where the centre is 4,095 and the smaller of the main
line's output and 4,094 elsewhere, with TUSER and TLAST unchanged, and no
output that the rule changes was left as it was. It found every change
explained by the rule:

==============  ==============
Case            Changed beats
==============  ==============
``arith``       290
``sizes``       68
``workload``    29
``reset_core``  21
``gaps``        12
``reset_ring``  7
``malformed``   5
``config``      3
``bypass``      0
all             435 of 80,864
==============  ==============

The ``workload`` change is why the own power runs of the 7x7 macro's
layout must use the copy's cases.

Checks of the layout
~~~~~~~~~~~~~~~~~~~~

``make highlight-checks`` runs the own checks of section Release 1.3 and
the floorplan and spare checks on the 7x7 macro's routed layout after its
ECO round, with the copy's RTL, bench and cases and the flow's chain report.
``make highlight-checks-fail`` runs their damaged copies on the same layout,
and each must fail. Both ran on the layout of the record "Crossings
mended".

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Bar
   * - ``check-cells``
     - SLVT at most 35% of cells, spares included, and at least 90% of
       clocked flip-flops behind a gate, with the spares apart
   * - ``scan-flush``
     - each of the 16 chains delivers its pattern after exactly its length
   * - ``reset-state``
     - no control output unknown after reset, on the copy's RTL and the
       final netlist
   * - ``power-ratios``
     - as in release 1.3, with the copy's ``workload``, ``quarter`` and
       ``idle`` runs
   * - ``check-arrivals``
     - mean clock arrival within 5 ps of release 1.1's
   * - ``check-floorplan``, ``check-spares``
     - as for the base, on the 7x7 macro's layout, the scan rule of section
       Release 1.3 included

Sign-off judges the layout with ``skd_highlight`` at 740.7 ps and
``skd_highlight_1500`` at 666.6 ps: the copy's twelve runs on the copy's
RTL (the ``highlight`` run among them), gate simulation on the copy's
synthesized and final netlists, coverage, mutants, the six faults, the
frozen check against release 1.0's ports, pins, pin order and outline, and
every layout and timing check.

Equivalence
~~~~~~~~~~~

Sign-off's equiv check compares the final netlist with the copy's
synthesized netlist, and its rtl check compares it with the copy's RTL. The
project's own equivalence job (``make highlight-eq``) compares the macro's
routed netlist after the ECO round with the copy's RTL, with the copy's
synthesis hints, and CI runs it on the netlist of the flow's detailed route.
Only a proof passes. On the layout of the record "Crossings mended" it
ended EQUIVALENT.


Release 1.6
-----------

The 5x5 derivative ``skd5_top`` (the specification, section 5x5 derivative)
is release 1.5's copy elaborated with the define ``SKD_KERNEL=5``. It shares
the copy's RTL, bench and model in ``build/highlight`` and has its own
expected outputs, faults, layout and checks. Sign-off judges it with
``signoff/skd5.toml`` at 740.7 ps alone. The define stands in the
derivative's design description, so sign-off's bench, gate simulation,
coverage, mutants and faults all elaborate the 5x5 window, while the bench
instantiates ``skd_top`` as it does for the 7x7 macro (review finding 39).

Bench and cases
~~~~~~~~~~~~~~~

The bench is the copy's, unchanged. It has the twelve runs of release 1.5, the
``highlight`` run among them, with every check and stimulus as locked, and
only the expected outputs differ. Make runs the copy's generator at R = 2,
which builds every case again from the same stimulus and fails unless the
beats and frame records that it writes equal the copy's files byte for byte.
It writes the cases, with the model's outputs at R = 2 and release 1.5's rule,
into ``build/skd5/cases``, and the bench reads them through ``CASE_FOLDER``.
The main line's cases and the copy's stay as they are.

The generator asserts at R = 2 what it asserts at R = 3 (review finding 41).
In ``arith`` the disc whose rim saturates q at zero must do so at both radii,
and in ``bypass`` the two corner pixels of each frame must tell the
pass-through from the filtered result at both radii. Where a branch is not
reached or a mutant survives at R = 2, the derivative's cases gain a frame or
a case and never lose one, within the twelve runs, and every run and check is
kept.

Model tests
~~~~~~~~~~~

The expected outputs at R = 2 have no reference but the model, so its tests
at R = 2 check results that do not come from the model's own sums. They run in the copy's ``model`` folder
before the cases are written, and each holds the numpy path and the
step-by-step arithmetic equal.

=====================================  ===============================================
Test                                   Checked result
=====================================  ===============================================
flat area                              a flat frame of 0, 1, 2,047, 4,094 or 4,095
                                       returns its value at ``STRENGTH`` 0, 1, 16 and 63
impulse                                an impulse of 4,000 at ``STRENGTH`` 1 has D = 0,
                                       so a = c = 16 and b = 0, each pair's weight is
                                       TABLE[dx^2 + dy^2] (31,379 for (1, 0) to 23,170
                                       for (2, 2)), den = 692,460, and the centre gives
                                       189 (113 at R = 3). At ``STRENGTH`` 0 the
                                       impulse passes through.
one-pixel line                         a vertical line of 1,000 at ``STRENGTH`` 16,
                                       ``CLAMP`` 32 and ``EPS`` 0 gives a = 384, b = 0,
                                       c = 128, weights from 23,170 for (0, 1) down to
                                       128 for (2, 2), num = 95,492,000,
                                       den = 165,998 and 575 on the line, and the
                                       horizontal line the same. At ``STRENGTH`` 0 both
                                       pass through.
outer ring at zero                     on random, noisy, disc and edge frames at four
                                       settings, the result at R = 2 equals the 7x7
                                       sums with every pair outside the 5x5 window
                                       weighted 0, and differs from the result at R = 3
q saturation                           the case of review finding 41 gives q(1, 1) = -1,
                                       saturated to 0 with weight 32,768, inside the
                                       5x5 window
=====================================  ===============================================

Faults
~~~~~~

The ``[[fault]]`` entries of ``signoff/skd5.toml`` are release 1.5's six
(section Release 1.5, Faults), shared through the copy's RTL, and three of the
5x5 window. Each is a patch on the copy's RTL, and each must make the bench
fail on the derivative.

=============================  ==================================================
Fault                          Change to the copy's RTL
=============================  ==================================================
window one row off centre      the delay line carries rows 2 to 6 of the column
                               vector in place of 1 to 5, so the window is
                               centred on row y - 2 of the step instead of y - 3
window one column off centre   the filter window holds ``KERNEL`` columns in
                               place of R + 4, so its centre is two steps behind
                               the newest column instead of three (review
                               finding 40)
pair left out                  the pair (1, 0) is left out of both sums, its
                               products from num and its weight from den
=============================  ==================================================

Sign-off's coverage and mutants run on the elaborated RTL of the derivative
with the bars of the 7x7 macro, and its gate-level check runs the twelve runs
on the synthesized and final netlists.

Checks of the layout
~~~~~~~~~~~~~~~~~~~~

``make skd5-checks`` runs the own checks of section Release 1.3 and the
floorplan and spare checks on the routed layout after its ECO round. It gives
them the copy's RTL and bench with the define, the cases at R = 2 and the
spare table of the derivative. ``make skd5-checks-fail`` runs their damaged
copies on the same layout, as for the 7x7 macro, and each must fail.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Bar
   * - ``check-cells``
     - SLVT at most 35% of cells, spares included, and at least 90% of
       clocked flip-flops behind a gate, with the spares apart
   * - ``scan-flush``
     - each of the 16 chains delivers its pattern after exactly its length
   * - ``reset-state``
     - no control output unknown after reset, on the copy's RTL with the
       define and on the final netlist
   * - ``power-ratios``
     - at 740.7 ps alone, with the copy's ``workload``, ``quarter`` and
       ``idle`` runs on the cases at R = 2, quarter load and idle at
       most 40% and 15% of full load
   * - ``check-floorplan``
     - the frozen outline and utilization, the keep-out box of fixed size,
       pins, macros, chains and layers, against the settings of the derivative
   * - ``check-spares``, ``check-spare-table``
     - every register within 15 um of a logic cluster and 40 um of a
       register cluster, and the committed table equal to the one that the
       floorplan gives

The arrival check is left out, since the derivative holds no arrival band.
Its mean clock arrivals at SS, TT and FF are reported for the integration
notes instead.

Equivalence
~~~~~~~~~~~

Sign-off's equiv check compares the final netlist with the synthesized one,
and its rtl check compares it with the copy's RTL elaborated with the define.
The project's own equivalence job (``make skd5-eq``) compares the routed
netlist with the same RTL, with the define given to its reference, and only a
proof passes.

CI runs sign-off's lock, design and bench checks on the derivative, its
synthesis, its flow through detailed routing with the route, early and
floorplan checks, and its equivalence job, and ``make signoff`` builds and
signs it off with its own checks (review finding 40).
