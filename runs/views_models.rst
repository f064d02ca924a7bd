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

Model hold at ``ring_update``
-----------------------------

The views' check of release 1.0 found the SS timing model 4.78 ps
pessimistic for hold at ``ring_update``, in both modes, against a limit of
5 ps. The same port gives the largest difference at TT (3.16 ps) and FF
(2.50 ps). The path was timed again in OpenSTA, flat and with the model in
the check's register wrapper, and in the layout tool, which writes the
models, on copies of the release views. 

Where the difference lies
~~~~~~~~~~~~~~~~~~~~~~~~~

The model's hold arc is read at a clock slew of 0 ps, which is an index of
the table, and at the port slew of 28.46 ps, between the 20 and 40 ps
columns. The flat run has the same launching register and the same load,
since the model folds the port's wire into its pin capacitance (0.746 fF on
the early side, equal to the flat net).

=============================================  ============  ============
Part of the hold check, func at SS             Model run     Flat run
=============================================  ============  ============
launching register, clock to output            64.00 ps      63.98 ps
slew at the port buffer's input                28.46 ps      27.80 ps
hold requirement of the block at the port      -193.58 ps    -198.38 ps
hold slack                                     249.58 ps     254.36 ps
=============================================  ============  ============

The port wire's resistance sharpens the flat slew by 0.66 ps, and with the
launching register's 0.02 ps the flat data arrive 0.30 ps earlier. The
interpolation between the two columns adds 0.003 ps, since OpenSTA's timing
of the block alone is nearly linear there (-195.57, -198.66 and -202.88 ps
at 20, 28.46 and 40 ps). The clock insertion of the capturing register
agrees within 0.1 ps. The rest is in the arc itself. The table holds
-190.49 and -197.80 ps at 20 and 40 ps, 5.08 ps above OpenSTA's values at
the same slews, and 5.08 ps less the 0.30 ps gives the 4.78 ps.

One gate
~~~~~~~~

The table values equal the layout tool's own hold timing of the block at
those slews to the last digit, with ``u_ring.holding[27]`` as its worst
endpoint. OpenSTA's worst endpoint is ``u_ring.holding[13]``. On the path
to ``u_ring.holding[27]`` the two timers agree within 0.05 ps as far as the
AO32 gate ``_106734_``, and part there::

  _106734_ (AO32x1) B2 fall to Y fall, early, input slew 51.2 ps, load 0.47 fF
                              layout tool   OpenSTA
  cell delay, derated 0.95    33.26 ps      38.93 ps
  slew at Y                   10.49 ps      12.41 ps
  library hold time at D      5.85 ps       5.27 ps
  hold slack at holding[27]   185.58 ps     191.81 ps

Both timers read the cell's B2 fall arcs alike, and the fastest of them
gives 40.98 ps before derate at this slew and load. The layout tool's
35.0 ps before derate lies below every arc of the table. By default the
layout tool times the inputs of a gate that carry one signal as switching
together. At ``_106734_``, B2 and A1 both come from ``ring_update`` through
``rebuffer3839``, and A1 passes one more inverter (``rebuffer826``). With
that default turned off, the layout tool gives 190.70 ps of slack at
``u_ring.holding[13]``, against OpenSTA's 190.66 ps. In a copy of the layout
with A1 moved to another net the delay became 38.94 ps, and with A3 moved
off the net that it shares with A2 it stayed at 33.26 ps. The pairing of A1
with B2 therefore gives the earlier edge. From the netlist, B2 falls and A1
rises on a rising ``ring_update``, so the two inputs do not switch in the
same direction on this path.

Models written without it
~~~~~~~~~~~~~~~~~~~~~~~~~

The SS and FF models were written again in copies with that default turned
off, and the wrapper's model run was repeated. Written with the default,
the SS model equals the released one byte for byte, so the copies rebuild
the release state.

=========================================  ==============  ==============  ==========
Item, func                                 Released model  Default off     Flat
=========================================  ==============  ==============  ==========
``ring_update`` hold slack, SS             249.58 ps       254.69 ps       254.36 ps
difference from flat, SS                   -4.78 ps        +0.33 ps
``ring_update`` hold slack, FF             96.66 ps        99.32 ps        99.16 ps
difference from flat, FF                   -2.50 ps        +0.16 ps
=========================================  ==============  ==============  ==========

Turning the default off changes the SS model at seven pins (``clk``,
``m_axis_tready``, ``ring_capture``, ``ring_sdi``, ``ring_shift``,
``ring_update`` and ``s_axis_tvalid``). At SS the hold differences at these
ports fall from up to 4.78 ps to at most 0.34 ps, and their setup
differences stay within 0.41 ps. The views were not rebuilt, and TT was not
rerun.

The check prints only the worst item of each side, so the release record
gives 0.8 ps as the largest difference at any other port. The release
check's own files show ``ring_sdo`` hold in func at +2.60 ps at SS, +1.76 ps
at TT and +1.32 ps at FF, with the model on the optimistic side. That item
is the same with either model, and its cause was not examined.

Not established
~~~~~~~~~~~~~~~

Why the layout tool's treatment of the paired inputs gives a delay below
every arc of the cell's table could not be found from its description of
the setting.

For release 1.1 the views write each model with that setting off
(``tools/model_setup.tcl``), and the views check of the ECO layout gives the
figures that follow from it (runs/eco_bypass.rst).
