Run 01: cell count and the number of client contexts
====================================================

The slice was synthesized flat at SS with RVT and SLVT cells, registers
kept as named, at 853.333 ps, first with ``CLIENTS`` = 8 and then with 4.

.. list-table::
   :header-rows: 1

   * - ``CLIENTS``
     - Cells
     - Registers
     - Cell area (um2)
   * - 8
     - 94,982
     - 26,577
     - 17,209
   * - 4
     - 81,580
     - 24,369
     - 15,458

Most cells do not depend on the client count. With the hierarchy kept, the
adapter's four write queues took about 31,000 cells, the re-timer's four
banks with their 22-entry queues about 21,000, the slice registers with the
A/B tables and counters about 12,500, and the eight per-client fill loops
about 8,000. Four contexts come nearest the estimate of 28,000 cells a
slice, so ``CLIENTS`` is 4. The slice is still about 2.9 times the
estimate and 1.5 times the 56,000 cells that the size limit allows; the
figure stands as a miss in the pending list, since the queues and tables
are what the specification asks for.

The outline follows at 56% utilization: (15,458 + 8 x 234) / 0.56 = 30,947
um2, drawn as 211.086 x 146.61 um so that the die comes to 1.6:1.
