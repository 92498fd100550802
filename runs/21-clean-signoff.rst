Run 21: sign-off of both revisions from a clean checkout (0c75eac and 9f5d587)
===============================================================================

A fresh clone of 0c75eac with an empty build folder. The steps are those
of ``make signoff`` with ``SIGNOFF_FLAGS=--record``, in two parts:

1. ``make slice-finish slice-gds slice-abstract``, ``make top-finish
   top-gds`` and ``make signoff-port_slice SIGNOFF_FLAGS=--record``;
2. then the clone was brought to 9f5d587, which changes only
   ``eco/patch.tcl`` (port 5's repeaters spread over eight bands of the
   north strip), the ECO layout picture and ``signoff/pending``, so that
   the slice and the base top kept their built inputs; ``make eco-finish
   eco-gds``, ``make -j 2 signoff-rockwood signoff-rockwood_eco
   SIGNOFF_FLAGS=--record`` and the own checks (``make flat-timing
   check-layout check-targets check-bad-cases reset-state scan-shift
   scan-shift-bad eco-checks``).

The kernel's out-of-memory killer ended the revision's run ten minutes in,
beside the base top's run, with 16.7 GB resident in its own process, as in
run 20; nothing else ran on the machine then. It was started again in the
same clone on the same build (``signoff run signoff/rockwood_eco.toml -j 4
--record``) once the base's run had passed its memory peak; the two then
peaked at 42 GB of the 47 together. Since 2051e21 ``make signoff`` runs the
two tops one after the other.

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass cells: 82538 cells (at most 1.66e+05)     pass die_area_um2: 31725 (at most 31725)
   pass setup/func/SS: 0.001713 ns     pass hold/func/FF: 0.001708 ns
   pass hold/shift/FF: 0.006596 ns     pass slew/func/TT: 36.455 ps
   pass drop/VDD: 0.42443 %            pass drop/VSS: 0.40229 %
   pass total: 91.87 mW on the run test=workload, mode func, corner TT
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent); control: 100 %,
     20 of 20 caught (1 others proved equivalent)

   SIGNOFF PASS rockwood: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.024253 ns, scan_en to u_slice_2/scan_en
   pass hold/func/FF: 0.010237 ns, u_switch.u_lane_0.source_q[28] to source_q[7]/SI
   pass drop/VDD: 1.0716 % (at most 1.5), 7.5 mV at u_slice_5
   pass drop/VSS: 1.3129 % (at most 1.5), 9.19 mV at u_slice_1
   pass total: 561.1 mW on the run test=workload, mode func, corner TT
   pass slew/func/TT: 39.041 ps       pass port_skew/func/FF/clk: 0.0084623 ns
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass levels: build/signoff/port_slice/report.json says PASS
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20

   SIGNOFF PASS rockwood_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass setup/func/SS: 0.013104 ns, rx5_data[49] to u_slice_5/rx_data[49]
   pass hold/func/FF: 0.010237 ns, u_switch.u_lane_0.source_q[28] to source_q[7]/SI
   pass drop/VDD: 1.0723 % (at most 1.5), 7.51 mV at u_slice_5
   pass drop/VSS: 1.3129 % (at most 1.5), 9.19 mV at u_slice_1
   pass total: 563.9 mW on the run test=workload, mode func, corner TT
   pass slew/func/TT: 39.041 ps       pass port_skew/func/FF/clk: 0.0084623 ns
   pass frozen ports, logic, clock_tree, outline: 0 changes
        cells added 1070, removed 281, resized 281, moved 0; nets rerouted 1918
   pass eco_top_cells_changed: 1070 (at most 1500)
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20

With the repeaters in eight bands the revision's drop is within 0.01 mV
of the base's: its worst pins lie in slices 5 and 1, as the base's do,
and the north strip no longer leads.

Before the run, a grid, power and IR run of the rebuilt revision on the
working build (``--only grid,power,ir``, own output folder) read 0.83% and
0.85%; it left the slices' power out (its note: the power of
``port_slice`` is only what Liberty states), so it served only to place
the worst pin at the repeaters (5.98 mV) and was not taken as the verdict. Its setup slack at SS moved from +6.8 ps (run 17, release
1.0's grid) to +13.1 ps. The ECO adds 1,070 cells as before (562 port
buffers and 508 repeaters) and removes the 281 receive port buffers of
the base, whose 281 transmit port buffers move to SLVT.

``make handoff`` in the same clone, while the revision's run was in its
DRC check, built the views of both revisions and read each hand-off SDC
back within 0.00 ps of the working SDC at every mode and corner.

The slice's and the base top's figures are those of run 20: their DEFs
are the same. The slice's mutants now read 29 of 30 and 20 of 20 with the
bench of f8598bf (``+test=counts``); the survivor is lane 0 of a bank 3
write queue refused, which run 20's record argues equivalent. The top's ten bench runs took 28.97 s of simulation, the
revision's 27.30 s, with the two runs side by side.

The project's own checks, in the same clone after the runs, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Flat setup at SS (func)
     - +5.90 ps (inside the slices), +37.86 ps into slice 5
     - +5.90 ps, +32.90 ps from ``rx5_``, +57.26 ps to ``tx5_``
   * - Flat hold at FF (func)
     - +6.92 ps, +13.55 ps into the register files
     - +6.92 ps, +55.30 ps from ``rx5_``, +89.50 ps to ``tx5_``
   * - Scan shift
     - 4 and 26 chains, 24,640 shift cycles; the bad netlists fail
     - 4 and 26 chains; all four bad netlists fail
   * - Reset state, layout, targets, 28 bad cases
     - pass
     - layout with port 5 on the east edge passes; its two bad cases fail
   * - Clock arrival at 3,898 sinks and port registers
     - -
     - 0 beyond 0.5 ps at SS and FF (largest difference 0.000 ps); the
       resized leaf buffer fails
