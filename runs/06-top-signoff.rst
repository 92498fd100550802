Run 06: first full sign-off of the top
======================================

``signoff run signoff/rockwood.toml -j 4`` ran on the routed top of run 04
for 107 minutes. The slice's views and GDS were rebuilt with four client
contexts while it ran (run 05), so its slice-level figures mix the two
builds and are not recorded in ``runs/signoff.csv``; the checks of the
top's own layout are those of run 04.

Passed: lock, design, size (11,295 logic cells against 34,000), equiv, rtl,
structure, crossings, placement, macros, grid, routing (no router
violations), drc, lvs, corners, parasitics, clocks (skew 31.2 ps),
electrical, sdc, constrained and exceptions. Hold at FF is +7.4 ps.

::

   setup/func/SS: -0.003063 ns (at least 0), scan_en to u_slice_5/scan_en;
                  2 of 15304 endpoints miss, by 0.005021 ns in all
   levels: build/signoff/port_slice/report.json says FAIL
   goals: this run measured no figure bench_throughput_gbps

The bench, gate-level, coverage, mutant, power and IR-drop checks fail or
do not run for the same reason as at the slice: the workload run counts
MAP_LATE at start-up. The scan enable misses because it reaches the far
slices over about 600 um from the west edge with 20% of the period outside
and the slice's 60% inside; a register stage for ``scan_en`` beside each
slice row, or a larger share for the shift-only enable in ``func``, is
the next fix. Not done: a run on the rebuilt slice views, with
``--record``.
