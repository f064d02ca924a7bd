Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added three cases (rows 15 to 17). Each row gives
the failing case, its severity, the fix now in the specification, and the
test or run that covers it. A covering run named here is one of the
testbench's runs (doc/verification.rst) or a flow or sign-off run (runs/).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The platform's SRAM model ORs each write into the stored word and
       starts as X, so no line buffer could hold a row.
     - high
     - The project's own macro model overwrites and gives X except after a
       read. It is named as the macro's model for sign-off.
     - Every bench run compares each pixel with the model, so a wrong line
       buffer fails all of them.
   * - 2
     - eps entered after the data-dependent shift gave a_n = 0.889 for
       J11 = 2^15, 2^20 and 2^30 with J22 = J12 = 0 and eps = 4,096.
     - medium
     - eps is added to the exact trace, and the trace is shifted with the
       other terms.
     - Model test over contrast for one edge; bench run ``arith``.
   * - 3
     - TUSER on the first pixel of every line.
     - low
     - TUSER marks the first pixel of the frame only.
     - Output framing checks in every bench run.
   * - 4
     - gx = gy = 8,000 at all taps wraps a 16-bit J12 after the shift and
       steers along the wrong diagonal.
     - low
     - J12 is 17-bit signed after the shift.
     - Model test at the extreme gradient; bench run ``arith``.
   * - 5
     - Four of the seven tensor window columns had no load.
     - low
     - The tensor window holds the three columns that the Sobel reads.
     - Synthesis report (no unloaded window registers).
   * - 6
     - A core reset clears the update flag detector while a ring update
       toggles the flag, so the new configuration is never captured.
     - high
     - Each crossing's receiver is reset by the sender's reset,
       synchronized to the receiving clock.
     - Bench run ``reset_core`` (a ring update in each cycle of a core
       reset).
   * - 7
     - The next frame's strength reached the last 33 pixels of the current
       frame at the minimum vertical blanking.
     - high
     - A start-of-frame marker travels with the valid bit, and each stage
       loads its own copy of the fields.
     - Bench run ``config`` (strength change at minimum blanking).
   * - 8
     - A one-cycle TVALID gap lost the SRAM read word in the unpacker.
     - medium
     - The unpacker captures on the read strobe delayed by one cycle,
       independent of window steps.
     - Bench run ``gaps``.
   * - 9
     - A synchronously reset TREADY let a beat transfer at the first edge
       after rst_n fell.
     - medium
     - TREADY, ``m_axis_tvalid`` and ``ring_sdo`` are forced low by the
       asynchronously asserted synchronized reset.
     - Bench run ``reset_core`` (reset in every phase of a transfer).
   * - 10
     - A registered ``m_axis_tready`` halved the throughput.
     - high
     - TREADY enables the output register and FIFO read in the same cycle.
       Only the credit return is registered.
     - Bench run ``workload`` (``pixels_per_cycle``); output port timing in
       mode ``func``.
   * - 11
     - The macro's Liberty charges 1.345 pJ on every clock edge, 3.6 mW a
       macro at 1.35 GHz.
     - medium
     - ``skd_sram`` gates the macro clock to access cycles.
     - Sign-off power and IR figures.
   * - 12
     - The core was sized before the scan swap and with the Liberty macro
       area, which ran it at 65.4%.
     - medium
     - The core is sized from the netlist that enters placement, with the
       LEF macro area.
     - The floorplan check on the placed design.
   * - 13
     - SRAM inputs need 63 ps of hold with derate and uncertainty, above the
       35 to 44 ps clock-to-output of an SDFH register at FF.
     - low
     - Macros are clocked early where setup allows, and rows at the pin
       channels are kept for hold buffers.
     - Fast-corner hold in the flow and in sign-off.
   * - 14
     - ``KERNEL`` = 5 saves about a quarter of the cells, not a third.
     - low
     - The plan states the expected saving.
     - Synthesis cell counts at both settings (runs/).
   * - 15
     - A ring update captured just after a frame start reached the stages
       that load late, so one frame mixed two configurations.
     - high
     - The pending configuration is copied into one frame register when the
       TUSER beat is accepted, and every stage loads from that register.
     - Bench run ``config`` (update in the cycles after a TUSER beat).
   * - 16
     - A ring reset asserted asynchronously into the core's pending
       configuration could clear some bits before an edge and others after
       it, giving a width of 7,936.
     - high
     - The ring reset reaches the core's receiver through a synchronizer on
       both assertion and release, so all bits reset at one ``clk`` edge.
     - Sign-off crossings check (reset scheme of the receiver), which
       passes in runs/signoff_2.rst once the core's and the ring's own
       control registers also take their reset from a third synchronizer
       stage; bench run ``reset_ring``.
   * - 17
     - An excess line arriving after a frame's status was published had no
       defined owner.
     - low
     - Beats dropped while waiting for a TUSER set ``EXCESS`` in the status
       of the frame that the TUSER starts, whatever the blanking.
     - Bench run ``malformed`` (nine lines of a frame of eight with long
       gaps).

