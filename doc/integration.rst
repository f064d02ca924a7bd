Sardinia-SKD integration notes
==============================

Sardinia-SKD is delivered as one flat hard macro, ``skd_top``, of which the
SoC carries one instance. It sits between the color stage, which abuts its
west edge, and tone mapping, which lies beyond its east edge. The
configuration ring and the scan ports run along the north edge. The die is
264.870 x 176.580 um, with the twelve line buffer SRAMs in a row along its
north side, and its south-east corner is left free for the SoC's process
monitor.

These notes give what the SoC needs to place, connect, constrain and test the
macro, as the macro was closed. Sign-off figures below are those of release
1.0, recorded in the run record "Fourth whole sign-off run", and release 1.1
keeps them within the rounding given, except where the next sections say
otherwise. Releases 1.2, 1.3 and 1.4 are new layouts, and release 1.5 is a
change in metal only on release 1.4's layout. Release 1.6 adds a second
macro, ``skd5_top``, with the 5x5 window in an outline of its own, and
release 1.7 lays out both macros anew. What changes for the SoC at
each drop is given first, the latest release first.

Release 1.7: the crossings mended
---------------------------------

Release 1.7 mends two defects of the clock-domain crossings, and every
layout is new: the 7x7 macro ``skd_top`` and the 5x5 derivative
``skd5_top``. Function, ports, port timing, latency, throughput, framing,
backpressure, the ring and its segment map are release 1.6's. Its layouts
are signed off in closing runs (record "Crossings mended"); the release run
on a fresh clone is still to be made.

* **Status.** The status word that the core publishes has no reset and
  changes only at a publication, together with its flag, so a core reset can
  no longer leave a torn word in the ring's copy. What the ring returns is
  unchanged, but a capture can no longer return a word that neither a frame
  nor the reset produced (interface specification, section Where a request
  and a reset meet).
* **Scan.** The synchronizers of both crossing receivers are now on the
  chains, so their reset is set and observed in test mode like any other
  register; only the registers of the five reset synchronizers of the pins
  stay off. Each layout has four more flip-flops on its chains, two on
  chain 15 (``ring_clk``, now 134) and two among the ``clk`` chains, whose
  lengths and order are new, so scan patterns must be made again for every
  chain.
* **7x7 macro.** ``skd_top`` is laid out in full with release 1.5's
  function, no longer as a change in metal on release 1.4's base, so every
  mask is new. Ports, pins, pin shapes, pin order, outline and keep-out are
  release 1.0's. The output unit stands in a placement region beside the
  ``m_axis`` pins on the east edge. The layout carries 1,677 spares, none
  used.
* **Sign-off of the 7x7 macro.** SIGNOFF PASS at both points with 30
  checks passed each: +20.4 ps of setup at SS and +11.2 ps of hold at FF at
  666.6 ps, +94.5 ps and +11.2 ps at 740.7 ps, standard-cell energy
  32.64 pJ a pixel (48.97 mW) at 666.6 ps and 44.61 mW at 740.7 ps, static
  drop 1.19% and 1.07% on the worse rail (VSS), clock-pin slew 41.5 ps and
  port register skew 24.2 ps (12.3 ps in release 1.5). The placed cells are
  71,766 of the design and the 1,677 spares, 73,443 in all.
* **Clock arrivals of the 7x7 macro.** The mean arrival at the registers
  lies +2.6, +1.9 and +1.6 ps from release 1.1's for ``clk`` and -1.6,
  +0.1 and +0.8 ps for ``ring_clk`` at SS, TT and FF (the project's own
  check, band 5 ps).
* **Chains of the 7x7 macro.** 16 chains of 14,258 flip-flops: chains 0, 2,
  5, 7, 10 and 12 of 941, which invert, the other nine ``clk`` chains of 942
  and chain 15 of 134, which do not (section Scan).
* **Power of the 7x7 macro** from the project's own power run, standard
  cells at TT, with release 1.5's bench and cases:

  ============  =====================  =====================
  Run           740.7 ps               666.6 ps
  ============  =====================  =====================
  full load     44.868 mW, 33.234 pJ   49.247 mW, 32.828 pJ
  quarter load  16.077 mW, 11.909 pJ,  11.831 pJ, 36.0%
                35.8%
  idle          2.939 mW, 2.177 pJ,    2.159 pJ, 6.6%
                6.6%
  ============  =====================  =====================

  The percentages are of full load at the same point.
* **Views.** ``make views`` writes every view from the new layout, at both
  points, with the copy's bench for the power runs. The abstract is the
  base's, with release 1.0's pins, pin shapes, outline and keep-out and M1
  to M7 covered, and the timing models lie within 1.06 ps of flat timing
  at the ports (the views check).
* **5x5 derivative.** ``skd5_top`` keeps its outline, pins, macro row and
  power grid, and its layout is new.
* **Sign-off of the derivative.** SIGNOFF PASS with ``signoff/skd5.toml``:
  +24.7 ps of setup at SS and +11.2 ps of hold at FF, standard-cell power
  34.82 mW (25.79 pJ a pixel), static drop 0.71% on VDD, clock-pin slew
  39.8 ps and port register skew 8.6 ps. The placed cells are 54,659 of the
  design and the 1,616 spares, 56,275 in all.
* **Clock arrivals of the derivative.** The SoC balances its tree to these
  mean arrivals at the registers (``make skd5-arrivals``):

  ============  ========  ========  ========
  Clock         SS        TT        FF
  ============  ========  ========  ========
  ``clk``       242.7 ps  183.3 ps  151.7 ps
  ``ring_clk``  123.6 ps  93.8 ps   78.2 ps
  ============  ========  ========  ========

  They are 8.0, 3.8 and 1.4 ps later for ``clk`` and 3.5, 1.6 and 0.5 ps
  later for ``ring_clk`` than release 1.6's.
* **Chains of the derivative.** 16 chains of 11,912 flip-flops: chains 0 to
  3, 5 to 8 and 10 to 13 of 785, which invert, chains 4, 9 and 14 of 786 and
  chain 15 of 134, which do not.
* **Power of the derivative** from the project's own run at 740.7 ps: full
  load 35.14 mW, quarter load 12.84 mW (36.5%), idle 2.60 mW (7.4%).

Release 1.6: the 5x5 derivative
-------------------------------

