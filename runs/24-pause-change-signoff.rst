Run 24: sign-off of the adapter change for design review R42
=============================================================

The build of run 23 (639f736: the change for R42 in the fill's vacancy,
the testbench's ``+test=pause`` and the repair stage after the slice's
detailed routing), with the tops rebuilt from that slice, judged by the
steps of ``make signoff SIGNOFF_FLAGS=--record`` in the clone that built
it: ``make signoff-port_slice``, ``make signoff-rockwood`` and ``make
signoff-rockwood_eco`` with ``--record``, and the own checks. ``make``
found every stage up to date before the first run. The commits after
639f736 that the record's commit holds change the model, the documents,
``signoff/pending``, the model check's job count, the README and, in
d2479c6, the testbench's move run; none of them is an input of the
build, and only the last is one of the sign-off's (see below).

::

   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   pass setup/func/SS: 0.003832 ns      pass hold/func/FF: 0.001222 ns
   pass cells: 82196 (at most 1.66e+05) wire_length_um 7.6752e+05 (recorded)
   pass drop 0.424 %                    pass total: 91.45 mW
   pass all: 96.667 %, 29 of 30 caught (1 others proved equivalent); control: 100 %
   pass bench: nine runs, with run/test=pause

   SIGNOFF PASS rockwood: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.039452 ns, scan_en to u_slice_5/scan_en
   pass hold/func/FF: 0.00964 ns, u_switch.u_lane_2.source_q[268] to destination_block[218]/SI
   pass drop/VDD: 1.0667 % (at most 1.5), 7.47 mV at u_slice_5
   pass drop/VSS: 1.307 % (at most 1.5), 9.15 mV at u_slice_1
   pass total: 558.6 mW on the run test=workload, mode func, corner TT
   pass slew/func/TT: 28.796 ps         pass port_skew/func/FF/clk: 0.0058837 ns
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass levels: build/signoff/port_slice/report.json says PASS
   pass all: 96.667 %, 29 of 30 caught; control: 100 %, 20 of 20 caught

The slice took 63 minutes and the base top 133, most of it in the deck.
Both wrote their figures into ``runs/signoff.csv``. The slice's wire
length is 4.7% above run 21's (the change moved its placement), and its
setup and hold slack are +3.8 ps and +1.2 ps against +1.7 ps and +1.7 ps.

The own checks on the base passed: flat timing (setup +5.40 ps at SS,
hold +7.17 ps at FF, both inside a slice; +43.2 ps and +9.8 ps into slice
5), the layout checks of both levels, targets, the 28 bad cases, reset
state and scan shift with its bad netlists.

The top's one surviving mutant (24 of the 30 drawn at this RTL, in both
revisions) is the high-mark compare of client 2 in slice 2 stuck at 1 at
the eighth position of a cycle's decisions, so that an idle block is
deleted below the high mark when a client inserting idles takes exactly
eight positions over a cycle and its predecessor. The bench read no
deletion count there. Since d2479c6 the move run ends with bursts from a
vacant start below the low mark at every phase of the round and reads
``DELETED`` as 0; in simulation by hand it fails on that mutant (15 idle
blocks deleted) and every run passes on the RTL. No sign-off run has
judged the new bench yet.

The revision's first run was started beside the base top's, 61 minutes
after it, under ``choom -n 1000``; the two peaked at 46.8 GB of the 47.
At 11:57 the disk filled, because copies of the two finished report
folders (11 GB) had been made beside the builds, and every run then
failing to write ended: the revision's sign-off in its deck after
passing 27 checks (mutants 29 of 30, the same survivor), the base's
hand-off read-back and the revision's own checks. The copies were
removed, and the revision's run was started again alone at 12:16.

Run again after the disk was cleared, beside the revision's second run:

- The revision's own checks (``make eco-checks``) passed: flat timing
  +5.40 ps setup at SS and +7.17 ps hold at FF (+20.4 ps and +53.2 ps into
  slice 5), scan shift, the layout check with port 5 on the east edge, the
  bad cases, and the clock comparison (3,898 arrivals at SS and FF within
  0.000 ps of the base, and the resized leaf buffer of the bad input
  caught).
- The base's hand-off (``make handoff-base``, 54 files): its SDC read back
  with the hand-off netlist and SPEF gives the sign-off's slack (setup
  +39.45 ps at SS, hold +9.64 ps at FF, 3,511 ports within 0.00 ps of the
  working SDC).
- CI (``.ci/run`` with an empty HOME) on 2c86ff8, the testbench of d2479c6
  included, passed in 1,261 s: the top's mutants caught 30 of 30 and 20 of
  20, so the survivor above is killed, with the top's eleven runs at
  33.1 s of simulation on the loaded machine.

The revision's second run, alone from 12:16 until the others above
joined it, took 131 minutes and wrote its figures into
``runs/signoff.csv``:

::

   SIGNOFF PASS rockwood_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass setup/func/SS: 0.00697 ns, rx5_data[0] to u_slice_5/rx_data[0]
   pass hold/func/FF: 0.00964 ns, u_switch.u_lane_2.source_q[268] to destination_block[218]/SI
   pass drop/VDD: 1.0676 % (at most 1.5)   pass drop/VSS: 1.307 % (at most 1.5)
   pass total: 561.7 mW on the run test=workload, mode func, corner TT
   pass frozen ports, logic, clock_tree, outline: 0 changes
        cells added 1070, removed 281, resized 281, moved 0; nets rerouted 1940
   pass eco_top_cells_changed: 1070 (at most 1500)
   pass deck: 258 rules, 0 violations on 594 of the die's 2967 windows
   pass all: 96.667 %, 29 of 30 caught (the survivor above); control: 100 %, 20 of 20

Port 5's receive setup at 52% is +7.0 ps against run 21's +13.1 ps on
the released slice, whose receive inputs the repair stage after detailed
routing has since retimed. The revision's hand-off (``make
handoff-eco``, 59 files) then read back +6.97 ps setup at SS and +9.64 ps
hold at FF, the sign-off's figures, at every port within 0.00 ps of the
working SDC.