Release 1.1 review
------------------

The plan of release 1.1, the pass-through at ``STRENGTH = 0`` made as a
functional ECO on the release 1.0 layout, was reviewed once, with the
requirements, the plan and the released implementation, for cases in which
the ECO gives a wrong result or cannot pass sign-off against the release
layout. Its findings are numbered 15 to 20 in that review's own order,
apart from rows 15 to 17 above. The runs named are recorded in
runs/eco_bypass.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The pair products are formed from the stage-2 weight register, so
       forcing only the output weights of a flat field of 100 gives
       den = 32,768 and num = 32,768 x 4,900, and the output clamps to
       4,095.
     - high
     - Bit 12 of the stage-1 terms a k^2 and c k^2 is set on a step with
       a = c = 0, so q is 4,096 or more before stage 2 and the weight and
       both product parts are 0.
     - Bench run ``bypass`` of the patched copy (a flat field of 100 and a
       frame of random pixels at ``STRENGTH = 0``, each output compared
       with its input beat as well as with the model); model test
       ``test_strength_zero_passes_through``.
   * - 16
     - A flag loaded at the frame marker never loads, and one taken from
       the steering's ``STRENGTH`` copy changes one step before the last
       pixel of the frame leaves stage 2.
     - high
     - The weight array decodes a = c = 0 for each step, which holds
       exactly when ``STRENGTH = 0``.
     - Bench run ``bypass`` (``STRENGTH`` 16, 0, 16 with no vertical
       blanking, each TUSER beat taken while the frame ahead is flushed);
       model test ``test_pass_through_follows_each_frame``. The runs
       ``config``, ``arith`` and ``bypass`` fail with the decode removed,
       inverted, or taken from the step before, the last at the first
       pixel after a change of strength (``make eco-bench-fails``).
   * - 17
     - One more flip-flop in a chain breaks the scan flush's count and the
       chain table.
     - medium
     - The decode is combinational: 9 decode cells and 6 OR gates, and no
       flip-flop.
     - Scan flush of the ECO netlist through all 16 chains; sign-off's
       frozen clock tree.
   * - 18
     - The release's ECO round, with a setup margin of 20 ps against
       +20.6 ps of slack, resizes and moves start cells and removes start
       buffers.
     - medium
     - The ECO stage locks every start cell and keeps it from repair,
       repairs hold on new nets alone and never setup, and removes only
       the fill that the new cells stand on.
     - Sign-off's frozen check (placement and clock tree kept) and the
       goals cells_moved, cells_resized and cells_removed of 0.
   * - 19
     - The lock rule was read as requiring a locked limits file for the
       ECO.
     - rejected
     - No change: ``signoff/skd_eco.toml`` includes the locked limits of
       the release, and the ECO's own targets stay in it as goals.
     - Sign-off's lock check of ``skd_eco``.
   * - 20
     - The abstract's obstructions follow the wires, so a new wire outside
       the release's obstruction would change the LEF that the SoC holds.
     - low
     - The ECO routes with blockages over the area that release 1.0's
       abstract leaves free, and each stage's abstract is compared with
       release 1.0's.
     - The comparison after each ECO stage and in ``make views``, which
       fails on a damaged copy with a rectangle added on M6 and M7.

