Run 04: top clock tree, routing and first GDS
=============================================

The top was placed again with the routed slice's own views (213.246 x
148.77 um), which are now what ``TOP_SLICE_VIEWS`` defaults to. The die
came to 684.072 x 427.950 um (1.60:1), with 9.666 um channels and a
99.9 um spine. The clock tree, global and detailed routing, fill, the
final netlist and the merged GDS followed.

Clock tree
----------

The tree builder takes the slices' clock pins as sinks with the insertion
delay of their views, so it clocks the pins that much ahead of the top's
registers. The flow reads the same insertion from each view, as the
midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path`` at the
slew that reaches the pin (234 ps at SS, 178 ps at TT, 146 ps at FF), and
reports every slice's registers against the mean arrival of the top's
registers after each stage. After the tree the slices lay within -4 to
+9 ps of the top's registers at SS and FF.

The clock wires of the estimate and of the extracted SPEF agree (mean
arrival 445 and 443 ps at SS). A session that only extracts, without
reading the SPEF back, read 294 ps and put the slices 50 ps late; that
reading is not the one that the sign-off takes, and none of the figures
below come from it.

Scan enable into the far slices
-------------------------------

The one path that did not close by itself is ``scan_en`` from the west
edge to the slices at the far end of the spine (about 600 um). The slice
takes 60% of the period inside and the port 20% outside, which leaves
about 200 ps of wire at SS. The repair stopped at -10 ps after global
route at its default price of area, and at -2.4 ps after routing. With
``set_opt_config -area_per_period 20`` the global route came to -10.9 ps
and the routed, extracted design to -2.4 ps again on slice 2. Setup
margins at global route, a second repair, wider late nets, M6 and M7 for
the enable's nets and larger drivers at the slice pins all left it worse.

The route stage therefore sizes down the clock leaf buffer of each slice
whose enable misses by less than 3 ps (BUFx12f to BUFx8, one buffer a
slice pin). That clocks slices 1, 2 and 5 about 5 ps later.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps, SS)
     - TNS (ps)
     - Hold (ps, FF)
     - Cells
   * - Placement (ideal clocks)
     - -49.9
     - -402.6
     - 21.8
     - 22,826
   * - Clock tree
     - -108.6
     - -312.5
     - 10.0
     - 24,280
   * - Global route
     - -10.9
     - -25.7
     - 12.1
     - 32,108
   * - Detailed route, before the leaf sizing
     - -2.4
     - -4.7
     - 11.7
     - 32,108
   * - Final, extracted
     - +4.2
     - 0
     - +7.7
     - 32,108

The slice offsets at the end, registers against the top's mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top mean
     - Slices 0 and 3
     - Slices 1 and 4
     - Slices 2 and 5
   * - SS
     - 443.2 ps
     - +5.6, -0.7 ps
     - +10.7, +3.4 ps
     - +14.8, +14.6 ps
   * - TT
     - 346.7 ps
     - +1.8, -3.2 ps
     - +9.5, +2.5 ps
     - +12.8, +12.7 ps
   * - FF
     - 294.9 ps
     - -0.8, -4.9 ps
     - +9.1, +1.9 ps
     - +11.8, +11.7 ps

The cost is hold on the receive ports of slice 1 at FF (+7.7 ps, from
+11.7).

Routing
-------

Global routing ended without overflow of the real tracks. Against the
capacity less the 30% reserve on M3 to M7, 56 gcell edges were over by
one or two tracks at the first route and 52 after repair, 46 of them
between x = 300 and 400 um, where the four lane groups cross the spine
upright (``global_route_congestion.png``). The rest of the spine is
mostly idle. Detailed routing closed with no violations in six passes.
Signals use M1 to M7, and only M7 over the slices; M8 and M9 hold the
supply alone.

The repair at global route added about 5,700 buffers on nets into and over
the slices, for sharper edges there (RSZ-9972). Cell area stays 3,943 um2,
about 1.3% of the core.

Not done
--------

The full sign-off of the top is recorded apart. The flow's hold margin
(8 ps on the routed wires) was not revisited after the leaf sizing.
