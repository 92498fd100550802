Run 25: a clean checkout rebuilt, and the slice signed off again
=================================================================

A fresh clone of b342766 with an empty build folder: ``make slice-finish
slice-gds slice-abstract``, then ``make signoff-port_slice
SIGNOFF_FLAGS=--record`` and, beside it, ``make top-finish top-gds
eco-finish eco-gds``. This commit differs from run 24's build in the GDS
stream, which now writes no time stamp (2c86ff8), and in the testbench's
move run (d2479c6), which the slice's bench does not run.

The builds took 7 minutes for the slice and 6 for both tops. The final
DEF of every level equals run 24's byte for byte, and two streams of the
slice give the same GDS (sha256 268b1c93...), so a rebuild from these
commits reproduces the layouts that run 24 signed off.

The slice's sign-off on the rebuilt GDS took 70 minutes and gave the
figures of run 24, so ``runs/signoff.csv`` is unchanged:

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   setup_slack_ns=0.003832 hold_slack_ns=0.001222 wire_length_um=7.6752e+05 power_mw=91.452
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent); control: 100 %


The tops were built but not signed off in this run.
