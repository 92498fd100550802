Run 13: slice sign-off on the sharpened testbench, top mutants
==============================================================

The slice of run 12's build (unchanged from run 10) was signed off in
full with the testbench of f7b0a98: ``signoff run signoff/port_slice.toml
-j 4 --record``, about 70 minutes, beside the end of the top's run and
the top's separate mutant run.

::

   SIGNOFF OPEN port_slice (not signed off): 27 passed; open: size; not applicable:
     frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.001713 ns, rx_data[44] to u_adapter.rx_data_q[44]$_DFF_P_/D
   pass hold/func/FF: 0.001708 ns, rx_data[103] to u_adapter.rx_data_q[103]$_DFF_P_/D
   pass drop/VDD: 0.42443 % (at most 0.5)   pass drop/VSS: 0.40229 % (at most 0.5)
   pass total: 92.12 mW on the run test=workload, mode func, corner TT
   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   pass lines: 100 %, 1099 of 1099     pass branches: 100 %, 231 of 231
   fail cells: 82538 cells (at most 56000), buffers and ties aside; 37333 planned

Every check but the size passed: bench (18.4 s of simulation for the
seven runs, 1,800 Gb/s), gate-level runs, coverage, mutants, equivalence,
RTL, crossings, DRC, LVS, routing, slack in both modes and corners, clocks
(slew 36.5 ps at TT, port skew 18.4 ps at SS), power and IR drop. The power
is 1.3 mW above run 11's, as the workload now runs every slice at full load
with invalid sync headers on each port.

The top's ``levels`` check then reads this run's report: it stays open,
since the slice ends in SIGNOFF OPEN on its size.

Top mutants on the same bench (``signoff run signoff/rockwood.toml --only
mutants -j 2``, about 30 minutes): 20 of 30 caught (66.7%, bar 85%),
control 17 of 20, the same count as on the earlier bench. At the top each
mutant sits in one slice instance, and the survivors lie in the write
queues of particular banks (slice 0 bank 3, slice 2 bank 0, slice 3 bank 1,
slice 5 bank 0), the fill compare of slice 5's client 2, slice 4's error
block constant and terminate placement, and a counter reset of slice 0.
The sharpened runs reach those features on other slices than the drawn
ones.

The bench was then sharpened at the top's survivors: exact error blocks
from slice 4, a third client on another lane of ports 0 to 3 and a
whole-lane client on port 5 bursting alone, all four clients of port 4
lossy as a line port, ``DELETED`` at 0 for clients whose sources run at
their rate, and every counter of port 0 at 0 after a closing core reset.
Measured again with ``--only bench,coverage,mutants -j 4`` (top) and
``--only mutants -j 2`` (slice), each in its own output folder:

::

   rockwood:   PASS bench (18.6 s of simulation), PASS coverage (100%, 100%)
               OPEN mutants: all 80 % (at least 85), 24 of 30 caught; control 95 %, 19 of 20
   port_slice: PASS mutants: all 93.333 %, 28 of 30; control 95 %, 19 of 20

The top's survivors: the fill compare near the high mark of slice 5's
client 2 (three mutants, which ``DELETED`` at 0 does not reach), write-queue
grouping and ordering in slice 0's bank 3 and slice 3's bank 1 and one data
bit of a queue entry (bursts that fill a queue to 16 entries would reach
them, but a start block lost at the mapper then fails the stream check,
which would have to allow it), and the clear of a counter of slice 0 on a
core reset, whose port 0 counts no transmit errors in the workload.
