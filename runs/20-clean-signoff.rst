Run 20: sign-off from a clean checkout on the new grid (b581936)
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of b581936 with
an empty build folder and an empty home. The slice, the base top and the
ECO revision were built to GDS in about ten minutes. The slice's run went
first (75 minutes), then the base top's and the revision's side by side.

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass cells: 82538 cells (at most 1.66e+05)     pass die_area_um2: 31725 (at most 31725)
   pass setup/func/SS: 0.001713 ns     pass hold/func/FF: 0.001708 ns
   pass hold/shift/FF: 0.006596 ns     pass slew/func/TT: 36.455 ps
   pass drop/VDD: 0.42443 %            pass drop/VSS: 0.40229 %
   pass total: 91.87 mW on the run test=workload, mode func, corner TT
   pass all: 93.333 %, 28 of 30 caught; control: 95 %, 19 of 20

   SIGNOFF PASS rockwood: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.024253 ns, scan_en to u_slice_2/scan_en
   pass hold/func/FF: 0.010237 ns, u_switch.u_lane_0.source_q[28] to source_q[7]/SI
   pass drop/VDD: 1.0716 % (at most 1.5), 7.5 mV at u_slice_5
   pass drop/VSS: 1.3129 % (at most 1.5), 9.19 mV at u_slice_1
   pass total: 561.1 mW (the six slices 551.2 mW, the top's own cells 9.9 mW)
   pass slew/func/TT: 39.041 ps       pass port_skew/func/FF/clk: 0.0084623 ns
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass levels: build/signoff/port_slice/report.json says PASS
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20

The slice's figures are those of run 15, and its record rows did not
change: its DEF is the same. The base top is signed off on the new grid
and bump plan of run 19. Its setup slack moved from +25.1 to +24.3 ps and
its hold slack from +8.7 to +10.2 ps against release 1.0; its recorded
power now holds the six slices' power, which release 1.0's run read at 0 W.

The ECO revision's run was ended by the kernel's out-of-memory killer
(17 GB) a few minutes in, beside the base's run and a simulator build
of the testbench work below, with 47 GB on the machine. It was started
again alone in the same clone on the same build (``make
signoff-rockwood_eco SIGNOFF_FLAGS=--record``). It misses the top's IR
drop, which no earlier run of the revision on the new grid had read:

::

   OPEN  ir  0 of 2 items passed
         fail drop/VDD: 1.6603 % (at most 1.5), 11.6 mV at eco_port5_repeater_83_123216 (577.746, 415.53)
         fail drop/VSS: 1.7991 % (at most 1.5), 12.6 mV at eco_port5_repeater_82_123214 (577.53, 415.26)

Every pin over 1.5% lies on one cell row of the north strip at y 415.5 um,
x 568 to 601 um: 23 of port 5's repeaters on ``VDD`` and 49 on ``VSS``,
abutting on one pair of rails, among the 508 repeaters that the patch
adds (with 562 port buffers, 1,070 cells as in run 17). In the same box
the base reads 1.44 mV at most. The grid itself is the base's; the
current of a row of switching repeaters has one pair of M1 rails to reach
its vias. Spreading the repeaters over more rows of the strip, or
strapping that row, is the next attempt. The revision's other checks that
had finished by this record all passed: timing (slack, corners, clocks,
SDC against the revision's budgets), LVS, routing, equivalence, the frozen
check, the bench and the gate-level runs.

The project's own checks, in the same clone after the runs
(``make flat-timing check-layout check-targets check-bad-cases reset-state
scan-shift scan-shift-bad eco-checks``), all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Flat setup at SS (func)
     - +5.90 ps (inside the slices), +37.9 ps into slice 5
     - +5.90 ps, +31.4 ps from ``rx5_``, +65.3 ps to ``tx5_``
   * - Flat hold at FF (func)
     - +6.92 ps, +13.55 ps into the register files
     - +6.92 ps, +57.0 ps from ``rx5_``
   * - Scan shift
     - 4 and 26 chains, 24,640 shift cycles; the bad netlists fail
     - 26 chains, all bad netlists fail
   * - Reset state, layout, targets, 28 bad cases
     - pass
     - layout with port 5 on the east edge passes
   * - Clock arrival at 3,898 sinks and port registers
     - -
     - 0 beyond 0.5 ps at SS and FF; the resized leaf buffer fails

Not run here: the hand-off (``make handoff``), whose read-back was run on
the working build of 4656aa7, and the release bars.

Bench after the run
-------------------

The slice's mutants of run 20 left three survivors: the horizon's compare
of older rounds in the client adapter, lane 0 of a bank 3 write queue
refused, and the carry of transmit counter 29. A new bench run
(``+test=counts``, f8598bf) switches a client to a copy with its high mark
lowered from 45 to 19 while its fill holds at the low mark plus one, where
no idle may be deleted, and sends 1,371 blocks under one transmit tag.
Each of the two killed mutants was first applied by hand to a copy of the
RTL and failed the run, while the unchanged RTL passed. The queue
mutant is equivalent: lane 0 is refused only when all 16 entries are valid
at the start of a cycle, and a queue never begins a cycle full, since one
entry is granted whenever any is eligible and all leave as late otherwise.

::

   port_slice --only bench,coverage,mutants: mutants 96.7 %, 29 of 30; control 100 %, 20 of 20
                                             simulation 22.65 s; lines and branches 100 %
   rockwood   --only bench,coverage,mutants: mutants 100 %, 30 of 30; control 100 %, 20 of 20
                                             simulation 32.79 s (beside other runs); lines and branches 100 %

CI on f8598bf from a fresh clone with an empty home passed in 1,070 s.

The slice's release bars on the bench of f8598bf (``signoff run
signoff/port_slice.toml --release -j 4``, own output folder, working build
with the same DEF): SIGNOFF PASS, 29 passed.

At the time of this record the revision's run was still in its DRC check
(its other checks: IR drop open as above, mutants, routing, gate-level
runs and the rest passed), so its verdict and record rows are not here.