Release 1.2 review
------------------

The plan of release 1.2, a new layout of release 1.1's function with less
standard-cell power in the held outline, was read once with the
requirements and the released implementation, for cases in which release
1.2 misses a target or breaks what must stay fixed. Its findings are
numbered 21 to 25. The runs named are recorded in runs/power_recovery.rst
and runs/release_4.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A new tree moves the mean clock arrival at the registers, to which
       the SoC balanced its tree and from which every port budget counts;
       the block's sign-off passes while the SoC loses the shift at its
       inputs.
     - high
     - The mean arrival of each clock at SS, TT and FF is held within 5 ps
       of release 1.1's. The ECO round trims it on the routed layout with
       sign-off's parasitics: buffers on the port's net for an early tree,
       the root's second buffer removed for a late one. Tree choices are
       compared at the clock tree stage and judged after the trim.
     - ``make check-arrivals`` in the own checks and the views' arrival
       part, each seen failing on references shifted by 6 ps. Run 0 (the
       release 1.1 flow on the folded sources) came out 10.2 ps early at
       SS and failed it; the trim took that layout within 2.8 ps.
   * - 22
     - A new route covers area on M2 to M7 that release 1.0's per-wire
       abstract leaves free and where the SoC may route.
     - high
     - From release 1.2 the abstract covers M1 to M7 over the whole macro,
       less M1 to M5 over the keep-out, and the threshold implant layers
       over the macro less the keep-out, since they too follow the cells;
       the integration notes give the area newly covered on each layer,
       which the SoC clears at the 1.2 drop.
     - The views' check against release 1.0's committed abstract and
       keep-out (pins, pin shapes, outline and keep-out equal, cover
       complete), which fails damaged copies with a hole on M6, an
       obstruction over the keep-out on M3 and a moved pin.
   * - 23
     - Release 1.0 derived from the new sources is not release 1.0: it
       would carry the new delay line and tree settings, and the locked
       release 1.1 bench fails its STRENGTH = 0 frames.
     - high
     - The main line holds the design under work; release 1.0 rebuilds
       from 58378c8 and release 1.1 from 5bc4959. Release 1.0's pins,
       outline, SRAMs, abstract and keep-out, and release 1.1's clock
       arrivals and power by group, are committed in reference/ with the
       script that extracted them.
     - The README's release table, sign-off's frozen check against
       release 1.0's pins and outline, and the release run of release 1.2
       on a fresh clone.
   * - 24
     - A cut in activity-driven power gives about a third of itself at
       quarter load, so quarter load misses 17.4 mW while full load meets
       its target, and a read multiplexer whose select moves every cycle
       switches in the idle cycles too.
     - medium
     - An idle target of 3.9 mW, so the tree ahead of the gates is cut as
       well: gates hold up to 128 bits, so 123 gates stand on the running
       tree instead of 555 (709 gates in all before, with the instantiated
       ones). Each circular buffer's read select moves only on a read.
     - ``make power-ratios`` on each candidate, with quarter-load and idle
       figures in mW beside full load and the quarter-load figure against
       90% of run 0's.
   * - 25
     - A read multiplexer of 87 bits and 27 rows costs about 0.4 points of
       utilization against the floorplan check's band of 62 +- 0.5, and a
       second such change leaves the band.
     - medium
     - Each change was sized by a trial synthesis first. The three circular
       buffers together cost 70 um2 (0.15 points), since the shift
       registers' inverters went with them; fewer, larger clock gates paid
       back 117 um2.
     - The floorplan check on each candidate: starting utilization 61.96%
       at the candidate's floorplan.
   * - 
     - Sign-off's frozen check has no keep-out item.
     - minor
     - The keep-out is held by the floorplan check and the views' check.
     - ``scripts/check_floorplan.py`` and the views' keep-out and cover
       parts.