Release 1.6 adds a second hard macro, ``skd5_top``, for an SoC part that
takes the 5x5 filter window. It has release 1.5's function with the
window at 5x5 (12 pairs, the specification's section 5x5 derivative): the
filtered result is the only difference at its ports, and the pass-through
at ``STRENGTH`` = 0 and the clipped-highlight rule hold as in release 1.5.
Ports, port timing, framing, backpressure, latency (three line times plus
51 cycles), status, the ring and both resets are the 7x7 macro's. The 7x7
macro ``skd_top`` stays as released in release 1.5, and both macros can
stand in one library.

``skd5_top`` is signed off at 1.35 GHz (740.7 ps) only. Its layout was
closed at that period and is not qualified at 1.5 GHz. For the SoC:

* **Outline.** The die is 254.340 x 169.560 um (628 rows of 0.270 um), a
  3:2 rectangle of 43,125.9 um2, against the 7x7 macro's 264.870 x
  176.580 um. The core runs from (2.052, 2.160) to (252.288, 166.320) um.
* **Keep-out.** The box that the SoC holds for its process monitor in
  release 1.0, 55.026 x 46.440 um at the die's south-east corner, from
  (199.314, 0) to (254.340, 46.440) um: no cells, no pins, and no wires or
  supply shapes on M1 to M5. It is the same size as the 7x7 macro's, and so
  more than a fifth of this die's width and a quarter of its height.
* **Pins.** The 83 signal pins keep the 7x7 macro's edges, order, layers and
  shapes, with the same 0.96 um pitch, placed by the same rules on the
  smaller die: ``clk`` at the middle of the west edge (y = 84.780 um) with
  ``rst_n`` and the pixel input around it on M4, the pixel output on M4 on
  the east edge centred on the stretch between the keep-out and the core's
  north edge, and the ring and scan ports on M5 on the north edge above the
  gaps of the macro row. Their places are new, so the SoC's routes to them
  are too.
* **Macros.** The twelve SRAMs stand in one row along the north edge as in
  the 7x7 macro, in pairs facing across 6.068 um pin channels, from
  x = 7.938 um to 246.166 um and y = 82.320 um to the core's north edge.
* **Power grid.** The 7x7 macro's structure: M1 and M2 rails, M5 straps,
  the M8 and M9 mesh with the supply pins on M9, nothing on M1 to M5 over
  the keep-out. Sign-off's static drop is 0.64% on VDD and 0.73% on VSS at
  the workload's power, within the 3% limit, which leaves 2.3% for the SoC.
* **Clock arrivals.** The derivative has no held arrival band, and its
  tree was built without the trim to release 1.1's arrivals. The SoC
  balances its tree to these mean arrivals at the registers (the project's
  own report, ``make skd5-arrivals``; sign-off's clock check gives the same
  to 0.1 ps):

  ============  ========  ========  ========
  Clock         SS        TT        FF
  ============  ========  ========  ========
  ``clk``       234.7 ps  179.5 ps  150.3 ps
  ``ring_clk``  120.1 ps  92.2 ps   77.7 ps
  ============  ========  ========  ========

  They are 9.2, 7.7 and 6.8 ps earlier for ``clk`` and 18.5, 12.0 and
  8.3 ps earlier for ``ring_clk`` than the 7x7 macro's reference. Port
  budgets count from these means, as for the 7x7 macro.
* **Scan.** 16 chains on the same ports, balanced by location: chains 0 to
  13 of 785 flip-flops, which invert, chain 14 of 786 and chain 15 on
  ``ring_clk`` of 132, which do not. 11,908 flip-flops in all.
* **Spare cells.** 1,616 spares in 107 logic and 24 register clusters,
  generated from this floorplan by release 1.4's rules (every register
  within 15 um of a logic cluster and 40 um of a register cluster), tied,
  fixed and named ``spare_*``, so that a later change can be made in metal
  only. The layout holds 54,470 design cells and the spares, 56,086 in all.
