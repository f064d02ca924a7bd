Routing, GDS and the ECO round
==============================

The placed layout with the tree of the clock tree record was taken through
global and detailed routing, fill, the final report and the GDS merge by
``make gds``, and judged by ``make check-route`` and by sign-off's own
checks on the final DEF. The fakeram macros have no layout in the kit, so
the GDS holds them as empty cells of their LEF size. One run to GDS takes
about 2.5 minutes on eight threads. Slack is sign-off's where it was run,
setup at the slow corner and hold at the fast one, in modes func and shift.

Runs
----

===  ==============================================  ========  ========  =========  ===========
Run  Change                                          Setup     Hold      Overflow   Router
                                                     (ps)      (ps)      (edges)    violations
===  ==============================================  ========  ========  =========  ===========
1    first route of the designed tree                +0.8      +4.7      7          5, then 0
2    setup repaired with 10 ps in hand               +22.2     +1.0      6          0
3    trunk rule ahead of the gates only              n/a       n/a       2          0
4    port buffers kept through the repairs           +15.6     +5.3      3          0
5    scan_en buffers named apart from their nets     +15.6     +5.3      3          0
===  ==============================================  ========  ========  =========  ===========

Run 1 first left five violations on M4 between neighbouring macro pairs,
which stood 0.02 um apart, closer than the spacing of their obstructions::

  violation type: Metal Spacing
        srcs: inst:u_line_buffer.u_line_1_1.u_ram inst:u_line_buffer.u_line_2_0.u_ram
        bbox = (52.5220, 88.8000) - (52.5420, 172.8000) on Layer M4

The pairs now stand four sites apart, and the router closes with none. In
that run ``make check-route`` found 770 supply pins of the ``scan_en``
buffers on no net, since that tree is built after the grid's global
connection, and three endpoints in ``u_normalize`` at -5.0 ps by the flow's
own extraction. Sign-off passed its slack, electrical, clocks, routing,
placement, grid, macros, constrained, sdc and exceptions checks on it.

Run 2 repaired setup with 10 ps in hand, and the flow's extraction gave
+15.3 ps. Sign-off then failed its port buffer check, because the repair
after global routing had taken away the buffer of ``rst_n``::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

From run 4 on, each port's buffer is kept through the repairs, and run 4
passed slack, electrical, clocks, routing, placement, grid, macros,
constrained, sdc and exceptions. Sign-off's power and drop analysis could
not read its netlist, whose ``scan_en`` buffers carried the names of their
own nets::

  ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

Run 5 names them apart and is otherwise the same layout.

Run 3 gave the trunk rule to the 134 nets ahead of the clock gates only,
where run 2 had given it to 906, also behind the gates where the logic is
densest. The overflow left after global routing fell from six gcell edges
to two, and lies along the VSS strap of M8 at y = 37 um, whose via stacks
block M6 and M7. Each edge is one track over the adjusted capacity with
free tracks left, and neither the adjustment (0.15 to 0.3) nor more
congestion rounds removed it. A trial with two rows of cuts in each via
stack under the M8 straps, which frees most of M6 and M7 there, left three
edges over all the same and raised the final report's drop estimate from 27
to 45 mV, so the grid stays as it is. Detailed routing closes on these
edges without a violation.

Final layout
------------

=====================================  ==============================
Figure (run 5)                         Value
=====================================  ==============================
setup slack, slow corner               +15.6 ps (flow's own +11.7 ps)
hold slack, fast corner                +5.3 ps (flow's own +5.3 ps)
clock latency, slow corner             243 ps (mean of the registers)
clock skew                             35 ps
port register skew                     13 ps (limit 37 ps)
clock pin slew, typical corner         26.5 ps (limit 60 ps)
placed cells                           73,503
cell area                              11,324 um2 with 16,854 um2 of
                                       SRAMs
utilization                            64.2%
hold buffers                           3,043
router violations                      0
wire length                            441,530 um
power, typical corner, workload        74.0 mW (19.8 mW in the SRAMs)
static drop, VDD and VSS               0.80% and 0.73% (limit 3%)
=====================================  ==============================

ECO round
---------

``make eco`` reads sign-off's slack and electrical run of the same DEF
(the run's own record of the DEF's checksum must match). If both pass, it
leaves the layout as it is, as it did on run 4. Otherwise it reads
sign-off's parasitics for the slow and fast corners, repairs setup and hold
with 5 ps and 3 ps in hand, legalizes only new and resized cells, routes
the changed nets and fills again, and writes the variant ``base_eco`` to
GDS.

The round was forced once on run 4 with ``make eco-round``. On sign-off's
parasitics the flow read +15.68 ps of setup and +5.30 ps of hold, within
0.1 ps of sign-off's figures. The round changed 290 cells, routed with no
violation in 26 seconds, and its own extraction gave +11.7 ps and +7.4 ps.
An earlier attempt read parasitics from a layout that had been rebuilt in
the meantime and timed -284 ps, so the checksum test now stops such a run.

Not run
-------

DRC, LVS, antenna (the kit has none), and the bench on the final netlist.
Power and drop were read on run 5 only, with the SRAMs at 1.2 mW each as
the specification assumes, so both are estimates. Figures on the SRAM pins
rest on their typical-only view and are estimates too.
