Run 22: release bars at every level of both revisions (d07c48b)
===============================================================

``signoff run ... --release`` at ``port_slice``, ``rockwood`` and
``rockwood_eco``, on the build of run 21 (the clone of 9f5d587, brought to
d07c48b, whose changes since then touch only the Makefile's order of the
sign-off, the run records and the documents; no design, constraint or
layout file differs, and nothing was rebuilt). The slice's run wrote to a
folder of its own, so that the tops' ``levels`` check read the slice's
recorded run 21, on the same GDS. Each run had an empty home.

A first slice run beside the base top's run, both in their first checks,
was ended by the kernel's out-of-memory killer ten minutes in (the machine
held 46 GB of its 47); with the base top's run alone it held about 41 GB
in that phase. The slice's run was started again once the base top was in its
DRC check, and the revision's once the base top's run had ended.

::

   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pass setup/func/SS: 0.001713 ns     pass hold/func/FF: 0.001708 ns
   pass drop/VDD: 0.42443 % (at most 0.5)    pass drop/VSS: 0.40229 % (at most 0.5)
   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   pass record: 18 of 18 (every figure within its bar of run 21's record)

   SIGNOFF PASS rockwood: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pass setup/func/SS: 0.024253 ns, scan_en to u_slice_2/scan_en
   pass hold/func/FF: 0.010237 ns
   pass drop/VDD: 1.0716 % (at most 1.5), 7.5 mV at u_slice_5
   pass drop/VSS: 1.3129 % (at most 1.5), 9.19 mV at u_slice_1
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 100 % (at least 85), 30 of 30 caught; control: 100 %, 20 of 20
   pass levels: build/signoff/port_slice/report.json says PASS
   pass record: 19 of 19

   SIGNOFF PASS rockwood_eco: 31 passed; not applicable: antenna, rebuilt, faults
   pass setup/func/SS: 0.013104 ns, rx5_data[49] to u_slice_5/rx_data[49]
   pass hold/func/FF: 0.010237 ns
   pass drop/VDD: 1.0723 % (at most 1.5), 7.51 mV at u_slice_5
   pass drop/VSS: 1.3129 % (at most 1.5), 9.19 mV at u_slice_1
   pass frozen ports, logic, clock_tree, outline: 0 changes
   pass eco_top_cells_changed: 1070 (at most 1500)
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 100 % (at least 85), 30 of 30 caught; control: 100 %, 20 of 20
   pass record: 20 of 20

Unlike run 21, which wrote the record, these runs judged it: every
figure lies within its bar of ``runs/signoff.csv``, and the figures above
equal run 21's. Run times: the slice 73 minutes (beside the base top's
DRC check), the base top 130 minutes, the revision 115 minutes. The
project's own checks were not run again, since the build is run 21's, on
which they passed.