Release 1.3 review
------------------

The plan of release 1.3, the 1.5 GHz speed grade of release 1.1's function
in the held slot, was read once with the requirements and the released
implementation, for cases in which release 1.3 breaks the locked bench,
leaves the utilization band or breaks the rebuild of an older release. Its
findings are numbered 26 to 28. The runs named are recorded in
runs/speed_grade.rst and runs/release_5.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Each cycle added between the step register and the output moves the
       locked bench's estimate of a frame's status publication one period
       later; at 666.6 ps a few added cycles fail its early status window
       (10 ns + T to 30 ns - T), and the SoC's firmware reads the same
       timing.
     - high
     - No cycle is added: the step-to-output latency stays 43 cycles and
       the latency 51 cycles beyond three line times. Run 0 failed no path
       after the flow's repair, so the RTL is release 1.2's and no logic
       moved between stages.
     - The locked bench at 666.6 ps in ``signoff run
       signoff/skd_1500.toml`` (lock, design, bench in CI; the whole run
       in the release run): latency 51, one pixel a cycle, status windows
       passed.
   * - 27
     - A capture register for each SRAM, added stages with their delay-line
       rows, or radix-2 recurrences each exceed the 242 um2 that the held
       outline leaves below the floorplan check's 62.5%.
     - high
     - The budget was divided before any change (runs/speed_grade.rst):
       synthesis at 666.6 ps takes 215 um2 (61.96 to 62.44%), and no
       structural change was made, since run 0 failed no path.
     - The floorplan check on the layout: starting utilization 62.44%.
   * - 28
     - With the period of the one locked limits file changed to 666.6 ps,
       release 1.2's own commit fails the lock comparison, and judged at
       666.6 ps its +21.3 ps becomes about -52.8 ps.
     - medium
     - A second locked limits file, equal except for the functional period
       of ``clk``, judges the speed grade (``signoff/skd_1500.toml``);
       ``signoff/skd.toml`` keeps release 1.2's limits and goals. Each
       main-line layout is signed off at both points; older releases are
       rebuilt from their own commits and judged by the limits committed
       with them.
     - Both configurations in the release run of release 1.3; the README's
       release table names each release's clock and limits.

Release 1.4 review
------------------

