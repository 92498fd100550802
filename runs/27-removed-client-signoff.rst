Run 27: sign-off of the removed client's drop and the scan enable's budget
=========================================================================

The RTL of 63e2395 (design review R52, the delete threshold of a copy
that gives a client no positions) and the constraints of 39f2152
(``scan_en`` timed against ``reg_clk`` for the register-domain flops),
laid out once with ``make slice-finish slice-gds slice-abstract
top-finish top-gds eco-finish eco-gds`` on the findings of run 26, and
judged with ``--record`` in order: the slice by ``make signoff-port_slice
SIGNOFF_JOBS=8``, then the base top by ``make signoff-rockwood
SIGNOFF_JOBS=8``, and the revision by ``signoff run
signoff/rockwood_eco.toml -j 6 --record``. The testbench is that of
522e9ae for every level.

Scan enable
-----------

Run 26's flat timing failed setup at SS by 5.43 ps on 70 endpoints, the
worst ``scan_en`` into the register-clock flops of ``u_hub``. The enable
was timed against ``clk`` only, from the core registers' mean arrival, and
its paths into ``reg_clk`` flops fell under the crossing bound of one core
period without the capture latency. The core tree's insertion thus counted
against a ``reg_clk`` path, and each top build moved the slack (-12.8,
+29.0 and +0.6 ps on the last three). The enable now also has a
``reg_clk`` budget of 20% of that clock's period, and its paths into the
other clock keep a bound of one ``reg_clk`` period. On run 26's top
layout the sign-off's timing then read setup +32.5 ps (from +0.6 ps),
with crossings, clocks, exceptions, constrained and sdc passing.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow, setup and hold
     - Sign-off timing alone, setup and hold
     - Flat, setup and hold
   * - slice
     - +3.84 ps, +6.06 ps
     - (full run below)
     - -
   * - base top
     - +48.85 ps, +10.39 ps
     - +40.5 ps, +10.0 ps
     - +6.29 ps, +6.06 ps
   * - revision
     - +32.30 ps, +10.39 ps
     - +20.6 ps, +10.0 ps
     - +6.29 ps, +6.06 ps; from ``rx5_`` +23.74 ps

The worst flat paths on both revisions lie inside the slices, with the
margin that the slice keeps for them.

Testbench build
---------------

The counts run's new case first made the simulator's build of the bench
take over half an hour: every test ran in one process, which the
simulator turned into one function of 109,000 lines, and the compiler's
time on it grew far faster than its size. Each test now runs in a process
of its own, the largest function has 4,600 lines, and the bench builds in
under two minutes. The first slice run on the slow bench was stopped.

Slice
-----

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass setup/func/SS: 0.007063 ns, rx_data[18] to u_adapter.rx_data_q[18]$_DFF_P_/D
   pass hold/func/FF: 0.005193 ns
   pass cells: 84305 cells (at most 1.66e+05)
   pass drop/VDD: 0.42457 %, drop/VSS: 0.40243 % (at most 0.5)
   pass total: 92.81 mW on the run test=workload
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent)
   pass control: 100 %, 20 of 20 caught (1 others proved equivalent)

The run took 48 minutes. The one survivor is lane 0's refusal of bank 3's
write queue stuck at 0 (``refused_q[0]``). Lane 0 takes the first free
place, so it is refused only when the queue begins a cycle with all 16
places taken, and a queue ends every cycle with at most 15, since one
entry leaves each cycle, granted or dropped as late. The new case of the
queues run overfills bank 3 and fails on lanes 1 to 3 stuck at 0 (hand
mutants), and passes on lane 0 stuck at 0. The sign-off's prover did not
decide this mutant.

The slice's eleven runs took 33.3 s of simulation in this run.

Own checks
----------

On this build, before the sign-off runs: flat timing of both revisions
passes (above), as do the layout checks of both revisions, the targets,
the 28 bad cases, the reset state, scan shift of both levels with its
four bad netlists, and the clock comparison of the revision (3,898
arrivals at SS and FF, 0 beyond 0.5 ps of the base).

::

   setup func slow all wns 6.29 tns 0.00 failing 0
   hold func fast all wns 6.06 tns 0.00 failing 0
   setup func slow from_rx5 wns 23.74 tns 0.00 failing 0
   RESET STATE PASS: tx valid, tx boundary and reg_ack known in 60 cycles after reset
   PASS scan-shift rockwood: 26 chains, 25000 shift cycles

Base top
--------

::

   SIGNOFF PASS rockwood: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass levels/port_slice: build/signoff/port_slice/report.json says PASS
   pass setup/func/SS: 0.040496 ns, scan_en to u_slice_2/scan_en
   pass hold/func/FF: 0.010028 ns, scan_in[25] to u_reg_reset_sync.q$_DFF_P_/SI
   pass drop/VDD: 1.0824 % (at most 1.5)    pass drop/VSS: 1.326 %
   pass total: 566.5 mW                     pass slew/func/TT: 33.173 ps
   pass port_skew/func/SS/clk: 0.011429 ns  pass deck: 258 rules, 0 violations
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught

The run took 79 minutes with ``-j 8``, most of it in DRC (594 of the
die's 2,967 windows). The worst setup path is now ``scan_en`` into
slice 2, timed against ``clk``, and ``u_hub``'s register-clock flops no
longer bind.

Revision
--------

The revision's first run, started beside the base's under ``choom -n
1000`` with ``-j 6``, was ended by the out-of-memory killer 17 minutes in
(its sign-off process held 19.8 GB). The second, with ``-j 4``, started
at 15:29 beside the base's DRC and mutation checks and took 144 minutes,
most of it in DRC.

::

   SIGNOFF PASS rockwood_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass levels/port_slice: build/signoff/port_slice/report.json says PASS
   pass setup/func/SS: 0.020574 ns, rx5_data[3] to u_slice_5/rx_data[3]
   pass hold/func/FF: 0.010028 ns
   pass drop/VDD: 1.0834 %, drop/VSS: 1.326 % (at most 1.5)
   pass total: 570 mW                   pass deck: 258 rules, 0 violations
   pass frozen: ports, logic, clock_tree, outline, 0 changes each
   pass eco_top_cells_changed: 1370 (at most 1500)
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught

Hand-off
--------

``make handoff`` after each top's run: the hand-off SDC of each mode and
corner reads the working SDC's slack within 0.00 ps at every data port of
both revisions, and the worst slack of all paths equals the sign-off's
(setup at SS +40.50 and +20.57 ps, hold at FF +10.03 ps at both).

Not run: the release bars of any level.
