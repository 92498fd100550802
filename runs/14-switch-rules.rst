Run 14: the move underrun at the design clock, and the switch rules
====================================================================

Design review R37 had been seen only in a Verilator build of the resize
run at a 0.882 ns clock. The reference model was run with the adapter's
timing (horizon 6, staging delay 5, rounds counted from the horizon,
window cut at 59 cycles) on a 15-slot client that moves from positions
45..59 to 0..14. Its source starts from a vacant client at each cycle of
the round with packets sent back to back, and the switch is requested
after a delay swept over every cycle of the round (225 pairs a setting).

::

   pass  move from the end of the round to its start (23.2 s): ... low mark 15
         underruns in 146 runs, first block in cycles [0, 1, 2, 3, 4, 5, 6, 12, 13, 14],
         requests in 15 of 15 cycles, 15 to 17 error blocks inside a packet
         (MAP_UNDERRUN), every block still delivered in order; switch burst 22,
         low mark 23: all whole; the table check flags low 15 and passes 23

The vacant start leaves the fill at l + 1 only at the cycle of the round in
which the client starts, and with no idle block to insert at, the fill
before the client's last reads of round R - 1 keeps that value. The 30
reads in 8 cycles across the switch then need a fill of 23. A sweep of
the low mark (scratch runs) failed 42 of 540 pairs at 21, 21 at 22 and
none at 23, with the RTL's rules unchanged. The insertion rules cannot
reach this case: letting the client insert against the new low mark
before R took the failures only from 477 to 450 of 900, since a source
with no idle blocks offers nothing to insert at. The fix is therefore a
rule on the marks, the switch burst of the interface manual, and the RTL
stays as frozen.

A review of the rules then found four more ways to break a switch that
keeps the burst rule (design review R38 to R41), and the interface manual
gained the rules that answer them. The model's move cases with marks by
those rules:

::

   pass  every kind of move with marks by the switch rules (103.7 s): ... end to start
         23-38 then 15-30 (225 of 225 whole); start to end (225 of 225); 2 slots end to
         start 5-6 (225 of 225); lane 0 to lane 2 (225 of 225); lane 3 late to lane 1
         early (225 of 225); grow 50-59 to 0-19 23-30 (225 of 225); shrink 40-59 to
         40-54 (225 of 225); shrink 40-59 to 30-44 (225 of 225); line port end to
         start, receive slots 0, 4 to 56 (225 of 225); line port end to start,
         receive slots 45 to 59 31-45 (225 of 225 whole)

A line port that receives the client in four bunched cycles needed a low
mark of 27 in the model (26 failed 5 pairs); the rule, which starts the run
at the end of any receive cycle, asks for 31. A shrink of 20 slots at the
end of the round to 10 at its start has no marks that keep every rule, and
is made in two steps.

Not run here: the RTL bench case of the same sweep, which is in the
testbench's move run, and a reset during a pending switch, which the
model does not have.