The plan of release 1.4, spare cells in the base of a new layout of release
1.3's function and a metal-only ECO stage qualified on it, was read once
with the requirements and the released implementation of release 1.3, for
cases in which the spares break the flow or an own check, miss a budget, or
leave the stage unable to make a real change later in metal only. Its
findings are numbered 29 to 33.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The scan stitch after the first global placement collects every cell
       with a scan-in pin, so a spare flip-flop with its clock tied low
       stops the flow. Created after the stitch but left unfixed, the
       spares are moved by the timing-driven placement that follows.
       Wherever they are created, the spare flip-flops fail the floorplan
       check, the scan flush and the route checks.
     - high
     - The spares are created after the stitch, in the hook after global
       placement, and set FIRM at once. The floorplan check, the scan
       flush, the cell check and the route checks skip a register only
       when it is named ``spare_`` and its clock is tied low, and either
       mark alone is a finding.
     - The flow's full run, ``check-floorplan``, ``scan-flush``,
       ``check-cells`` and ``check-route`` on the release layout, and their
       damaged copies with an untied and a misnamed spare:
       all pass on the release layout (216 spare flip-flops and 27 spare gates skipped), and every damaged copy fails naming ``spare_R00_flop_0``.
   * - 30
     - On a 20 um square grid the centre of a square is 20 um (Manhattan)
       from each corner cluster, and the line buffer's access registers at
       the south edge of the SRAM row lie about 24 um from the nearest
       cluster. A 15 um square grid needs about 95 clusters.
     - medium
     - A staggered grid over the block south of the macro row (rows
       14.09 um apart, 26.08 um along a row, alternate rows offset by half),
       whose top row stands along the macro row's south edge, reaches every
       point of that block within 13.57 um. The layout places registers in
       the strips beside the macro row and in its pin channels too, so 42
       clusters are added there, 108 logic clusters in all.
     - ``check-spares`` on the release layout, every register within 15 um
       of a logic cluster, and ``check-spares-fails`` with one cluster
       removed: every register within 14.86 um of a logic cluster and 38.76 um of a register cluster; the copy without L41, the only cover of 427 registers, fails.
   * - 31
     - A 12-bit register from one flip-flop a cluster takes 13 clusters,
       each bit clocked from a busy gate net or its own gate, and stitches
       across gated branches need hold delay cells, which the mix lacked.
       Release 1.1's patch, with four OR4, two OR3 and two NOR3 among its
       fifteen cells, would take 27 two-input gates over 4 to 6 clusters.
     - high
     - 27 register clusters of eight scan flip-flops, a clock gate of the
       design's type, two HB1xp67 delay cells and two ties, on a grid
       28.17 by 86.92 um with clusters added, within 40 um of every
       register. Logic clusters hold three- and four-input gates, AOI,
       OAI, XOR2 or XNOR2 and x2 and x4 buffers, and release 1.1's patch
       fits in six of them.
     - The trial's register clone, ``spare_R00_flop_6`` cloning ``u_steer.scale_s[11][4]`` behind ``clockgate$_99``, chain 1 from 941 to 942, and
       the mix table in the specification, section Spare cells.
   * - 32
     - Release 1.1's AND on each weight register's D pin added 28 ps. On
       release 1.3's worst register path (+24.5 ps) the same gate leaves
       -3.5 ps before any wire to a spare, and a metal-only change cannot
       resize a cell as release 1.3's ECO round did.
     - medium
     - The stage times each touched path from the chosen spare's place, at
       both points, and refuses a patch below +6 ps. Buffers in x2 and x4
       let a load be split in metal. The specification, section Metal-only
       changes, says where a change fits, with the slack by unit at both
       points, and that the arithmetic cones may need new registers or a
       base-layer release.
     - The trial's timing of its touched paths at both points, and
       ``make metal-eco-fails``, which must refuse a buffer taken six
       clusters beyond the nearest:
       least touched slack +242.7 ps setup at 666.6 ps and +25.8 ps hold at FF; the damaged patch refused at -22.2 ps.
   * - 33
     - A register needs a gated clock, a scan enable, a chain position and
       a rewritten chain report. Without the report the scan flush counts
       one flip-flop more than stitched, and a chain that grows from 940 to
       941 changes its inversion. An inverter-pair trial exercises none of
       this.
     - medium
     - The patch description carries registers with clock gate, enable,
       reset, scan enable and chain position, and the stage traces the
       chains and writes the chain report again. The trial adds a clone of
       a register behind the original's clock gate, stitched after it.
     - The trial's scan flush with the rewritten chain report, gated share,
       hold at FF, clock slew, arrivals and equivalence with the unchanged
       RTL:
       16 chains flushed, 96.3% gated, hold +11.4 ps, clock slew 40.2 ps, arrivals within 3.7 ps, equivalence proved by sign-off (the run record "Metal-only ECO trial").

Release 1.5 review
------------------

