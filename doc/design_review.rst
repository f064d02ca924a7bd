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
