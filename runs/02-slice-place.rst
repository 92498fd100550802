Run 02: first slice placement at the real clock
===============================================

The full slice (``CLIENTS`` = 8, outline 235.6 x 138.0 um) ran through the
floorplan, power grid, scan swap, global placement with stitching of four
chains and detailed placement with repair, at 853.333 ps with scan flops
and clock gates in.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - synthesis estimate
     - +7
     -
     -
     - 94,982
     -
   * - global placement and stitching
     - -39.6
     - -379.8
     - -10.0
     - 101,614
     - 61%
   * - detailed placement and repair
     - -2.8
     - -2.8
     - -10.1
     - 102,392
     - 61%

Every path near the limit lies in the client adapter: the position lookup
into the bank request (14 levels of AND-OR logic), the fill loop's mark
compares (+3 to +7 ps) and the write queue's order compare. The hold misses
are inputs against an ideal clock at FF and the mapper's address into the
macro, whose 50 ps hold the clock tree stage repairs. SLVT was 10.9% of
cells. The early sign-off on this DEF passed lock, placement, exceptions,
constrained and sdc. Not run: clock tree, routing and the full sign-off.
