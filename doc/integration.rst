Rockwood-XC integration notes
=============================

``rockwood`` is delivered as one hard block with six placed copies of the
``port_slice`` partition. These notes give what chip integration needs
beyond the interface manual: the views, the pin plan, clocks and resets,
test access and power.

Views
-----

``make handoff`` builds, for each level and revision, the GDS, the LEF
abstract, a Liberty view for each corner (slow, typical and fast), the
final netlist, the extracted SPEF and the SDC of each mode, under
``build/handoff/``. The slice's timing views are written from an SDC
without driving cells, one corner a session, so that the fast view keeps
the fast clock-to-output.

Pin plan
--------

The PHY buses of ports 0 to 2 leave on the south edge and those of ports 3
to 5 on the north edge, each directly over the slice that serves it. Along
the edge, from west to east, a port's pins run in lane-major order: for
lane 0 to 3 the 66 data bits from 66l to 66l + 65, the three tag bits
from 3l to 3l + 2 and the valid bit l, first for receive and then for
transmit, each followed by its boundary marker. The north row is the south
row mirrored about the x axis, so both rows keep the same west-to-east
order. The register port, both clocks, both resets and the test pins are on
the west edge.

In the ECO revision the receive and transmit buses of port 5 move to the
upper half of the east edge, in the same order from south to north. A
north strip above the north row and an east strip beside slice 5, each
about 25 um wide, are kept free of top logic in the base revision for that
route.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 853.333 ps
     - 10 ns
     - slices, switch, calendar controller, core side of the register hub
   * - ``reg_clk``
     - 4 ns
     - 10 ns
     - register side of the register hub

The clocks are asynchronous to each other. Each reset must be held for at
least 128 ns with both clocks running; the interface manual gives what a
reset of one domain alone does. In test mode (``test_mode`` high) the
reset pins reach the flops directly.

A register access to a slice takes about 6 ``reg_clk`` cycles from the
rising edge of ``reg_req`` to that of ``reg_ack``, and an access to the
top's own registers about 5.

Test
----

Every flop is a scan flop except the first stages of the synchronizers.
There are 26 chains: chains 4p to 4p + 3 run through slice p, chain 24
through the top's ``clk`` flops and chain 25 through its ``reg_clk`` flops.
In shift both clocks run at 10 ns with ``scan_en`` high; ``scan_en`` is
also the test enable of every clock gate.
