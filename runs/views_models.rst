Timing models against flat timing
=================================

The release run of 5124ea3 (runs/release_1.rst) built every view, but its
check found the timing models up to 11.2 ps away from flat timing of the
netlist in the register wrapper, against a limit of 5 ps, at
``m_axis_tvalid``, ``ring_update``, ``scan_in[10]`` and ``scan_in[15]``.
Two causes were found in the layout, and both were mended there. The views'
scripts and the check are unchanged.

Port wires
----------

The north pins stood over the macro row, and placement had put each port's
first cell near its loads below the row. The wire from pin to first cell
ran up to 115 um on the ring and scan ports (``scan_out[8]`` 115 um,
``ring_shift`` 110 um, ``scan_in[15]`` 92 um), and timing-driven placement
had left inverters or several loads on four of them. A Liberty model can
give such a wire only as pin capacitance, up to 18.3 fF here. In the
wrapper the launching register drove that load lumped in the model run, and
as a resistive wire in the flat run, where its delay was 11 ps shorter at
``scan_in[10]``. Driving the inputs through the constraints' ``BUFx4`` in
both runs, tried on the same views, left 10.8 ps at ``scan_in[15]``, so the
difference came from the wire's resistance and not from the weak driver.

The north pins now stand above the six pin channels and the two ends of the
macro row, placed in order by least total displacement from where the chain
strips want them. After global placement every port that switches gets its
buffer in the row beside its pin (a new ``BUFx4`` where the port had none
of its own, five ports), the buffers are legalised and fixed, and the port
nets are kept from repair. On the final layout no port's first cell stands
more than 6.5 um from its pin, and the largest input pin capacitance of the
SS model is 1.13 fF.

Reset bypass
------------

``m_axis_tvalid`` is forced low by the output reset synchronizer through
its bypass cell (OAI22). Its inputs from ``scan_mode`` are held by case
analysis, but their nets came in at 93 and 115 ps. Sign-off's timer gives
the cell's output the slowest slew over all its arcs, 47.8 ps from the held
B1 input, while the model writer carries the path's own, 25.2 ps, and the
difference grew to 9 ps over the next two cells. Both timers agreed on
every other stage of the path::

  u_output_reset_sync.u_bypass/Y   model writer slew 25.21   sign-off's timer slew 47.78
  rebuffer2172/Y                   delay 21.83               delay 28.95

Each bypass cell's inputs other than the synchronizer's output (A1, A2, B1)
now get a buffer of their own beside the cell, placed before the clock tree
and kept from repair (15 buffers on five synchronizers).

Result
------

The views' wrapper check on the layout of this change (the ECO layout of
commit edcd43d, built in the working build):

======================================  ==========================  ===========================
Figure                                  Release run of 5124ea3      Commit edcd43d
======================================  ==========================  ===========================
items over 5 ps                         28                          0
largest difference                      11.2 ps (``m_axis_tvalid``  4.8 ps (``ring_update``
                                        setup, SS)                  hold, SS, model pessimistic)
largest difference at any other port    8.2 ps (``scan_in[10]``)    0.8 ps (``m_axis_tready``
                                                                    hold, SS)
longest wire from pin to first cell     115 um                      6.5 um
largest input pin capacitance (SS)      18.3 fF                     1.13 fF
sign-off setup / hold on the base       +9.5 / +2.7 ps              +19.2 / +3.9 ps
layout, before the ECO round
======================================  ==========================  ===========================

::

  port slack, model against netlist in the wrapper (limit 5.0 ps)
    func ss: 77 ports, worst setup -0.56 ps (ring_sdo), worst hold -4.78 ps (ring_update)
    func ff: 77 ports, worst setup -0.26 ps (ring_shift), worst hold -2.50 ps (ring_update)
    shift ss: 77 ports, worst setup -0.46 ps (scan_out[9]), worst hold -4.78 ps (ring_update)
  VIEWS PASS: wrapper

The 4.8 ps at ``ring_update`` hold is the one figure close to the limit. The
model's hold arc there is 4.7 ps larger than the flat path gives, on the
safe side, and its cause was not examined. Sign-off and the views of the
released layout are recorded in the release run record.
