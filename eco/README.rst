ECO revision
============

The ECO revision of ``rockwood`` moves the receive and transmit buses of
port 5 from the north edge to the upper half of the east edge and tightens
the PHY budgets to 52% (receive) and 50% (transmit) of the period. It is a
patch of a copy of the routed base database, so the base revision's RTL,
scripts and database stay as they are. The clock tree, the port latencies,
the logic and the single slice master are those of the base.

Pin map
-------

Port 5's buses keep their lane-major order round the north-east corner, so
the east edge carries them from north to south, receive first. All other
pins stay where the base revision has them.

.. list-table::
   :header-rows: 1

   * - Bus
     - Edge and layer
     - First pin, north
     - Last pin, south
   * - ``rx5_`` (281 pins)
     - east, M4
     - ``rx5_data[0]`` at y = 426.972 um
     - ``rx5_boundary`` at y = 373.212 um
   * - ``tx5_`` (281 pins)
     - east, M4
     - ``tx5_data[0]`` at y = 373.020 um
     - ``tx5_boundary`` at y = 319.260 um

The pins stand 0.192 um apart. Each has its own port buffer beside it,
and routes longer than 120 um get evenly spaced repeaters. A transmit
route keeps the base revision's port buffer over its slice pin as the far
repeater, and a receive route ends directly at its slice pin. These cells
and wires stand only in the north strip above the north row and in the
east strip beside slice 5. A receive input may arrive up to 52% of the
period, and a transmit output is required up to 50% of the period, after
the mean clock arrival at the registers; the register port keeps 45%.

Stages
------

The patch has three stages, each one script and one session:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - patch
     - ``patch.tcl``
     - Moves the 562 pins, takes out the base port buffers of port 5's
       receive pins, adds a port buffer at each pin and repeaters on
       routes over 120 um, moves the base transmit port buffers to SLVT at
       the same size, legalizes the new cells with every base cell locked,
       and routes the new nets globally on M4 to M7
   * - route
     - ``route.tcl``
     - Detailed route of the nets that the patch left without wires
   * - finish
     - ``finish.tcl``
     - Fill of the gaps that the patch opened, supplies, DEF, netlist,
       extraction and reports

``port5.tcl`` holds what the stages share, among it the report of port 5's
slack by pin (``reports/port5_STAGE.txt``).

Building
--------

The revision builds in ``build/rockwood_eco/`` from the base top's
``final.odb``, which make builds first.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-finish eco-gds``
     - The revision's routed database, DEF, netlist, SPEF and GDS
   * - ``make eco-checks``
     - Flat timing in both modes, scan shift through every chain, the
       layout check with the revision's pin sides, its bad cases, and the
       clock-tree comparison with its bad case
   * - ``make eco-signoff``
     - ``signoff run signoff/rockwood_eco.toml``, about two hours

``ECO_PIN_ORDER=south_to_north`` builds the rejected pin order, for
comparison.

Feasibility
-----------

Port 5's farthest receive pin (``rx5_data[0]``) has about 260 um of route
to its slice pin, and the top's share of the receive budget in the
revision is about 170 ps. With BUFx4 buffers in RVT and a repeater at the
middle of each long route, the global route left the farthest receive pins
145 ps short. The global router had put much of the new wiring on M2 and
M3, whose resistance is two to four times that of M4 to M7, and the base
port buffers, small RVT cells, took the slew of a long wire. Each of the
following changes was measured at global route in turn, as the worst
receive slack: BUFx8 in SLVT (-41.6 ps), the new nets on M4 to M7 (-28.9
ps), the base port buffers in SLVT at the same size (-14.0 ps), BUFx12f in
SLVT (+9.4 ps) and the base receive port buffers taken out, which leaves
two buffers on a receive route (+29.0 ps). Taking out the transmit ones as
well left the slice's own driver on the long wire (-19.1 ps on
``tx5_data[0]``). A repeater every 80 um instead of 120 um congested the
strips and lost 10 to 15 ps. The pin order from south to north left the
first receive pins about 345 um from their slice pins, and missed by 29.5
ps with BUFx12f and the base port buffers in SLVT.

Results
-------

The sign-off counts the port budgets from another register than the
flow's finish step, which loads both corners at once: its reference is
clocked at 504.5 ps at SS, the flow's at 493.4 ps. That accounts for 11 of
the 16 ps by which the sign-off reads port 5's receive setup lower than
the flow's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Port 5 worst setup at global route (SS), receive and transmit
     - +29.0 ps (``rx5_data[76]``), +49.6 ps (``tx5_valid[0]``)
   * - Port 5 farthest pins, setup at global route (SS)
     - ``rx5_data[0]`` +47.2 ps, ``tx5_data[0]`` +64.7 ps
   * - Port 5 worst setup on the extracted wires (SS)
     - +22.9 ps receive, +39.3 ps transmit
   * - Port 5 worst hold on the extracted wires (FF)
     - +62.5 ps receive, +70.6 ps transmit
   * - Sign-off ``slack`` in ``func`` at SS: setup, output setup
     - +6.8 ps (``rx5_data[2]``), +78.3 ps (``tx5_data[59]``)
   * - Sign-off ``slack`` in ``func`` at FF: hold, output hold
     - +8.7 ps (``scan_in[25]``, as in the base), +45.8 ps
   * - Flat timing in ``func``, setup at SS: all paths, from ``rx5_``, to
       ``tx5_``
     - +5.9 ps, +17.7 ps, +44.3 ps
   * - Flat timing in ``func``, hold at FF: all paths, from ``rx5_``, to
       ``tx5_``
     - +3.9 ps, +58.8 ps, +68.4 ps
   * - Cells added, moved, resized, removed at the top (sign-off
       ``frozen``)
     - 1,070, 0, 281, 281
   * - Clock arrival at every sink against the base, SS and FF
     - no difference (tolerance 0.5 ps)
   * - Router violations, DRC of the router
     - 0, 0

Sign-off
--------

The revision's full run (``make eco-signoff``, about two hours) was ended
by the machine's out-of-memory killer each time that it shared the
machine with other top-level runs, so its checks were run in groups with
``--only``, each with its own output folder (run 17). ``make signoff`` now
runs it after the slice's run, beside the base top's only. The revision
is **not signed off**.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, structure, design, equiv, rtl, crossings, frozen,
       placement, macros, grid, routing, power, parasitics, corners,
       electrical, slack, clocks, sdc, constrained, exceptions, bench,
       coverage, gatesim, lvs
     - pass
   * - goals
     - ``eco_top_cells_changed`` 1,070 of at most 1,500
   * - ir
     - fail: 3.67% on VDD at ``u_slice_2`` and 3.28% on VSS at
       ``u_slice_1``, against 1.5%, the base grid's drop with each slice
       copy at its own run's 92.1 mW (listed as ``rockwood_eco:ir``)
   * - drc, levels
     - drc passes (594 of 2,967 windows), lvs passes; levels read this
       build's stale slice report (OPEN, run 13), which ``make signoff``
       replaces by the slice's own run first
   * - mutants, faults, record
     - not run on the revision; its bench and RTL are the base's, whose
       top run catches 30 of 30 and 20 of 20; record is listed as
       ``rockwood_eco:record``