The plan of release 1.5, the rule for clipped highlights made in metal only
on release 1.4's base, was read once with the requirements and the released
implementation of release 1.4, for cases in which the change cannot be
verified, misses a timing goal, or leaves the rule inexact. Its findings are
numbered 34 to 38. The fixes are given as built. They differ from the plan
in one point: the force and the clamp act after the result register, on the
result's way into the output FIFO, so the flag has eight flip-flops, and
the first ORs of the detect stand beside the centre register. The
specification, section Metal-only changes, gives the slack that decided
this.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The locked bench knows only its own twelve test names, so
       ``+test=highlight`` ends as an unknown test, and the bench may have
       at most twelve runs and has twelve. Input gaps, random TREADY and
       the core reset belong to runs whose stimulus is locked. The
       workload's 49 clipped centres also change 29 of its expected
       outputs, so the own power runs on the ECO layout would fail against
       the main line's cases.
     - high
     - The patch changes the copy's bench as well. Its ``highlight``
       branch, with its own case file, input gaps, random TREADY and a core
       reset in mid-frame, takes the place of the second ``gaps`` run and
       keeps its checks. Sign-off of ``skd_highlight`` and
       ``skd_highlight_1500`` and ``make highlight-checks`` read the copy's
       bench and cases.
     - The ``highlight`` run on the copy's RTL (CI) and on the ECO netlists
       at both points (sign-off's bench and gatesim checks): passed in the
       closing runs of both configurations. The own power runs on the
       ECO layout passed with the copy's cases: full load 32.952 pJ a cycle
       at 740.7 ps and 32.551 pJ at 666.6 ps.
   * - 35
     - Seven flags on seven gated clocks make QN-to-D hops between gated
       branches, which the tree balances only coarsely, and add a sink 30
       to 50 um away to each gate's net. The trial's one such sink cost its
       neighbours 8 ps of hold, and the base holds +11.4 ps against a goal
       of +6 ps. The stage timed only the registers whose clock pin is on
       the touched net, not those below its buffers.
     - high
     - From the centre register to the result register the pipeline shifts
       in every cycle and never stalls, so the flag is a plain shift
       register without enable on ``clknet_leaf_89_clk``, the ungated leaf
       of ``u_normalize``'s valid bits, and the RTL copy is written the
       same way. Its eight flip-flops are those of one register cluster.
       Where a clock net gains a sink, the stage times every register below
       it, through buffers, inverters and clock gates.
     - The stage's timing at both points: the leaf gained eight sinks and
       the 23 registers below it were timed, the least touched hold is
       +16.8 ps at FF and the block's worst hold stays +11.6 ps. Sign-off's
       hold at FF in both configurations: +11.4 ps, as the base's.
   * - 36
     - Sign-off draws 50 one-bit mutants from about 2,800 lines of
       expression text. A flag one stage early or late is no such mutant,
       and the base's score sits at its bar.
     - medium
     - Six faults of the change are ``[[fault]]`` entries of both
       configurations, each a patch on the copy's RTL that the bench must
       fail: the flag stuck at 0 and at 1, one stage early and one stage
       late, a detect of 4,094, and no clamp of an unflagged 4,095.
     - Sign-off's fault check on ``skd_highlight`` and
       ``skd_highlight_1500``: 6 of 6 at both points. No mutant fell on the
       new lines at the default seed; at seed 3 one did and was caught.
   * - 37
     - A flat 4,095 area with a centre of 4,094 or 4,093 gives 4,095 in the
       model at the default configuration (2 num / den = 8,189.56), so tone
       mapping would still read a false saturation mark, and the planned
       case with a 4,094 centre tests exactly that.
     - medium
     - The rule is exact: an output is 4,095 if and only if the input was
       4,095. Every unflagged result is clamped to 4,094 at the point of
       the force, bit 0 cleared when bits 11 to 1 are all set, by three
       OR4, a NOR3 and a NOR2 on the result register's QN nets.
     - The ``highlight`` case's pixels of 4,092 to 4,094 inside clipped
       areas, the fault without the clamp, and the copy's model test of
       such pixels, where release 1.4 gave 4,095 for 5, 5, 3 and 0 of six
       at ``STRENGTH`` 1, 2, 16 and 63. ``make highlight-beats`` explains
       every one of the 435 changed expected beats (of 80,864) by the rule.
   * - 38
     - Spare flip-flops have only an inverted output, so a direct QN-to-D
       chain stores the flag inverted in every other register, while
       synthesis keeps register polarity so that sign-off pairs registers
       with the RTL. The trial's clone, without reset, already left the
       project's own equivalence job undecided.
     - medium
     - Each of the first seven hops takes a spare inverter, and the RTL
       copy is written as the same shift register. The eighth flip-flop's
       QN is the inverted flag, which the force takes, and one more
       inverter gives the true flag. Sign-off's equivalence was tried first
       on a one-flag development patch.
     - Sign-off's equiv check, run alone: PASS, 6 of 6, on the one-flag
       patch (45 s) and on the whole change (53 s), and its rtl check
       PASS, 7 of 7. The project's own equivalence job on the ECO netlist
       against the copy's RTL ended INCONCLUSIVE, with 438 registers
       without a partner, clock gates among them, and stands as a miss.

Release 1.6 review
------------------

The plan of release 1.6, the 5x5 derivative ``skd5_top`` as a second hard
macro in an outline of its own, was read once with the requirements and the
released implementation of release 1.5, for cases in which the derivative
cannot be elaborated, benched or verified as planned, or breaks without a
check seeing it. Its findings are numbered 39 to 41, with one minor note.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - ``KERNEL`` is a parameter of the package ``skd_pkg``, which nothing
       overrides at elaboration. Sign-off's bench overrides no parameter
       and instantiates ``skd_top`` as its device under test, so a top
       named ``skd5_top`` leaves gate simulation, coverage, mutants, faults
       and the power runs without a design, and a parameter set on the top
       alone leaves the bench comparing a 7x7 design with the outputs of
       R = 2.
     - medium
     - The package takes ``KERNEL`` from the define ``SKD_KERNEL``, set in
       the derivative's design description, and from 7 without it. The
       module stays ``skd_top`` through sign-off, and the hand-off views
       rename the macro to ``skd5_top``, each renamed view checked against
       the signed-off one but for the name. No RTL file is copied.
     - The derivative's bench and gate simulation at R = 2 in sign-off of
       ``signoff/skd5.toml``, which compare every output with the 5x5
       window's expected outputs. The main line's netlist checksums: with
       the define in the package, the main line's synthesized netlist kept
       its checksum (a24f00cb). The derivative's closing run passed bench
       (12 runs) and gatesim, and the same bench failed its workload run on
       the copy's RTL elaborated without the define.
   * - 40
     - The plan kept the derivative out of ``make signoff`` and CI, while it
       is built from the main line's files. ``FILTER_COLUMNS = RADIUS + 4``
       equals ``KERNEL`` only at R = 3, so rewriting it as ``KERNEL``, or a
       patch that stops applying, passes every main-line check and moves
       every output of the derivative by a column.
     - medium
     - The derivative is a level of ``make signoff``, with sign-off and its
       own checks, and of CI, with lock, design and bench, synthesis, the
       flow through detailed routing with the route, early and floorplan
       checks, and equivalence, within the 30-minute aim and with CI's time
       recorded by step.
     - CI on every landing and the release run. The fault with the filter
       window one column off centre is that rewrite
       (``FILTER_COLUMNS = KERNEL``), and the bench must fail it on the
       derivative. Sign-off's faults check caught it with the other eight.
       A CI dry run with the derivative's steps passed in 1,410 s.
   * - 41
     - The only stimulus for q saturated at zero is asserted at R = 3
       alone, and the model test's example uses the offset (3, 2), outside
       a 5x5 window, while q < 0 is reachable at R = 2 (``STRENGTH`` 1,
       ``CLAMP`` 63, cos2t 306 and sin2t -977 give a = 20, b = -16, c = 11
       and q(1, 1) = -1). The 7x7 copy caught 26 of 30 mutants, at the bar,
       so one more survivor at R = 2 fails the check.
     - medium
     - The case generator asserts for R = 2 what it asserts for R = 3. Where
       a branch is unreached or a mutant survives at R = 2, the derivative's
       cases gain a frame or a case and never lose one, with every run and
       check kept.
     - The generator's assertions at R = 2, and sign-off's coverage and
       mutants on the derivative (``signoff/skd5.toml``). The disc frame
       reaches q saturated at zero 8 times inside the 5x5 window. Coverage
       was 100% of lines and branches and the mutants 26 of 30 (the bar)
       and 20 of 20 in control logic, the four survivors being the draws
       that survive the 7x7 copy too, so no frame was added. One more
       survivor would fail the check.
   * - 
     - The 3:2 rule was applied to the core, while it applies to the die.
       With the 7x7 macro's edge margins a core of 40,732 um2 gives a die of
       about 253.7 x 169.1 um.
     - minor
     - The outline is sized as a 3:2 die, 254.340 x 169.560 um at 628 rows
       (the specification, section 5x5 derivative).
     - The floorplan check's outline items, which fail a die that is not
       3:2 or differs from the frozen outline.

Crossings after release 1.6
---------------------------

Two faults in the clock-domain crossings of release 1.6's layouts were found
after the release, each with its failing case. Both are low in severity, and
both are mended in one new layout of each macro. Their findings are
numbered 42 and 43.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - A frame's last flush step loads ``u_axis_in.status_word`` and
       toggles ``status_flag`` at a ``clk`` edge, and the status receiver
       captures the word at the third ``ring_clk`` edge after it, 20 to
       30 ns later. When ``rst_n`` falls about 1.5 ``clk`` cycles before
       that capture, the word's synchronous clear acts inside the capture's
       setup and hold window. Each of the 15 receiver flip-flops settles to
       its bit of the new word or to 0, and the receiver's own reset clears
       the result only two ``ring_clk`` edges later, so a ``ring_capture``
       in between loads into bits 63:49 of the segment a word that neither
       the frame nor the reset produced.
     - low
     - The status word has no reset and is written only at a publication
       outside reset, so it changes only together with the toggle of its
       flag. A core reset at or before a frame's last flush step publishes
       nothing for that frame, and the ring's copy keeps its own
       synchronized reset. The configuration's holding register changes
       only at ``ring_clk`` edges and is captured three to four ``clk``
       cycles after one, so it needs no change.
     - The status bench (``tests/unit/status_tb.sv`` in ``make unit``),
       with core resets that first act from one edge before to five edges
       after a publication, after a frame that raises the flag and after
       one that lowers it. On the RTL whose reset clears the word 12 of
       its 14 resets fail, and on the RTL that writes the word at a
       publication during a reset the two resets at the publication edge
       fail.
   * - 43
     - The flow's scan exclusion pattern ``*reset_sync*`` also matched
       ``u_config_crossing.u_reset_sync`` and
       ``u_ring.u_status_crossing.u_reset_sync``, so their four flip-flops
       stayed plain and on no chain, and these synchronizers have no scan
       bypass. With the reset ports held inactive in test mode, the reset
       of both crossing receivers, about 70 flip-flops, was 0 in every
       capture cycle, and scan could neither set nor observe it. The
       stuck-at faults of both reset nets and of the receivers' reset logic
       were untestable. The base had 14,262 flip-flops and 14,246 on
       chains, and the derivative 11,924 and 11,908.
     - low
     - The exclusion lists the five reset synchronizers of the top level
       and nothing else, so the crossings' synchronizers are stitched like
       any other register (the specification, section Scan and clock
       gating).
     - The floorplan and scan check, which requires exactly the registers
       of the five reset synchronizers off the chains. On a placed layout
       made with the old pattern it failed, with 4 flip-flops outside the
       five on no chain, ``u_config_crossing.u_reset_sync.stage[0]`` among
       them. With the mend the flows' chain reports give 14,250 of 14,262
       flip-flops on chains for the base, 14,258 of 14,270 for the 7x7
       macro and 11,912 of 11,924 for the derivative, and the scan flush
       passed through all 16 chains of each layout.
