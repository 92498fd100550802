Run 17: the ECO revision on the routed base
===========================================

``make eco-finish eco-gds`` patched a copy of the routed base top: port
5's 562 pins moved to the upper half of the east edge (north to south,
M4, 0.192 um apart), 562 port buffers and 508 repeaters added, 281
transmit port buffers resized to SLVT and 281 receive port buffers
removed. Its full sign-off was ended four times by the out-of-memory
killer beside other top-level runs, so its checks ran in groups with
``--only``, each in its own folder.

::

   PASS lock size structure design frozen equiv crossings grid placement parasitics
        electrical slack corners macros coverage lvs rtl bench clocks constrained
        exceptions sdc power gatesim routing drc (594 windows)
   pass setup/func/SS: +6.8 ps at rx5_data[2] (52%)   pass hold/func/FF: +8.7 ps
   pass eco_top_cells_changed: 1070 (at most 1500)
   fail drop/VDD: 3.672 % (at most 1.5)   fail drop/VSS: 3.28 % (at most 1.5)
   fail input_delay/func on the base SDC: [0, 0.3584] ns (max at least 0.443733)

The last line is the revision's own limits binding: its sdc check fails
on the base's SDC. Flat timing of the revision: +5.9 ps setup, +17.7 ps
from ``rx5_``, +44.3 ps to ``tx5_``; hold +3.9 ps. The clock arrival at
3,898 sinks and port registers matches the base within 0.000 ps at SS and
FF; a leaf buffer one size up fails the comparison by 4.04 ps. Not run:
mutants (the base's bench and RTL, 30 of 30 there), faults, record, and a
release run. The IR drop is the base grid's (run 18).
