Run 05: slice sign-off with four client contexts
================================================

The slice was rebuilt from synthesis to GDS with ``CLIENTS`` = 4, the
outline of run 01 (211.086 x 146.61 um) and the port buffers that the first
sign-off (with eight contexts) had found missing on ``cfg_req`` and two
scan outputs, and then signed off in full (``signoff run
signoff/port_slice.toml -j 4 --record``, 66 minutes, 10.8 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight contexts (first sign-off)
     - Four contexts
   * - Setup slack at SS, func
     - +5.4 ps
     - +10.2 ps
   * - Hold slack at FF
     - +6.1 ps
     - +5.5 ps
   * - Logic cells (size check)
     - 94,861
     - 81,411
   * - Placed cells with buffers, taps aside
     - 110,240
     - 96,235
   * - Utilization
     - 66.7%
     - 61.1%
   * - Clock latency, skew, slew at TT
     - 234.9 ps, 25.7 ps, 38.2 ps
     - 222.4 ps, 26.0 ps, 41.3 ps
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Port buffers (electrical)
     - 3 ports without
     - pass

Passed: lock, design, placement, structure, crossings, lvs, equiv, grid,
macros, rtl, electrical, parasitics, corners, slack (36 items), routing,
exceptions, constrained, clocks, sdc, drc and goals. The verdict is
SIGNOFF FAIL on these lines:

::

   fail cells: 81411 cells (at most 56000), buffers and ties aside; 37333 planned
   fail run/test=workload: BENCH FAIL: 3 errors in test workload, after:
        ERROR cycle 15147: port 0 MAP_LATE at 0014 reads 00000001, expected 00000000
   fail run/test=burst: ... MAP_LATE after an over-burst at 0014 reads 00000002
   fail run/test=ppm: ... port 4 MAP_LATE at 4014 reads 00000002
   fail run/test=resize: ... stream 1 (port 0 client 1) at port 4 slot 0:
        expected 004000050a26f47ea got 0f1e3c78f1e3c7879

Coverage, mutants, power and IR drop did not run, since each starts from
the workload run. The gate-level runs fail exactly as the RTL runs do, so
the netlists follow the RTL.

The MAP_LATE counts come from a client that starts from a fill of 0. The
adapter then gives its first blocks the positions at its horizon, six
cycles before their read address, while a write takes five cycles from the
decision and a queue that receives four blocks of one cycle for one bank
writes the last of them three cycles later. The fix is a horizon about four
cycles further from the read; it moves the adapter's offsets and was not
made in this run. The error block in the resize run is a growing client
whose source keeps its old rate until the switch round, the case that the
specification's section on resize describes.

The design is thus placed, routed and clean in layout, timing, DRC and LVS
at the slice, and open in its size and in its bench.