* **Sign-off.** SIGNOFF PASS with ``signoff/skd5.toml`` (record "5x5
  derivative"): +22.1 ps of setup at SS and +11.4 ps of hold at FF in
  both modes, clock-pin slew 39.4 ps, port skew 8.9 ps.
* **Power** at TT, standard cells, against the 7x7 macro at 740.7 ps:

  ============================  =====================  =====================
  Run                           ``skd5_top``           ``skd_top``
  ============================  =====================  =====================
  full load, sign-off           34.24 mW, 25.36 pJ     44.31 mW, 32.82 pJ
  full load, own run            34.58 mW               44.49 mW
  quarter load, own run         12.68 mW, 36.7%        16.02 mW, 36.0%
  idle, own run                 2.61 mW, 7.5%          3.00 mW, 6.8%
  SRAMs (estimate)              19.76 mW               19.75 mW
  ============================  =====================  =====================

  Energies are a pixel, and the percentages are of full load.

Release 1.5
-----------

Release 1.5 changes one function. An output pixel is 4,095 exactly when the
input pixel at its position was 4,095, the sensor's clipped level, at every
``STRENGTH``, and every other output pixel is at most 4,094. Where release
1.4 gave 4,095 for an unclipped pixel, release 1.5 gives 4,094, and where it
gave a clipped pixel less than 4,095, release 1.5 gives 4,095. Tone mapping
can therefore read 4,095 in bits 11:0 of ``m_axis_tdata`` as its saturation
mark. A clipped pixel still counts as a neighbour of the pixels around it,
and every other output is release 1.4's. The interface specification gives
the rule in section Clipped pixels. Latency, throughput, framing,
backpressure, status, the ring and the behaviour of both resets are
unchanged.

The change is made in metal only on release 1.4's routed layout, with 49 of
its spare cells (the specification, section Metal-only changes). No cell was
added, removed, moved or resized. For the SoC:

* **Masks.** Only the signal wiring on M2 to M7 and the vias V1 to V6
  changed. M1, M8, M9, V7 and V8 and every base layer (wells, threshold
  implants, active, gate and contacts) are release 1.4's, with the same
  cells in the same places, fill and taps included, so the SoC can reuse
  release 1.4's base masks. Sign-off's frozen check found all nine of its
  items unchanged against release 1.4's layout. The stage rerouted 117 nets
  and no other net:

  ======  ============  =========  =====
  Layer   Wire change   Cut layer  Vias
  ======  ============  =========  =====
  M1      0             V1         +41
  M2      +117.4 um     V2         +141
  M3      +217.0 um     V3         +179
  M4      +270.8 um     V4         +138
  M5      +267.9 um     V5         +84
  M6      +231.8 um     V6         +79
  M7      +349.7 um     V7         0
  M8, M9  0             V8         0
  ======  ============  =========  =====
* **Sign-off.** The release run (record "Release 1.5 run") gave SIGNOFF
  PASS at both points under the release bars: +24.8 ps of setup at SS and
  +11.4 ps of hold at FF at 666.6 ps, +98.9 ps and +11.4 ps at 740.7 ps,
  standard-cell energy 32.42 pJ a pixel at 666.6 ps and 44.31 mW at
  740.7 ps, static drop 0.77% and 0.70% on VDD.
* **Abstract and pins.** The LEF is release 1.4's: ``make views`` on the ECO
  layout wrote the same file as from the base layout. Ports, pins, pin
  shapes, pin order, outline and keep-out are unchanged.
* **Views.** ``make views`` writes the netlist, the parasitics and the
  timing models again from the ECO layout, at both points. The constraints
  are release 1.4's files.
* **Spare cells.** The change uses 49 spares and leaves 1,628. Six OR and
  NOR gates detect a clipped centre, the eight flip-flops of register
  cluster R11 with ten inverters and buffers carry the flag, and 25 gates
  and inverters force and clamp the result on its way into the output
  FIFO. They come from logic clusters L24, L32, L33, L43, L46, L55, L56,
  L61, L63, L72, L73, L74, L85 and L87, and R11 has no free flip-flop
  left. The clusters stay where they were, so every register of the design
  still lies within 14.86 um of a logic cluster and 38.76 um of a register
  cluster. The stage's report lists the spares used.
* **Where a later change fits.** The result's paths from
  ``u_normalize.out_pixel`` into the output FIFO now pass a force gate.
  By the stage's timer the worst of them, from the eighth flag flip-flop,
  keeps +75.4 ps of setup at 666.6 ps, and the block's worst setup and
  hold moved by 0.2 ps at most (the specification, section Metal-only
  changes).
* **Cells and clock.** The layout holds the same 72,714 cells, of which 49
  former spares now serve the design. Of 14,270 clocked flip-flops 13,740
  (96.3%) are behind a clock gate, the eight flag flip-flops among the
  ungated ones, and 25.8% of cells are SLVT. The ungated leaf net
  ``clknet_leaf_89_clk`` gains the eight flag flip-flops. The mean arrival
  at the registers lies +2.9, +1.3 and +0.6 ps from release 1.1's for
  ``clk`` and +2.6, +3.3 and +3.7 ps for ``ring_clk`` at SS, TT and FF
  (the project's own check, band 5 ps).
* **Scan.** The 16 chains hold 14,254 flip-flops. Chain 13 takes the eight
  flag flip-flops and has 949, and its length stays odd, so it still
  inverts. The other chains keep release 1.4's lengths and order, and
  patterns for chain 13 must be made again.
* **Power** from the project's own power run, standard cells at TT, with
  release 1.5's bench and cases:

  ============  =====================  =====================
  Run           740.7 ps               666.6 ps
  ============  =====================  =====================
  full load     44.488 mW, 32.952 pJ   48.831 mW, 32.551 pJ
  quarter load  16.017 mW, 11.864 pJ,  11.786 pJ, 36.2%
                36.0%
  idle          3.004 mW, 2.225 pJ,    2.207 pJ, 6.8%
                6.8%
  ============  =====================  =====================

  The percentages are of full load at the same point.
* **Release 1.4.** The main line's RTL, bench, cases and constraints are
  release 1.4's, and the change stands apart in ``eco/``. ``make`` therefore
  still builds release 1.4's base layout, and ``make trial-signoff`` builds
  and signs off release 1.4's trial metal-only ECO on it.

Release 1.4
-----------

Release 1.4 keeps release 1.3's function bit for bit and cycle for cycle at
every port, and release 1.3's ports, pins, pin shapes, pin order, outline,
keep-out, constraints and port budgets. The RTL is release 1.3's. The layout
is new and carries spare cells in its base layers, so that a later change of
function can be made in metal only. Sign-off gives SIGNOFF PASS at both
points, with 30 checks passed at each under the release bars in the run
record "Release 1.4 run". For the SoC:

* **GDS and abstract.** The GDS is new. The LEF is unchanged, because the
  spares lie under the abstract's cover of M1 to M7 and of the threshold
  implant layers. Its ports, pins, pin shapes, outline and keep-out are
  release 1.0's, which the views' check compares.
* **Spare cells.** The macro carries 1,677 spare cells, 206.58 um2, in 108
  logic and 27 register clusters. A logic cluster holds two inverters, a
  NAND2, a NOR2, buffers of x2 and x4 and its own TIEHI and TIELO. On the
  main grid it also holds an AND2 or OR2, three gates of three and four
  inputs, two AOI or OAI gates and an XOR2 or XNOR2. A register cluster
  holds eight scan flip-flops, a clock gate, two hold delay cells and two
  TIELO, enough for a new register of up to eight bits behind its own gate.
  The grid is laid out so that every register of the design lies within
  15 um of a logic cluster and 40 um of a register cluster. In the release
  layout the largest distances are
  14.86 um and 38.76 um.
  Every input of a spare is tied low and every output is open, and the
  spare flip-flops are no sink of the clock tree and on no chain. The
  clusters are listed in ``flow/spare_clusters.tsv`` (the specification,
  section Spare cells).
* **Later changes in metal only.** A later drop made by the metal-only ECO
  stage keeps every base layer of this GDS unchanged: wells, threshold
  implants, active, gate and contacts, and so every cell in its place, fill
  and taps included. Only the signal wiring on M1 to M7 and its vias change,
  and M8 and M9 stay as they are, so the SoC can reuse the base masks of
  release 1.4 for such a drop. Ports, pins, outline and abstract stay
  release 1.4's.
* **Where a metal-only change fits.** At 666.6 ps many register paths have
  less than 30 ps of slack, and a metal-only change cannot resize a cell.
  A change on the arithmetic cones of ``u_weights``, ``u_steer`` and
  ``u_accumulate`` may therefore need new registers or a release that
  changes the base layers. Sign-off's setup slack of the register and SRAM
  endpoints at SS, by unit (the specification, section Metal-only changes,
  has every unit):

  ==================  =========  ===========  ===========  ===========
  Unit                Endpoints  Below 50 ps  Worst at     Worst at
                                 at 666.6 ps  666.6 ps     740.7 ps
  ==================  =========  ===========  ===========  ===========
  ``u_tensor``        2,474      314          +24.8 ps     +98.9 ps
  ``u_weights``       5,370      346          +27.9 ps     +102.0 ps
  ``u_accumulate``    759        96           +27.7 ps     +101.8 ps
  ``u_normalize``     985        39           +27.8 ps     +101.9 ps
  ``u_axis_out``      2,413      8            +27.5 ps     +101.6 ps
  ``u_steer``         5,265      226          +30.1 ps     +104.2 ps
  ``u_line_buffer``   5,100      3            +39.7 ps     +113.8 ps
  ``u_axis_in``       832        7            +42.4 ps     +116.5 ps
  other units         7,106      0            +98.2 ps     +172.3 ps
  ==================  =========  ===========  ===========  ===========
* **Period and timing.** ``clk`` runs at 666.6 ps or 740.7 ps as in release
  1.3. Sign-off gives +24.8 ps of setup at SS and +11.4 ps of hold at FF at
  666.6 ps and +98.9 ps and +11.4 ps at 740.7 ps.
* **Power** by group, standard cells at TT (mW), with the energy of a
  cycle:

  ===================  ========  =========  ========
  Group, 740.7 ps      Full      Quarter    Idle
  ===================  ========  =========  ========
  Registers            19.87     6.79       0.78
  Clock gates          0.39      0.26       0.14
  Tree buffers         6.35      3.30       1.98
  Hold buffers         0.27      0.09       0.00
  Other logic          17.57     5.55       0.09
  Standard cells       44.45     15.99      2.99
  Energy a cycle       32.93 pJ  11.85 pJ   2.21 pJ
  At 666.6 ps          48.79     17.65      3.29
  Energy a cycle       32.53 pJ  11.77 pJ   2.20 pJ
  ===================  ========  =========  ========

  All figures are the project's own power run, whose bench runs clock
  ``clk`` at the point's period; the groups were taken at 740.7 ps, and the
  registers and gates include the spares. Sign-off's full load is 44.27 mW
  at 740.7 ps and 48.60 mW at 666.6 ps (32.79 and 32.40 pJ a pixel).
  Quarter load and idle are 36.0% and 6.7% of full load at 740.7 ps, and
  36.2% and 6.7% at 666.6 ps.

  The spares leak 13.4 uW at TT and draw no clock power.
* **Clock arrivals.** The mean arrival at the registers is
  ``clk`` 246.7, 188.4 and 157.7 ps and ``ring_clk`` 141.2,
  107.5 and 89.7 ps at SS, TT and FF (the project's own check), against
  release 1.1's 243.9, 187.2 and 157.1 and 138.6, 104.2 and 86.0 ps, with
  their band of 5 ps.
* **Cells.** The layout holds 71,037 cells of the design
  and 1,677 spares, which are counted apart.
* **Scan.** The 16 chains hold the design's flip-flops alone:
  14,246 flip-flops, chain 0 of 940, chains 1 to 14 of 941 and
  chain 15 of 132, as in release 1.3. They are stitched anew by location in the new
  placement, so patterns made for release 1.3's chains do not apply.
* **Static drop.** 0.77% on VDD and 0.75% on VSS at 666.6 ps, and 0.70% and
  0.68% at 740.7 ps.

Release 1.3
-----------

Release 1.3 is the 1.5 GHz speed grade. It keeps release 1.1's function bit
for bit and cycle for cycle at every port, and release 1.2's ports, pins,
pin shapes, pin order, outline, keep-out and port budgets.
The RTL is release 1.2's and the layout is new, closed with ``clk`` at
666.6 ps (run record "Speed grade (release 1.3): 666.6 ps in the held
slot"). Sign-off passes on it at both points, with 29 checks passed at
each. For the SoC:

* **Period.** ``clk`` runs at 666.6 ps (1.5 GHz) in functional use. The
  same macro is also signed off at 740.7 ps (1.35 GHz) against release
  1.2's limits, so a part that keeps the slower clock takes the same drop.
  Sign-off gives +19.6 ps of setup at SS and +11.3 ps of hold at FF at
  666.6 ps, and +93.7 ps and +11.3 ps at 740.7 ps. ``ring_clk`` and the
  scan shift stay at 10 ns. Latency (51 cycles beyond three line times),
  throughput and the publication of a frame's status 43 cycles before its
  last output are unchanged in cycles, so their times shrink with the
  period. Pins, pin shapes, pin order and outline equal release 1.0's in
  sign-off's frozen check at both points.
* **Constraints and timing models.** The port budgets are unchanged in
  picoseconds (330 ps in, 370 ps out, 4 ns on the ring) and still count
  from the mean clock arrival, so the SoC's share of each port path stays
  as it was and the macro's share shrinks with the period. The functional
  constraints and timing models are delivered for each point, those of
  666.6 ps with ``1500`` in their names, and the shift mode's serve both
  (section Hand-off views). The SoC takes the set of the point at which
  its part runs. In the working build of the closing run (``make views``
  on commit 3fd3f10's layout) the constraints gave sign-off's slack within
  0.01 ps in every mode, corner and point, and the models agreed with flat
  timing within 1.00 ps (``ring_sdo`` hold at SS) at both points. The
  abstract, pins, outline and keep-out pass the views' check against
  release 1.0's, and the cover equals release 1.2's (the table in section
  Release 1.2 is unchanged); the release run is recorded in the run
  record "Release 1.3".
* **Power** by group, standard cells at TT (mW), with the energy of a
  cycle, the power times the period:

  ===================  ========  ========  =========  =========  ========  ========
  Group                Full,     Full,     Quarter,   Quarter,   Idle,     Idle,
                       740.7 ps  666.6 ps  740.7 ps   666.6 ps   740.7 ps  666.6 ps
  ===================  ========  ========  =========  =========  ========  ========
  Registers            19.72     21.65     6.76       7.46       0.77      0.84
  Clock gates          0.39      0.43      0.26       0.29       0.14      0.16
  Tree buffers         6.27      6.91      3.10       3.44       1.75      1.94
  Hold buffers         0.24      0.26      0.08       0.09       0.00      0.00
  Other logic          17.62     19.32     5.65       6.23       0.10      0.10
  Standard cells       44.24     48.56     15.85      17.49      2.76      3.04
  Energy a cycle       32.77 pJ  32.37 pJ  11.74 pJ   11.66 pJ   2.04 pJ   2.02 pJ
  ===================  ========  ========  =========  =========  ========  ========

  Full load is sign-off's instance report at each point. Quarter load and
  idle are the project's own power run, whose bench runs clock ``clk`` at
  the point's period. Release 1.2 gave 42.57, 15.56 and 3.03 mW at
  740.7 ps (31.53, 11.53 and 2.24 pJ a cycle). The own run puts quarter
  load and idle at 35.6% and 6.2% of its own full load (44.52 mW) at
  740.7 ps, and at 35.8% and 6.2% (48.86 mW) at 666.6 ps. The SRAMs add
  5.35 mW at 740.7 ps and 5.72 mW at 666.6 ps by their Liberty, and 1.2 mW
  each by the specification, so sign-off's totals are 64.00 and 68.69 mW.
* **Clock arrivals.** The mean arrival at the registers does not depend on
  the period, and sign-off gives the same figures at both points: ``clk``
  248.1, 190.7 and 160.3 ps and ``ring_clk`` 138.0, 105.0 and 87.4 ps at
  SS, TT and FF, within 5 ps of release 1.1's 243.9, 187.2 and 157.1 and
  138.6, 104.2 and 86.0 ps. The port budgets count from the mean as before.
* **Scan.** The 16 chains hold 14,246 flip-flops, with release 1.2's
  lengths: chain 0 has 940 and does not invert, chains 1 to 14 have 941 and
  invert, chain 15 has 132 (table below). The chains are stitched anew by
  location in the new placement, so their order differs, and patterns made
  for release 1.2's chains do not apply.
* **Register copies.** None (the specification, section Speed grades). The
  registers are release 1.2's, 14,262 with those of the reset
  synchronizers.
* **Static drop.** 0.77% on VDD and 0.80% on VSS at 666.6 ps, and 0.70% and
  0.72% at 740.7 ps, so at least 2.20% of the 3% limit stays for the SoC on
  each rail (section Static drop).

Release 1.2
-----------

Release 1.2 keeps release 1.1's function bit for bit, and its ports, pins,
pin shapes, pin order, outline, keep-out, constraints and port budgets. It
is a new layout with less standard-cell power (run records "Power recovery
(release 1.2)" and "Release 1.2"). For the SoC:

* **Abstract.** The abstract now covers M1 to M7 over the whole outline,
  less M1 to M5 over the keep-out, which stays free for the SoC's process
  monitor; the threshold implant layers are covered in the same way. Pins,
  pin shapes and outline equal release 1.0's. The table below gives, for
  each layer, the area that the new abstract covers and release 1.0's left
  free, which the SoC clears of its own routing at the 1.2 drop. M8 and M9
  are unchanged. Later layouts keep this abstract.

.. include:: newly_covered.rst

* **Power** by group, standard cells at TT (mW), release 1.1 against 1.2:

  ===================  ==========  ==========  =========  =========  ======  ======
  Group                Full, 1.1   Full, 1.2   Quarter,   Quarter,   Idle,   Idle,
                                               1.1        1.2        1.1     1.2
  ===================  ==========  ==========  =========  =========  ======  ======
  Registers            24.71       19.35       8.35       6.66       0.69    0.74
  Clock gates          1.31        0.37        0.90       0.26       0.36    0.14
  Tree buffers         9.82        6.61        5.09       3.45       3.06    2.10
  Hold buffers         0.28        0.25        0.09       0.09       0.00    0.00
  Other logic          15.76       15.99       5.12       5.10       0.06    0.05
  Standard cells       51.87       42.57       19.55      15.56      4.17    3.03
  ===================  ==========  ==========  =========  =========  ======  ======

  Full load is sign-off's instance report; quarter load and idle are the
  project's own power run. The SRAMs' share (Liberty 5.35 mW at full load,
  and 1.2 mW each by the specification) is unchanged.
* **Clock arrivals.** The mean arrival at the registers stays within 5 ps
  of release 1.1's, to which the SoC balanced its tree: ``clk`` 242.3,
  185.1 and 154.8 ps and ``ring_clk`` 136.8, 103.1 and 85.6 ps at SS, TT
  and FF, against 243.9, 187.2 and 157.1 and 138.6, 104.2 and 86.0 ps.
  The port budgets count from the mean as before.
* **Scan.** The 16 chains hold 14,246 flip-flops (29 more, the circular
  buffers' pointers): chain 0 has 940 and does not invert, chains 1 to 14
  have 941 and invert, chain 15 has 132 (table below). Patterns made for
  release 1.1's chains do not apply.
* **Views.** Every view is written again from the new layout: netlist,
  parasitics, constraints and timing models. In the working build of the
  closing run the constraints gave sign-off's slack within 0.01 ps in every
  mode and corner, and the models agreed with flat timing within 1.2 ps
  (``ring_sdo`` hold at SS); the release run is recorded in the run record
  "Release 1.2".

Release 1.1
-----------

Release 1.1 changes one function. A frame whose ``STRENGTH`` is 0 is passed
through unchanged, border pixels included, where release 1.0 gave the 7x7
box mean. Every other ``STRENGTH`` gives release 1.0's output bit for bit,
and latency, throughput, framing, backpressure, status and the ring are as
before. The interface specification gives the rule.

The change is a functional ECO on the release 1.0 layout (run record
"Release 1.1: pass-through at STRENGTH = 0"). Fifteen cells were added in
fill sites near the weight array's stage-1 terms, and no cell of release 1.0
was moved, resized or removed. For the SoC:

* The abstract keeps release 1.0's outline, pins, pin shapes and keep-out,
  and its obstructions cover no area on any layer that release 1.0's leaves
  free. The abstract already placed in the SoC floorplan stands, and routing
  that the SoC laid over the macro's free area stays clear.
* Clock arrivals, port budgets and the clock tree are unchanged. Sign-off's
  slack is +20.6 ps of setup at SS and +11.2 ps of hold at FF, as in release
  1.0, and FF setup reads 181.1 ps against 181.6 ps.
* Power on the workload is 71.63 mW, 0.003 mW above release 1.0, and the
  static drop is unchanged at 0.77%.
* The scan chains, their lengths and order are unchanged, since the ECO adds
  no flip-flop.
* The views are written again from the ECO layout. The timing models are now
  written without the layout tool's joint-input timing, which had made the
  ``ring_update`` hold arc 4.8 ps pessimistic at SS, and each constraint file
  takes the reference register that sign-off's session took for the port
  budgets.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final layout of
the 7x7 macro, the one that sign-off judged, and then checks them against each
other and against sign-off's report of each point. The layout is signed off at
two points, which differ only in the functional period of ``clk``: the main
line at 740.7 ps (1.35 GHz) and the speed grade at 666.6 ps (1.5 GHz). The
layout, abstract, netlists and parasitics serve both. The functional
constraints and timing models are written for each point, and those of the
speed grade carry ``1500`` in their names. Scan shift clocks ``clk`` at the
10 ns test rate at both points, so its constraints and models are written
once and serve both.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Contents
     - Made from
   * - ``skd_top.gds``
     - the merged layout
     - a copy of the merged GDS that sign-off judged
   * - ``skd_top.lef``
     - the abstract: size, signal pins with their layer and shape, the
       supply pins on M9, and obstructions by layer
     - the final layout, with the cover of M1 to M7 drawn over the outline
   * - ``skd_top_ss.lib``, ``skd_top_tt.lib``, ``skd_top_ff.lib``
     - functional timing models of the 1.35 GHz point (740.7 ps) at SS
       (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - the final netlist and its parasitics, each model written in a
       session of its own with its own corner alone loaded and with no
       driving cell on ``clk``
   * - ``skd_top_1500_ss.lib``, ``skd_top_1500_tt.lib``,
       ``skd_top_1500_ff.lib``
     - functional timing models of the speed grade (666.6 ps)
     - as the 1.35 GHz point's models, from the speed grade's constraints
   * - ``skd_top_shift_ss.lib``, ``skd_top_shift_tt.lib``,
       ``skd_top_shift_ff.lib``
     - timing models of the shift mode at both points, whose arcs and
       periods differ
     - as the functional models
   * - ``skd_top.v``
     - the netlist
     - the final layout
   * - ``skd_top_pg.v``
     - the netlist with the supply pins of every cell, for LVS
     - the final layout
   * - ``skd_top_slow.spef``, ``skd_top_fast.spef``
     - parasitics at the slow and fast corners
     - extraction of the final layout
   * - ``skd_top_func_ss.sdc`` to ``skd_top_func_ff.sdc``
     - the functional constraints of the 1.35 GHz point (740.7 ps) at each
       corner, each complete in one file
     - the project's constraints by mode, read on the routed layout with
       one corner loaded and the point's period of ``clk`` set
   * - ``skd_top_1500_func_ss.sdc`` to ``skd_top_1500_func_ff.sdc``
     - the functional constraints of the speed grade (666.6 ps) at each
       corner
     - as the 1.35 GHz point's constraints
   * - ``skd_top_shift_ss.sdc`` to ``skd_top_shift_ff.sdc``
     - the shift constraints at each corner, for both points
     - as the 1.35 GHz point's constraints
   * - ``power/``
     - power by group for the workload, quarter load and idle at TT, and for
       the workload at SS, at the 1.35 GHz point's period (740.7 ps), with the SRAM figures
       marked as estimates
     - the final layout and its parasitics, with the activity of the bench's
       runs on the final netlist

The port budgets count from the mean clock arrival of the registers, which
the constraints resolve to the clock pin of the register nearest that mean.
That register differs between corners, so each mode has one file for each
corner, as each corner is a session of its own in sign-off. The files of one
mode and point differ only in these reference pins, and each takes the
register that sign-off's session of its own point took. The speed grade's
functional files differ from the 1.35 GHz point's in the period of ``clk`` and in
the bounds that count from it, the maximum delays of the crossings and of
the resets.

The timing models carry the clock insertion delay of each clock pin and the
setup, hold and clock-to-output arcs of the ports. They hold no period,
because their arcs run between the ports and the registers' clock pins, so
the speed grade's models can equal the 1.35 GHz point's but for the library
name. The SoC's own constraints give the period. The check of the views
times each model in a wrapper under the constraints of its point, with the
block's derates of 5%. Every port that switches has its buffer in the row
beside its pin, so each input's pin capacitance in the models is that of a
few microns of wire (1.13 fF at most at SS), and the SoC's driver sees the
load that the model gives it. The model writer propagates the slew of each
path, while sign-off's timer takes the worst slew at a pin over all arcs
into it. Where a gate on a port path has another input with a slow edge,
flat timing then reads later than the model, so the reset bypass cells on
the handshake outputs have their other inputs driven by buffers of their
own.

``make views`` fails when any of the checks below fails. The checks of
timing models, constraints and clock arrival are made at both points, and
the shift constraints are held to the reports of both.

=============  ==============================================================
Check          Passes when
=============  ==============================================================
Ports          every view names the same ports, with the same directions
               and widths
Timing models  each model, timed in a wrapper, agrees with flat timing of
               the netlist and its parasitics within 5 ps
Keep-out       the LEF has no pin and no obstruction on M1 to M5 inside the
               keep-out
Constraints    the slack under each stand-alone SDC lies within 1 ps of
               that in sign-off's report of its point, and the functional
               files give the clocks the periods of that report
Release 1.0    the LEF has release 1.0's outline, pins, pin shapes and
               keep-out
Cover          the LEF's obstructions cover every point of the outline on M1
               to M7, except M1 to M5 over release 1.0's keep-out, which
               they leave free, and on every other layer they cover no area
               that release 1.0's leaves free
Clock arrival  the mean arrival of each clock at the flip-flops lies within
               the reference's band (5 ps) of release 1.1's, in each mode and
               at each corner
=============  ==============================================================

From release 1.2 on, the abstract covers M1 to M7 over the whole outline,
less M1 to M5 over the keep-out, with one or two rectangles a layer. The
threshold implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP), which the
layout tool draws from the cells and which would change with each layout,
are covered over the outline less the keep-out in the same way. M8 and M9
keep the obstructions drawn from the supply straps, and the pins are those
of the layout. The check writes the area that this newly covers on
each layer, against release 1.0's abstract, as a table
(``newly_covered.rst`` in the check's folder). Release 1.0's abstract and
keep-out, and release 1.1's mean clock arrivals with their band, are
committed in ``reference/``. The mean arrival is taken over the flip-flops'
clock pins, without the SRAMs, as the mean of the early and late arrivals,
whose 5% derates cancel.

The derivative's views
~~~~~~~~~~~~~~~~~~~~~~

``make skd5-views`` writes the views of ``skd5_top`` into
``build/skd5/views`` from the derivative's layout after its ECO round, at
its one point (740.7 ps), and checks them. They are the files above without
the speed grade's, named ``skd5_top`` in place of ``skd_top``: the GDS top
cell, the LEF macro, the netlist module, the SPEF design and the Liberty
library and cell carry the new name. Each is first written under the
module's name, ``skd_top``, which sign-off judged, and then renamed, and the
check holds each renamed view equal to its source but for the name. The
power reports take the derivative's own bench runs. The check's parts are
those above with three differences. The abstract is held to the
derivative's die and to its keep-out, the fixed box of 55.026 x 46.440 um
at the die's south-east corner, in place of release 1.0's abstract. The
cover is judged against that keep-out. The derivative holds no arrival
band, so the mean arrivals are written as a table (the drop above gives
them) and not judged.

For release 1.1 the check also compares the abstract with release 1.0's:
outline, pins and keep-out must be equal, and no obstruction may cover area
on any layer that release 1.0's leaves free. On the release 1.1 layout the
constraints of every mode and corner gave sign-off's worst slack within
0.01 ps, since each file takes the reference register that sign-off's
session took, and the timing models agreed with flat timing within 2.6 ps
at every port and corner (``ring_sdo`` hold at SS). In release 1.0 the
constraints came within 0.58 ps and the models within 4.8 ps, at
``ring_update`` hold at SS, where the layout tool's joint-input timing gave
an AO32 a delay below every arc of its table (run record "Timing models
against flat timing").

Pins
----

Signal pins lie on M4 along the west and east edges and on M5 along the north
edge, where they stand above the pin channels and the two ends of the
macro row. The south edge has none, and no pin lies beside the keep-out.
Each port that switches has its buffer in the row beside its pin, so the
wire between them is a few microns long. The supply pins are straps on M9
over the core. The table below is generated
from the final layout by ``make pin-table``.

.. include:: pins.rst

Clocks and modes
----------------

The macro has two clocks that are asynchronous to each other. Both are timed
in two modes. In functional use ``scan_en`` and ``scan_mode`` are held low.
In scan shift both are held high and the core clock runs at the test rate.

============  ===================  ==============  ========================
Clock         Functional period    Shift period    Reaches
============  ===================  ==============  ========================
``clk``       666.6 ps (1.5 GHz)   10 ns           pixel path, line buffers
              or 740.7 ps
              (1.35 GHz)
``ring_clk``  10 ns                10 ns           configuration ring
============  ===================  ==============  ========================

Every clock carries 22 ps of setup and 8 ps of hold uncertainty. Timing uses
derates of 5% early and late on cells and nets at the slow (SS, 0.63 V,
100 C) and fast corners, and 10% on the SRAM, whose only timing view is a
typical one.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean arrival of each clock at the macro's
registers, so the SoC balances its tree to that point. The macro's clock pin
is a sink whose insertion delay is the mean arrival below, and the registers
of the color stage and tone mapping should be clocked when the macro's
registers are. After the clock tree is built, the constraints take the
clock pin of the register nearest the mean arrival as the reference.

======  ==========  ============
Corner  ``clk``     ``ring_clk``
======  ==========  ============
SS      243.9 ps    138.6 ps
TT      187.2 ps    104.2 ps
FF      157.1 ps    86.0 ps
======  ==========  ============

The figures are the mean arrival of each clock at its registers in
functional mode, as sign-off measured them in the fourth whole run.
Sign-off took its figure with the constraints' driving cell on ``clk``, which
the timing models leave out.

In release 1.3 the registers on port paths lie within 11.7 ps of the mean at
SS and 12.0 ps at FF, against the limit of 5% of the period in sign-off's
clock check, 33.3 ps at 666.6 ps and 37.0 ps at 740.7 ps. The SRAMs are
clocked about 30 ps ahead of the registers' mean at SS, which gives their
inputs hold margin at the fast corner (run record "Clock tree of the placed
layout"). That offset stays inside the macro and does not move the balance
point.

Port budgets
------------

Each port belongs to one interface, which fixes its edge and its budget. A
budget is the external delay that the macro allows the SoC, and it applies to
both directions on the interface.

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
macro's input slew. The timing models were written without a driving cell on
``clk``, so the slew at that pin comes from the SoC's own clock tree. Each
port also carries a load for the wire that leaves it. The loads count
0.17 fF per um of signal wire, the mean of the platform's routing layers,
and about 0.5 fF for the pin of the receiving buffer.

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

Both resets are active low and asynchronous. Each asserts at once at the
handshake outputs (``s_axis_tready`` and ``m_axis_tvalid`` for ``rst_n``,
``ring_sdo`` for ``ring_rst_n``) and is released inside the macro through
synchronizers on its own clock, so the SoC may release it at any time. Both
clocks must run continuously in functional use, resets included. The lengths
below are those of the interface specification, section Resets.

==============  =========================  ===================================
Reset           Minimum length             First clock edge that acts
==============  =========================  ===================================
``rst_n``       16 ``clk`` cycles          the fourth ``clk`` edge after the
                                           pin rises
``ring_rst_n``  4 ``ring_clk`` cycles      the fourth ``ring_clk`` edge after
                                           the pin rises
==============  =========================  ===================================

At power-up both resets must be asserted together, each for at least its
minimum length with both clocks running. They may then be released in either
order, because the outcome of each reset alone is defined. A core reset keeps
the configuration, which belongs to the ring's reset domain, and a ring update
made while ``rst_n`` is still low reaches the pending configuration as usual.
After ``rst_n`` rises, ``s_axis_tready`` rises within five ``clk`` cycles and
the block waits for a TUSER beat.

Each clock domain also sees the other domain's reset through a plain
two-stage synchronizer, so that both sides of each crossing clear together.
The reset pins are timed as follows.

==============  ===============  ===============================
Reset           Synchronized to  Timing
==============  ===============  ===============================
``rst_n``       ``clk``,         within one core period of every
                ``ring_clk``     synchronizer, hold not checked
``ring_rst_n``  ``ring_clk``,    within one core period of every
                ``clk``          synchronizer, hold not checked
==============  ===============  ===============================

In scan mode the five synchronizers of the reset pins are bypassed, so a reset
reaches the registers directly from its port. The two plain synchronizers
through which each domain sees the other's reset are not bypassed. Their
registers are on the scan chains, so the patterns set and observe the reset of
both receivers of the crossings. Both resets are held inactive while the
chains shift.

Crossings inside the macro
--------------------------

The configuration passes from the ring to the core, and each frame's status
from the core to the ring, through a held register that is captured after its
flag has passed a two-stage synchronizer. The held words are bounded to one
core period from launch to capture and their hold checks are cut. The SoC
needs no constraint between ``clk`` and ``ring_clk`` for these paths, and
should declare the two clocks asynchronous at its own level.

Supplies and power
------------------

The macro has one supply, ``VDD``, and its ground, ``VSS``, with no power
switch. Both are brought out as straps on M9 over the core, as the pin table
gives, and the SoC's grid connects to every strap of both nets. Inside the
macro the standard-cell rails on M1 and M2 are tied by vertical M5 straps,
which also pick up the SRAMs' M4 supply pins, and a mesh on M8 and M9 joins
M5 through via stacks (the specification, section Power grid).

Static drop
~~~~~~~~~~~

The limit of 3% of the supply on each rail covers the SoC and the macro
together, because their drops add. Sign-off measured release 1.3's own
drop inside its grid at each point, with 1.2 mW taken for each SRAM on top
of the standard cells' workload power, which rises with the clock. The
SoC's drop up to the macro's M9 straps must stay within the rest, which the
faster point sets.

======  ================  ================  =====  ================
Rail    Drop at 666.6 ps  Drop at 740.7 ps  Limit  Left for the SoC
======  ================  ================  =====  ================
VDD     0.77%             0.70%             3%     2.23%
VSS     0.80%             0.72%             3%     2.20%
======  ================  ================  =====  ================

Power
~~~~~

The figures below are release 1.0's. Releases 1.2 and 1.3 give theirs in
their own sections above. The workload figure is sign-off's. The two ratios
are standard-cell power of the routed layout at TT, with extracted
parasitics and the activity of the bench's runs on the final netlist. The
views' ``power/`` folder gives each run by group.

==============================  ========  ======================================
Figure                          Value     Source
==============================  ========  ======================================
workload at TT                  71.6 mW   sign-off power, with 19.8 mW of it in
                                          the twelve SRAMs
idle against full load, TT      7.9%      the project's power ratio check
quarter load against full load  37.3%     the same check
==============================  ========  ======================================

The views' power reports of the release run give, by group:

============================  =========  =======  ==========  ==========  =======
Run                           Registers  Logic    Clock tree  SRAMs       Total
============================  =========  =======  ==========  ==========  =======
workload, TT                  24.7 mW    16.0 mW  11.1 mW     5.4 mW      57.2 mW
quarter load, TT              8.2 mW     5.1 mW   6.1 mW      2.7 mW      22.1 mW
idle, TT                      0.7 mW     0.1 mW   3.6 mW      1.6 mW      5.8 mW
workload, SS                  20.5 mW    14.0 mW  9.5 mW      5.4 mW      49.5 mW
============================  =========  =======  ==========  ==========  =======

The SRAM column is what the SRAM's Liberty gives and is an estimate.
Sign-off's workload figure adds the 1.2 mW for each SRAM that the
specification assumes, which makes 71.6 mW.

Keep-out
--------

The keep-out is left to the SoC's process monitor. It is one fifth of the die
width by one quarter of its height at the core's south-east corner, widened to
the site and row grid, and it reaches the die's south and east edges. In the
final layout it spans x = 209.844 to 264.870 um and y = 0 to 46.440 um.

The macro has no cells, rows, taps or supply shapes there, and no wire on M1
to M5. The SoC may place the monitor's cells there and route them on M1 to
M5, entering from the south or east edge. It brings its own rows, taps and
supply connection for them, because the macro's rails stop at the keep-out's
west edge. Above M5 the area belongs to the macro. Its signal wires may cross
the keep-out on M6 and M7, and its supply mesh, the M9 pins included, runs
over it on M8 and M9.

Scan
----

The flip-flops are stitched into 16 chains after placement. Chains 0 to 14
hold the ``clk`` registers and chain 15 the ``ring_clk`` registers, so no
chain crosses a clock. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The 12 flip-flops of the five synchronizers of the reset
pins and, from release 1.4 on, the unused spare flip-flops are not on a
chain, and every other flip-flop is, those of the crossings' synchronizers
included. ``scan_en`` reaches every scan flip-flop and every clock gate's
test enable of the design through its own buffer tree. While ``scan_en`` is
high the SRAM clocks stay gated off.

The 16 chains of the 7x7 macro hold 14,258 of its 14,270 flip-flops. Chains
0, 2, 5, 7, 10 and 12 have 941 flip-flops, chains 1, 3, 4, 6, 8, 9, 11, 13
and 14 have 942, and chain 15, on ``ring_clk``, has 134. The six chains of
941 invert, and the others do not.

The platform's scan flip-flop has only an inverted output, and each stage
feeds the next stage's scan input from it. Counted from ``scan_in[n]``, every
even-numbered flip-flop of a chain therefore holds the complement of the bit
that was shifted in, and a bit reaches ``scan_out[n]`` after as many shifts as
the chain is long, inverted when that length is odd. The project's scan flush
simulation checks this through every chain of the final netlist. The order of
the flip-flops in a chain is that of the scan connections in ``skd_top.v``.

.. include:: scan_chains.rst

Estimates
---------

The SRAM has a single timing view, typical at 0.70 V and 25 C, which serves
every corner, and an abstract layout. Figures that rest on either are
estimates:

* setup and hold at the SRAM pins at SS and FF, which carry twice the
  derate of the cells,
* the SRAMs' share of power, 19.8 mW of the workload at TT, and the SRAM
  lines of the power reports,
* the static drop, which takes 1.2 mW for each SRAM,
* DRC and LVS of the SRAMs, which the layout holds only as abstracts.

What the views leave out
------------------------

* The SRAM's layout. ``skd_top.gds`` places ``fakeram_256x128`` twelve times
  as an empty cell, and the platform gives only its LEF abstract and its
  Liberty.
* The SRAM's simulation model. The platform's model ORs each write into the
  stored word and starts as X, so a simulation of ``skd_top.v`` takes the
  project's own model, ``tb/models/fakeram_256x128.sv``, as sign-off does.
* Metal fill. The flow adds filler and tap cells only.
* Constraints for capture at the test clock. Capture rests on the functional
  timing at 666.6 ps or 740.7 ps, either stricter than the test clock, and on
  the shift mode's timing of the reset bypass.
* Test patterns and a test protocol. The views give the chains, their lengths
  and their inversion.
* Power at FF, and parasitics at the typical corner.
* Power at the speed grade's period. The power reports are of the bench's
  runs at 740.7 ps, and sign-off's power run of the speed grade gives the
  full-load figure at 666.6 ps.
