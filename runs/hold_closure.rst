Hold margin on scan stitches
============================

The layout of the second whole sign-off run met hold at FF by +3.2 ps, on a
scan stitch from ``u_column_delay`` to ``u_weights``. A stitch has no logic
between the ``QN`` of one flip-flop and the ``SI`` of the next, so its hold
slack is what remains of the flip-flop's own delay after the skew between
the two clock pins. The chains were ordered by location alone, and 3,815 of
the 12,394 stitches between two flip-flops joined registers under different
clock gates, whose branches the tree balances against each other only
coarsely. The SoC times the macro flat at integration, where hold inside a
hardened block has read 4 to 6 ps worse than in the block alone, so the block
must keep at least 6 ps.

Two changes followed. Within each chain the flip-flops of one clock gate now
follow each other, in the order in which the serpentine first reaches the
gate (commit 9ce90d2). The routed layout then goes through the scripted ECO
round with sign-off's own parasitics, which adds delay where hold is below
9 ps and resizes cells on setup paths below 20 ps. ``make signoff`` runs the
round and judges its result.

All figures below are sign-off's slack check
(``signoff run signoff/skd.toml --only slack,electrical``) on each layout,
and the flow's own counts. The layouts were built on eight threads from the
same netlist and the frozen outline.

====================================  ==========  ==========  ==========  ==========
Figure                                Before      Restitched  ECO, setup  ECO, setup
                                                              margin 5    margin 20
====================================  ==========  ==========  ==========  ==========
hold at FF, func and shift            +3.2 ps     +2.7 ps     +11.3 ps    +11.2 ps
hold at TT, func and shift            +10.2 ps    +12.6 ps    +17.1 ps    +16.8 ps
hold at SS, func and shift            +19.8 ps    +22.6 ps    +28.2 ps    +27.2 ps
setup at SS, func                     +22.7 ps    +9.5 ps     +9.6 ps     +21.6 ps
setup at SS, shift                    +5,470 ps   +5,483 ps   +5,483 ps   +5,483 ps
stitches across gated branches        3,815 of    674 of      475 of      n/a
                                      12,394      13,424      13,115
hold buffers of the flow              3,012       1,878       1,878       1,878
hold buffers of the ECO round         n/a         n/a         915         915
placed cells                          71,654      70,931      n/a         71,843
utilization                           63.5%       63.5%       n/a         63.6%
====================================  ==========  ==========  ==========  ==========

Hold buffers count the cells named ``hold*`` in each netlist. The flow
inserted 625 of them after the tree before the change and 385 after it, and
the rest after global routing. A
stitch between two flip-flops is counted where a flip-flop's ``QN`` drives
the next ``SI`` directly, so stitches that already carry a hold buffer are
left out of both counts. The restitched layout lost setup on a divider path
in ``u_steer`` that lies away from the scan wires, and its worst hold moved
to the input FIFO's ``s_axis_tuser`` path, at +2.4 ps in the flow's own
timing with sign-off's parasitics. The ECO round mended both. With a setup
margin of 5 ps it left setup at +9.6 ps; with 20 ps it resized 11 cells and
gained 12 ps.

Report lines of the round with the margins that ``make signoff`` uses::

  [INFO RSZ-0046] Found 63 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 915 hold buffers.
  cells added or resized    1002
  setup at the slow corner      9.49 ps before (sign-off's wires),    16.58 ps after (extracted)
  hold at the fast corner       2.43 ps before (sign-off's wires),    11.25 ps after (extracted)

Sign-off's slack on its result::

  figures: period_ns=0.7407 setup_slack_ns=0.021567 hold_slack_ns=0.011213

A partial run of every layout check on the same layout (size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, sdc, constrained, exceptions) passed, with
a die of 46,771 um2. Its goals check could not judge the bench figures,
which that run did not measure. The round's 915 delay cells are
``HB1xp67``, 541 of them ahead of ``D`` pins and 329 ahead of ``SI`` pins.
The whole sign-off of the result is recorded in the third whole sign-off
run.
