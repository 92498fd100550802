Run 15: sign-off from a clean checkout (06d9bb3)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 06d9bb3 with an
empty build folder and an empty home, after the corrected size limit and
the die-area goals had joined the locked limits. Both levels were rebuilt
to GDS in about ten minutes; their final DEFs were byte for byte those of
the working build. The slice's and the top's sign-off runs then went side
by side, as ``make signoff`` now runs them.

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass cells: 82538 cells (at most 1.66e+05), buffers and ties aside; 110667 planned
   pass die_area_um2: 31725 (at most 31725)
   pass setup/func/SS: 0.001713 ns      pass hold/func/FF: 0.001708 ns
   pass hold/shift/FF: 0.006596 ns      pass drop/VDD: 0.42443 %   pass drop/VSS: 0.40229 %
   pass total: 91.87 mW on the run test=workload, mode func, corner TT
   pass all: 93.333 %, 28 of 30 caught; control: 95 %, 19 of 20
   pass lines: 100 %, 1099 of 1099; branches: 100 %, 231 of 231
   pass slew/func/TT: 36.455 ps; port_skew/func/SS/clk: 0.018411 ns

The slice is signed off on this commit: its size passes under the
corrected limit (82,538 cells against 166,000) and the outline meets its
die-area goal exactly.

The top's run did not finish. At 23 minutes the kernel's out-of-memory
killer ended it (15 GB) while two other top-level sign-off runs of the ECO
revision and the slice's run shared the machine's 47 GB. It was restarted
alone on the same build and passed 25 checks (timing in both modes, IR
drop, routing, LVS, equivalence, gate-level runs, bench, coverage and the
rest), with its mutants open at 24 of 30 on the testbench of that commit.
The testbench then reached 30 of 30 (c75dd87), and the run was stopped in
its DRC check, since the release run on the new testbench replaces it.

Cause and fix: two top-level runs peak at 15 to 18 GB each. ``make
signoff`` keeps one top-level run at a time beside the slice's.
