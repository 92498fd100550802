Run 10: both levels rebuilt on the corrected adapter
====================================================

Both levels were rebuilt from synthesis to GDS on the adapter of runs 05
to 09 with three changes: the vacant client's start at its low mark and
the hold on insertion across a switch (R31, R32), and the window limit of
59 cycles past the horizon (R33). A whole build of the slice takes about
eight minutes, and the top about seven, with four threads. Three builds
of each level were made before the one that was signed off, because flat
timing and the layout checks found two faults on the way.

Scan enable into the far slices
-------------------------------

On the first rebuild, flat timing failed at SS in func mode with -6.3 ps
on three ends, all clock gate enables in slices 2 and 5:

::

   setup func slow into_u_slice_5 wns -6.31 tns -7.29 failing 3

                      170.7  654.4 ^ input external delay
     1   31.1   32.7   22.0  681.6 ^ scan_en_repeater_0/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1   14.4   21.4   43.0  862.4 ^ scan_en_tap_5/Y (BUFx12f_ASAP7_75t_SL)
     ...                                  (ten cells inside the slice)
    15   33.1   93.2   40.3 1075.3 ^ u_slice_5/rebuffer11678/Y (INVx4_ASAP7_75t_SL)
               104.8   18.0 1093.3 ^ u_slice_5/...u_gate.u_icg/SE (ICGx1_ASAP7_75t_R)
                                     -6.3   slack (VIOLATED)

The top's trunk takes 208 ps over about 600 um to slice 5's pin, and slice
5 is clocked 28 ps ahead of the reference register, so the enable reaches
the slice 47.7% of the period after the slice's mean arrival. The slice's
own constraints gave the outside 40%, and with that budget its enable tree
took 231 ps in ten cells and reached a clock gate with a slew of 93 ps.
The top's own timing on the slice's abstract view reported +50.7 ps on
the same build, so the miss showed only in flat timing. The slice's budget for the outside
was raised to 50%, which leaves the top 256 ps from its pin, and the slice
rebuilt its tree within the other half. Flat timing then passed, with
+49.1 ps into slice 5.

Hold buffers in the strips
--------------------------

The layout check of the top's placement found two repair buffers on
``rx_tag[5]`` of slices 4 and 5 in the north strip. The routed top held
far more: 2,043 hold buffers in the north strip and 2,420 in the south
strip, on nearly every receive input. The slice's hold time at its
receive pins is about 105 ps at FF, the slices' registers come 0 to 25 ps
after the top's reference, and the top's hold repair works to a margin of
10 ps, so it added one to three buffers on each receive route, and that
route lies in the strips kept for the ECO.

The slice now holds its receive pins for data that arrives 1.5% of the
period (12.8 ps) before its mean arrival, and the top keeps the nets from
its PHY port buffers to the slice pins from repair. A budget of 3% was
tried first: the slice's hold repair then stopped 13 ps short on
``rx_data[247]``, because the receive registers hang 23 ps late on the
slice's own tree. With 1.5% the slice's hold time at the receive pins fell
to about 87 ps. The top's repair then moved its hold buffers to the nets
between the port pins and the port buffers, which it could still change.

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers in the north strip
     - Other cells in the strips at placement
   * - First rebuild
     - 2,043
     - 2 (``rebuffer14718``, ``rebuffer14719``)
   * - Signed-off build
     - 769
     - 3 (``rebuffer1`` to ``rebuffer3``)

The strips therefore still hold cells other than port buffers, and the
layout check fails on them (``eco-strips`` in the pending list). The
remaining cause is the top's clock tree, which clocks four of the six
slices 20 to 25 ps after the top's registers at FF. Keeping the port nets
from repair as well would leave those inputs about 8 ps from the repair's
margin, so the tree has to come first.

Flow figures of the signed-off build
------------------------------------

From the flow's own final reports (SS setup with 5% derates and the SDC's
uncertainty, FF hold):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Router violations
   * - ``port_slice``
     - +0.9 ps
     - +2.9 ps
     - 0
   * - ``rockwood``
     - +102.9 ps
     - +10.1 ps
     - 0

Flat timing of these two builds (``make flat-timing``): func setup at SS
+5.9 ps (the worst path inside a slice), +52.9 ps into slice 5 and +107.9
ps out of it; func hold at FF +6.9 ps, +13.6 ps into the register files;
shift setup +5,053 ps and hold +6.9 ps.

The sign-off of both levels is recorded in run 11.
