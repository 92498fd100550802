Run 28: release bars at every level of both revisions (a8c5d75)
===============================================================

``signoff run ... --release`` at ``rockwood``, ``rockwood_eco`` and
``port_slice``, on the build of run 27, checked out at a8c5d75. The
commits since run 27's build change only the specification's text; no
design, constraint, testbench or layout file differs. ``make
slice-finish slice-gds slice-abstract top-finish top-gds eco-finish
eco-gds`` in the new checkout redid no layout stage, and streamed the
three GDS files and wrote the slice's views again: every input file
named in the three recorded reports of run 27 (GDS, DEF, netlists,
views, SDC, RTL, testbench) has the same SHA-256 as in those reports.

Each run wrote to a folder of its own (``--out``) and had an empty home,
so that the tops' ``levels`` check read the slice's recorded run 27 in
``build/signoff/port_slice``, on the same GDS.

Order and memory
----------------

The base top ran first with ``-j 8``. The revision, started 30 minutes
later with ``-j 4`` under ``choom -n 1000``, was ended by the
out-of-memory killer four minutes in, while the base was in its IR and
routing checks (the machine's 47 GB were then in use). Started again 55
minutes in, beside the base's DRC check, it ran to the end. The slice,
started with ``-j 6`` under ``choom -n 1000`` once the base had ended,
was ended by the killer eight minutes in, beside the revision's early
checks (the revision's score had been set to 0 so that the slice would
go first); started again once the revision was in its DRC check, it ran
to the end. No check's result depends on the order.

Base top
--------

::

   SIGNOFF PASS rockwood: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pass setup/func/SS: 0.040496 ns, scan_en to u_slice_2/scan_en
   pass hold/func/FF: 0.010028 ns, scan_in[25] to u_reg_reset_sync.q$_DFF_P_/SI
   pass drop/VDD: 1.0824 % (at most 1.5), 7.58 mV at u_slice_5
   pass drop/VSS: 1.326 % (at most 1.5), 9.28 mV at u_slice_1
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught
   pass levels/port_slice: build/signoff/port_slice/report.json says PASS
   pass record: 19 of 19 (every figure within its bar of run 27's record)

84 minutes with ``-j 8``, 30 of them in DRC. The bench's twelve runs took
47 s.

Revision
--------

::

   SIGNOFF PASS rockwood_eco: 31 passed; not applicable: antenna, rebuilt, faults
   pass setup/func/SS: 0.020574 ns, rx5_data[3] to u_slice_5/rx_data[3]
   pass hold/func/FF: 0.010028 ns
   pass drop/VDD: 1.0834 % (at most 1.5)    pass drop/VSS: 1.326 %
   pass frozen ports, logic, clock_tree, outline: 0 changes
   pass eco_top_cells_changed: 1370 (at most 1500)
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 100 %, 30 of 30 caught; control: 100 %, 20 of 20 caught
   pass record: 20 of 20

156 minutes with ``-j 4``, 63 of them in DRC.

Slice
-----

::

   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass setup/func/SS: 0.007063 ns, rx_data[18] to u_adapter.rx_data_q[18]$_DFF_P_/D
   pass hold/func/FF: 0.005193 ns
   pass drop/VDD: 0.42457 %, drop/VSS: 0.40243 % (at most 0.5)
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent)
   pass control: 100 %, 20 of 20 caught (1 others proved equivalent)
   pass record: 18 of 18

73 minutes with ``-j 6``, beside the revision's DRC check. The survivor
is run 27's, lane 0's refusal in bank 3's write queue stuck at 0
(``refused_q[0]``), which stays listed in the README.

Every figure equals run 27's record. Marked as release 1.2. The
project's own checks were not run again, since the build is run 27's, on
which they passed.
