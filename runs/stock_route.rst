Stock clock tree and routing after placement run 3
==================================================

The placed layout of placement run 3 was taken on by the flow's stock clock
tree, its timing repair after the tree and after global routing, and
detailed routing, with the committed constraints. Nothing of the designed
clock tree or the routing settings was in yet. The run shows how far the
present flow goes and how long CI waits for it.

=====================  =============  ================================
Step                   Time           Result
=====================  =============  ================================
clock tree and repair  40 s           1,281 buffers on clk in 10
                                      levels, 14 on ring_clk, 2,081
                                      hold buffers
global route           14 s           no overflow, 9 gcell edges over
                                      the adjusted capacity
detailed route         8 s            5 violations after 8 passes
=====================  =============  ================================

Setup misses by 492 ps and hold by 36.5 ps, both from wire estimates of the
placement on the routed cells. The worst setup paths are still those of
``scan_en`` described in the placement record, and repair again stopped on
them::

  [INFO LPN-0116] The worst path runs from scan_en to u_ring.segment\[19\]$_SDFFE_PP0P_/SE, with slack -475.383.

The router also listed 2,191 violations that it does not count, among cells
and supplies (the first is an end-of-line keep-out on M2). The floorplan
check passes on the routed layout. Extraction, sign-off timing, IR drop and
DRC were not run.
