Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case. The specification carries the fix, and the
last column names the bench run, model case or layout run that covers it.
Bench runs are named by their ``+test=`` argument; model cases are the
functions of the model's own test script.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A line client in receive slot 5 (lane 1) is wanted by the far end of
       another line port in slot 6 (lane 2). The lane-aligned switch
       delivers it on lane 1, it is written to re-timer bank 1, slot 6 is
       read from bank 2, and the client is lost every round.
     - The re-timer steers each block to the bank of its destination
       slot's lane through a write staging queue per bank.
     - ``test=workload``, model ``line_to_line_other_lanes``
   * - R2
     - serious
     - Position 50 leaves in cycle 12 of round r and arrives in cycle 0 of
       round r + 1. Taken by arrival, it uses the wrong schedule entry and
       store word, which reorders a client and mixes copies at a switch.
     - Every unit takes phase, round and copy from the global counters at
       its stated offset; the re-timer at exactly the switch latency. The
       select travels with its data.
     - ``test=resize``, model ``last_cycle_switchover``
   * - R3
     - serious
     - With 2-bit rounds a switch round four ahead equals the current round
       mod 4, so later stages switch at once.
     - Wider rounds, R six rounds ahead, lookahead at most three rounds,
       busy until the last stage has passed R, refusals while busy. The
       width was raised again to 5 bits by R15.
     - ``test=resize``, model ``round_alias``
   * - R4
     - serious
     - Bank 0 carries client X (10 slots) and Y (5). X bursts 16 blocks in
       four cycles, 12 queue ahead of Y's, and Y's word is empty when read.
     - Staging queues release in order of read cycle; a block whose read
       cycle has passed is dropped and counted.
     - ``test=burst``, model ``shared_bank_burst``
   * - R5
     - serious
     - Two line ports carry a client each in slots 0 to 3 and a client port
       wants both. With a fixed offset both arrive at positions 0 to 3 in
       the same cycle and one is lost.
     - Superseded by R6: line clients are rate adapted and take free
       switch positions.
     - ``test=workload``, model ``two_line_clients_same_slots``
   * - R6
     - serious
     - A line group running 110 ppm below the calendar falls a round
       behind every 128 us, and a fixed offset then reads unwritten words.
     - Line receive goes through the adapter's fill loop by a receive
       owner map; marker lock after three repeats; misplaced markers
       counted.
     - ``test=ppm``, model ``line_gaps_110ppm``
   * - R7
     - serious
     - After a write both toggles are 1. A register-domain reset alone
       clears one side, the core sees an edge and repeats the write, and
       the host's first access is acknowledged before it has run.
     - Each reset is synchronized into both domains, the crossing is held
       in reset while either is asserted, and ``reg_ack`` and ``reg_req``
       are held off until both are out.
     - ``test=resets``
   * - R8
     - serious
     - A client shrinks from 20 slots to 2. With one copy of its marks,
       early 2-slot marks starve the last A rounds, and late 20-slot marks
       overrun its store.
     - Client contexts are in the A/B copy, selected by round.
     - ``test=resize``, model ``resize_shrink_grow``
   * - R9
     - serious
     - With four client contexts a tag of 5 reads an unknown context in RTL
       and aliases in the netlist. A 2-slot client at fill 6 takes four
       blocks in one cycle and overwrites unread words.
     - The adapter drops and counts such blocks and sends error blocks
       until the packet ends; the interface manual states the burst each
       store absorbs.
     - ``test=errors`` on RTL and netlists, model ``error_cases``
   * - R10
     - serious
     - The spine was sized from the column boundary (about 1,060 wires),
       but its busiest cut lies inside the lane groups (about 1,800).
     - Spine of about 100 um, slice and die resized to keep 1.6:1.
     - Top placement and global route, congestion map in the run records
   * - R11
     - serious
     - In the ECO revision port 5's transmit path gains about 210 um of top
       route and two buffers, but the whole 50% budget was given to the
       slice.
     - Budgets count from the mean clock arrival; the slice constrains its
       PHY pins at 72% input and 70% output delay.
     - Slice sign-off with those budgets, ECO sign-off, flat timing of port
       5
   * - R12
     - minor
     - The 700 ps logic budget assumed SLVT flops; RVT scan flops at SS
       leave about 630 ps.
     - Budget 630 ps; SLVT only for the fill loop and the few paths that
       need it.
     - Placed timing at SS, SLVT share in the target check
   * - R13
     - minor
     - The macro's 50 ps hold on every input exceeds a flop's
       clock-to-output at FF, and no estimate counted the hold buffers.
     - Write mask tied high in the wrapper; about 650 hold cells a slice
       counted.
     - Hold at FF in the slice sign-off, cell count after repair

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - serious
     - A line port locked to its marker sees one cycle with all four valid
       bits low. Counting every cycle takes slot s for slot s + 4 until the
       marker has repeated three times, so two rounds go to the wrong
       owners, at every gap.
     - A cycle with all valid bits low holds the receive slot count and a
       marker in it is ignored. A single low valid is an empty slot that
       still counts.
     - ``test=ppm``, model ``gap_holds_count``
   * - R15
     - serious
     - A switch is requested in round 0, so R = 6. The rebuilder handles
       source round 13 (that is, -3), (13 - 6) mod 16 = 7, and it picks the
       new transmit map nine rounds early. While pending, source round
       minus R spans about 20 values, which 16 cannot hold.
     - Rounds, ``cal_round`` and ``cal_switch_round`` are 5 bits, and the
       new copy is taken when (r - R) mod 32 is below 16. A copy-in-force
       bit lets repeated switches alternate A and B.
     - ``test=resize``, model ``round_alias``
   * - R16
     - serious
     - Schedule A sends positions 45 to 59 to the 15 slots of one transmit
       lane and B sends positions 0 to 14 there. At the switch 11 entries
       of the last A round meet 15 arrivals of the first B round, 22 in
       all, and on a fully used lane the backlog persists.
     - Each re-timer staging queue holds 22 entries.
     - ``test=resize``, model ``retimer_queue_bound``
   * - R17
     - serious
     - Receive slot 5 belongs to X in copy A and to Y in B. The copy is to
       be chosen by the switch round of the block's position, but the
       position is known only once the map has named the client, and
       either reading confirms itself.
     - The receive owner map copy is chosen once per receive round by the
       far end's calendar copy, received on ``rx_tag`` bit 0 in the
       boundary cycle. R applies from position assignment on.
     - ``test=ppm``, model ``far_end_copy``
   * - R18
     - serious
     - The host holds ``reg_req`` for a calendar switch. A register-domain
       reset alone clears the crossing after the core has accepted it. When
       the reset ends ``reg_req`` is still high and is taken as a new
       access, which switches back.
     - After either reset a request is accepted only once ``reg_req`` has
       been seen low. The host must withdraw and reissue an access that a
       reset interrupted.
     - ``test=resets``

Review of the specification
---------------------------

The specification that carries the fixes above was reviewed again in the
same way. The serious findings changed the design as below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - serious
     - A client of 5 slots with a high mark of 10 sits at fill 10 and sends
       16 blocks in four cycles. Only about 11 positions are free within
       three rounds, so 5 blocks are dropped although the burst was within
       the stated allowance of 16.
     - The allowance is stated per client as 3n - h blocks above its rate.
     - ``test=errors`` (over-burst), model ``error_cases``
   * - R20
     - serious
     - Two clients of 7 slots each on lane 0 burst together at two blocks a
       cycle each. Bank 0 takes four writes a cycle and drains one, so its
       16-entry queue overflows in the sixth cycle.
     - The interface manual bounds the blocks for one bank to 16 above one
       a cycle in any window, a provisioning and traffic rule.
     - ``test=burst``
   * - R21
     - serious
     - Chip X's line port switches its calendar, but it sends the transmit
       tag as 0, so the far end keeps reading its receive owner map A and
       never uses B.
     - A line port sends its transmit calendar copy on ``tx_tag`` bit 0 in
       the boundary cycle.
     - ``test=ppm`` (loop of a line port into a line port)
   * - R22
     - serious
     - The far end uses receive copy A while the local copy in force is B.
       Software writes copy A of every table for the next change, and so
       rewrites the receive owner map in use word by word.
     - ``STATUS`` shows the receive copy in use, and writes to that copy of
       the receive owner map are refused.
     - ``test=registers``
   * - R23
     - serious
     - The neighbor realigns so that the marker arrives at count 5. Until
       the new phase has repeated three times, slot s is read as slot
       s + 20, and client 0's blocks enter client 1's stream.
     - A misplaced marker suspends line receive until the marker returns to
       its phase or the new phase has repeated three times.
     - ``test=ppm``
   * - R24
     - serious
     - A far end that leaves slots 0 to 3 unused sends every boundary cycle
       with all valid bits low, which reads as a gap, so the port never
       locks.
     - A counted cycle carries at least one valid lane; the neighbor sends
       idle blocks when all four slots of a cycle are empty.
     - ``test=ppm``
   * - R25
     - serious
     - The host holds ``reg_req`` low during a reset and raises it in the
       first cycle after. The hub has not seen it low since the reset, so
       it ignores the request for ever.
     - A low sample of ``reg_req`` at any time since the reset began arms
       the hub, so an early request is delayed, not lost.
     - ``test=resets``
   * - R26
     - serious
     - The per-slice cell and flop counts follow mostly from the queues and
       tables, not from the client contexts, so the 4-to-8 client range
       cannot bring the slice to the estimate.
     - Counted at the first synthesis and recorded; the outline follows the
       counted cells at 56% utilization.
     - Synthesis record in the run records
   * - R27
     - minor
     - A disabled slice that keeps its written flags sends a block four
       rounds old into a position that a later configuration gives another
       client.
     - Disabling a slice clears its data path state (fill levels,
       pointers, queues, written flags and marker lock), keeping tables and
       counters.
     - ``test=registers``
   * - R28
     - minor
     - At four events a cycle a 16-bit counter stops after 14 us, less
       than one read sweep of all counters.
     - Counters are 32 bits.
     - ``test=registers``
   * - R29
     - minor
     - The reset-length derivation did not add up, and the length in test
       mode was not stated.
     - The derivation is written out, and the length applies in functional
       mode only.
     - ``test=resets``
   * - R30
     - minor
     - A table write that reaches the slice in the two cycles after busy
       has cleared at the controller is still refused, though
       ``CAL_STATUS.busy`` reads 0.
     - The slice's view decides; every access takes longer than the two
       cycles, so a write issued after busy reads 0 is never refused.
     - ``test=resize``

Findings from the bench and the model
-------------------------------------

These were found by bench runs and by reading the adapter against them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R31
     - serious
     - Clients that start empty build their fill by inserting idles, so
       only every other entry of a client's position list is written. A
       30-slot client on positions that alternate lanes 0 and 2 then sends
       every kept block to bank 0, whose lane is fully owned, and the bank's
       write queue fills (one entry lost at start-up, counted as
       ``MAP_LATE``).
     - A vacant client's fill holds its low mark, so its first block lands
       that many positions past the read point and the positions before it
       stay empty on each of its lanes in proportion to its share.
     - ``test=workload``; model ``test_fill_from_empty``
   * - R32
     - serious
     - A client shrinking from 20 to 10 slots keeps its source at 20
       blocks a round until the switch round R. Its low mark, compared with
       the new copy's positions alone, asks for idles while the old fill is
       still carried into the new positions, and two blocks inside a packet
       are dropped when the fill reaches the high mark.
     - No idle is inserted while the adapter's window still holds rounds
       before R; the high mark of the new copy still leaves the older
       positions out.
     - ``test=resize`` (seed 1); model ``test_shrink_at_switch``
   * - R33
     - minor
     - A 2-slot client on cycles 3 and 14 bursts beyond its allowance.
       With the horizon at cycle 0, the four-round window lets a block take
       cycle 14 of the fourth round, 59 cycles past the horizon. Its queue
       entry has the bank word that the mapper reads in the next cycle and
       is taken for late, so a kept block is lost, counted in ``MAP_LATE``
       but not in ``DROPPED``, and its position is sent empty. No unread
       word is overwritten, the queue's keys stay exact, and no other client
       is affected.
     - Rule 3 also drops a block 59 or more cycles past the horizon. With
       the horizon at cycle 0 the adapter leaves cycle 14 of the fourth
       round out of the window's count. The rounds stay counted from the
       horizon, and the specification now says so.
     - Model ``test_window_edge``; a directed simulation of one slice
       failed with 9 and 3 lost blocks in two layouts before the fix and
       passes after it. No bench run of ``tb/`` covers it yet.
   * - R34
     - minor
     - The hold on insertion of R32 applies to every client of the slice
       during a switch, not only to those that change size, for up to about
       three rounds.
     - Accepted: the source of a client that keeps its size differs from
       its slot rate only by its clock offset (about 110 ppm at most), which
       moves its fill by far less than one block in three rounds.
     - ``test=resize``

   * - R35
     - minor
     - Synthesis merges the core-side reset of the register hub (the core
       reset OR the register reset as seen in the core domain) with the
       test-mode bypass in front of it into one cover in which the raw
       ``reg_rst_n`` pin reaches 84 of the hub's ``clk`` registers next to
       the synchronized copy. The term is logically absorbed in functional
       mode, but the structure no longer shows the pin behind its
       synchronizer, and the sign-off's reset crossing check fails on it
       (run 11).
     - The outputs of the four test-mode reset bypasses are kept as nets
       of their own through synthesis, so that each bypass stays a mux that
       functional mode's case analysis cuts.
     - Sign-off ``crossings`` of the top, run 12
   * - R36
     - minor
     - The top's tree builder, allowed 30 ps of skew for timing, clocks
       four slices 20 to 25 ps after the top's registers. At FF the
       receive ports then miss the slices' hold budget, and repair puts 769
       hold buffers and 3 repair buffers on the receive nets in the north
       strip, which the ECO route of port 5 needs free (run 10).
     - The top's tree is bounded to 10 ps of skew, and the PHY nets at the
       pins are kept from repair as those at the slices are. The strips then
       hold the port buffers alone.
     - Layout check ``eco-strips``, flat timing, run 12
   * - R37
     - serious
     - A client whose 15 positions move from 45..59 in the old copy to
       0..14 in the new one is read 30 times in 8 cycles across the switch
       round R: its old positions of round R - 1 and its new ones of round
       R. From R - 4 the adapter inserts no idle (rule of the switch round),
       and a source that sends its packets back to back offers no idle to
       insert at in any case, so the fill before the double read is the
       one that the client's vacant start left at that phase of the round.
       Where it is 22 or less the fill reaches 0, the client is restarted
       vacant 15 positions ahead, and a round of error blocks
       (``MAP_UNDERRUN``) goes out while a packet is open. With the low mark
       at 15, 146 of 225 pairs of start cycle and request cycle fail.
     - No rule of insertion can raise the fill of a source without idle
       blocks, so the fix is a rule on the marks: the low mark of the copy
       in force must be above the client's switch burst (interface manual,
       calendar switch), 23 for this move. The RTL is unchanged.
     - Model cases ``test_move_underrun`` (fails at low mark 15, whole at
       23 at every phase) and ``test_moves_by_rule`` (ten kinds of move,
       every phase, whole); ``test=move``; run 14

Review of the calendar switch rules
-----------------------------------

The rules that answer R37 were reviewed by a reviewer who had no part in
them and was given the requirements and the changed rules. Each finding
keeps every rule as it then stood. The model cases named here are the
functions of the switch review's own script.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R38
     - serious
     - A 15-slot client moves 45..59 to 16..30 (burst 18, low mark 19) and
       then 16..30 to 0..14 (burst 15, low mark 16), with packets back to
       back. A move that reads the client earlier lowers its fill for good,
       and nothing refills it, so the second switch underruns in 10 of 30
       runs although each move keeps the burst rule.
     - Rule 2: a client moved again before insertion has restored its fill
       takes its burst over the whole chain of copies (22 here).
     - ``test_chain_of_moves``
   * - R39
     - moderate
     - The move of R37 with low mark 23 and packets with idles. A source
       that pauses for 15 cycles between packets after the request, or in
       cycle 0 or 1 of round R, underruns in 12 of 40 and 4 of 30 runs,
       since insertion is held until R and the new positions are read in
       cycles 0 to 3. With the adapter of R42 these are 6 of 40 and none.
     - Rule 3: no pause of the source from the request until the client's
       positions of round R have been read.
     - ``test_pause_after_request``, ``test_pause_rule``
   * - R40
     - serious
     - An in-place shrink 0..14 to 0..4 with marks 12 and 16. A source that
       slows down at R carries its fill into the four rounds of the new
       copy and drops blocks at every start phase; one that slows as its
       next position enters R underruns at 5 of 15. Chains of shrinks that
       keep a pairwise bound still drop blocks, since a source without idle
       blocks keeps the fill that its start gave it, and a source with idle
       blocks carries h + 1.
     - Rule 4: the source slows down at R, and l + n and h + 1 of the copy
       in force stay below three rounds of the new count, counted from the
       copy under which a source without idle blocks started. A client
       removed at R has a source that stops when its next position enters
       round R.
     - ``test_shrink_in_one_switch``, ``test_shrink_back_to_back``,
       ``test_shrink_with_idles``, ``test_shrink_edge``,
       ``test_removed_at_switch``
   * - R41
     - serious
     - Client 0 (marks 23 and 30) moves from all of lane 1 to all of lane
       0, and client 1 (8 and 16) the other way. A fully owned lane writes
       ahead only as far as its old owner's low mark, and the new owner
       arrives with its whole fill: four entries are lost to a full write
       queue and both clients send error blocks.
     - Rule 5: on a lane fully owned in the new copy, the new owners' h
       times share less the old owners' l times share stays within 16.
     - ``test_lane_swap_queue``
   * - R42
     - moderate
     - With no switch at all, a client on 45..59 (marks 23 and 30) whose
       source pauses between packets sends 23 to 25 error blocks
       (``MAP_UNDERRUN``). The client is read 15 times in four cycles and
       receives four blocks meanwhile, so a packet that starts a few
       positions ahead of the read point runs out in those cycles, and the
       adapter restarts the client at its low mark inside the packet, where
       the positions passed over are read empty. A vacant start leaves the
       fill at l + 1 only at its own phase, and a pause of 15 cycles, 15 or
       20 cycles after it, fails at 4 of 30 start phases. In steady operation
       insertion keeps the fill near l, and a pause of 22 cycles, which
       takes two bursts of reads, fails at 13 of 15. Over pauses of 1 to 30
       cycles, 0 to 120 cycles after a vacant start at every phase, 1,274
       of 8,100 runs failed.
     - A client that takes no block in a cycle outside a packet, with its
       fill below the low mark where rule 4 would insert, is made vacant, so
       that the packet after a pause starts at l + 1 as after a vacant
       start. A rule on the marks cannot avoid this, because the fill passes
       through every value during a pause and some length leaves it a few
       positions ahead whatever the marks, and a rule on pause lengths would
       exclude ordinary sources. The RTL adds one term to the fill loop's
       vacancy. A pause in cycle 0 or 1 of round R (R39) ended the same way
       and is whole as well.
     - ``test_pause_after_start``: every start phase, pauses of 1 to 30
       cycles from 0 to 120 cycles after the start

Review of the change for R42
----------------------------

The change for R42 was reviewed in the model, before it was made in the
RTL, by a reviewer who had no part in it and was given the documents and
the change. Its sweeps
covered clients of 1, 2, 3, 5 and 15 slots at several layouts and marks,
pauses of 1 to 60 cycles, write queues at their bound, pauses around every
kind of switch, and an emulated reset and table changes while a client is
held vacant. R44 and R45 fail with the released adapter as well, and are closed by a
rule on the marks. R43 came from the model's write queue, not from the
change or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R43
     - moderate
     - On lane 0, fully owned, 45..59 (marks 12 and 27) beside a 12-slot
       client on the lane's other positions (13 and 26), and the
       alternating 10-slot client on 0..18 (10 and 20) beside two 10-slot
       clients (8 and 19), keep the write-queue bound of the interface
       manual at exactly 16. When every client of the lane bursts its
       allowance at once, with no pause, the model's queue reaches 16 and
       2 and 3 entries are lost (``MAP_LATE``).
     - The model's queue took a place for an entry at its decision (t + 3),
       three cycles before the RTL's queue takes one at the request
       (t + 6), so the model held five entries on their way to the bank
       where the RTL holds two, and the bound of the interface manual did
       not allow for the entries in staging as the model counted them. The
       model's queue now takes the place and counts a refusal at the
       request, as the RTL does, and both layouts are whole at a peak of
       15. The two entries from a request to its write at the end of t + 8
       still count against the queue, so the bound (client port, rule 5)
       is 14, and bursts on such a lane count in the same sum at the fills
       that they reach. The RTL is unchanged. In a simulation of the
       testbench's overflow run, the model fed with the RTL's receive
       blocks counts the RTL's losses (``MAP_LATE`` 128 and 70 on ports 0
       and 3, against 152 and 82 with places taken at the decision). The
       testbench's workload run keeps the default marks (h - l = n), 15 on
       its fully owned lanes and 21 on port 2's lane 0, above the bound;
       its sources keep their rate and never burst together, and it is
       whole. Closed.
     - ``test_queue_all_burst``: the published marks whole with bursts at
       once; four layouts at 14, every fill at h, whole in 72 runs, and at
       15 losses in two layouts
   * - R44
     - moderate
     - 45..59 with marks 12 and 43, packets back to back, the first block
       in cycle 100 and a pause of 10 cycles from cycle 250. The pause
       falls in cycles without reads, so the fill stays exactly at the low
       mark and neither insertion nor the change for R42 acts. The start
       block arrives in the first read cycle and is taken after its reads
       at a fill of 10, the fill runs out in the last read cycle, and 12
       error blocks are sent.
     - A rule on the marks of every client (interface manual, client
       port). The low mark is at least the client's read burst (its reads
       in a run of cycles, less the blocks sent between the run's first
       and last cycle), 13 here. Closed.
     - ``test_start_at_low`` (12 fails, 13 whole, and the low mark at the
       read burst whole for 20 layouts at every start phase with pauses)
   * - R45
     - moderate
     - A 5-slot client on one lane (positions 3, 7, 11, 15 and 19) with
       marks 12 and 13 beside a 10-slot client, at its rate with no pause,
       drops blocks and sends error blocks at 6 of 15 start phases with
       idle blocks and 2 of 15 with packets back to back, although its
       marks are within the limits of the interface manual. After a start
       at the low mark, the blocks that arrive before the client's next
       reads take its fill to three rounds of its positions (15), beyond
       which write staging keeps no entry (specification). With
       the change for R42, which restarts the client at its low
       mark after packets as well, 10 and 9 of 15 fail. A low mark of 11 is
       whole at every phase with either adapter.
     - The same rule on the marks. The low mark plus the client's
       arrival burst (the blocks sent from a cycle to the end of the
       round, less its reads after that cycle) stays within 3n, which
       puts the low mark at 11 or less here. For a source faster than its
       rate the high mark plus the arrival burst stays below 3n, and the
       burst allowance becomes 3n - h - a - 1. Rule 4 of the calendar
       switch cites the rule for the copy in force. Closed.
     - ``test_low_near_3n`` (12 fails, 11 whole, the low mark at 3n less
       the arrival burst whole for 20 layouts, the high mark's bound seen
       to bind with a fast source)
   * - R46
     - moderate
     - 45..59 to 0..14 with low mark 23, one above the switch burst of 22
       (rule 1), packets back to back. A pause between packets that ends
       in cycle 10 of a round, before the request, leaves the fill where
       the pause began, and where that is exactly 23 the fill meets the 30
       reads of rounds R - 1 and R at the low mark. Seven blocks arrive
       before the last read cycle, the fill runs out there, and the client
       is restarted at its low mark inside the packet, so 23 error blocks
       are sent (``MAP_UNDERRUN``). Of 80 pauses of 1 to 20 cycles ending
       at four such cycles, 25 fail, and over every start phase the runs
       that fail are exactly those that leave the fill at 23. Low mark 24
       is whole in all 80.
     - The switch burst subtracted the blocks of the whole run, while a
       fill at l takes the run's first block only after that cycle's
       reads, as in R44. It is now defined as the read burst is (interface
       manual, calendar switch): the client's reads in a run of two or more
       consecutive cycles over round R - 1 in the old copy and round R in
       the new one, less the blocks sent strictly between the run's first
       and last cycle (n/15 a cycle at each round's slot count, rounded
       down), leaving out a run whose reads after its first cycle exceed
       those blocks by less than two. A line port's run starts in a cycle
       in which the client receives. Rule 1 puts the low mark at or above
       it, 24 here (20 and 17 for the moves of R38, 24 over their chain).
       The read burst of a client that keeps its positions is the same
       figure. With pauses that leave the fill at exactly the low mark when
       the burst begins, the new burst is exact for this move on a client
       port and on a line port that receives it in slots 0, 4 to 56, and for
       the chain of R38: one below it fails in exactly the runs at that
       fill, and it is whole. It is 1 and 2 above the lowest whole low
       mark for the two shrinks of ``test_moves_by_rule``, and at least 1
       above it on a line port that receives the client in slots 45 to 59.
       The RTL is unchanged. Closed.
     - ``test_switch_burst_at_low`` (23 fails, 24 whole, and every kind of
       move of ``test_moves_by_rule`` whole at its burst with such pauses),
       ``test_burst_edge``, ``test_chain_of_moves``
   * - R47
     - moderate
     - A one-slot client on position 0 beside a 10-slot client, packets of
       8 to 190 blocks with idles, a source one block above or one below
       its rate every 3,000 cycles. No pair of marks is whole both ways:
       0 and 1 fail at 2 of 2 start phases with the slower source, 2 and 3
       at 2 of 2 with the faster one, and every other pair with both.
     - A one-slot client holds three positions, and as the arrival phase
       drifts through the round the fill gains or loses one where it
       passes the read. Closed by the change for R49: marks 0 and 1, 0 and
       2, and 1 and 2 are whole both ways, and 0 and 3, 1 and 3, and 2 and
       3, whose h + a exceeds 3n, fail with the faster source.
     - ``test_one_slot_both_offsets``, ``test_one_slot_offset_source``

Findings at the ports
---------------------

The laid-out design was driven at its ports against the interface manual
and the specification. Each finding below was shown with a failing case at
the ports, which the testbench now carries. The changes for R48 to R50 were
checked in the model before the RTL, with every finding above run again on
the adapter as released (each still fails there) and on the changed one
(each whole at its rule).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R48
     - serious
     - Client 0 owns all 15 positions of lane 0 with marks 1 and 15 (read
       burst 0, arrival burst 1, h - l = 14), and its source sends packets
       of 20 to 100 blocks with idles at one block in 300 above its rate.
       Rule 2 deleted an idle only above h, so the fill climbed to h + 1,
       and the lane's write queue held h + 1 - l plus the two entries on
       their way to the bank, 17 against 16 places. Within 8 us one entry
       was lost (``MAP_LATE``) and sent as an error block inside a packet.
     - Rule 2 deletes an idle block from a fill of h, so a source above
       its rate keeps the fill near h and the queue within the bound of the
       interface manual (client port). A source above its rate then needs
       h + a at or below 3n, one more than before (a 5-slot client on 0,
       12, 24, 36 and 48 is whole with marks 1 and 14, and fails with 1
       and 15).
     - ``test=rates``, ``test_low_near_3n``
   * - R49
     - serious
     - A client on positions 7, 27 and 47 (one read every five cycles)
       with marks 1 and 3, within every rule, and a source one block in
       3,000 below its rate with packets of 40 to 200 blocks. A block
       arrived just after the read that it used to precede, the fill fell
       to 0 inside a packet, and the client was made vacant and restarted
       a position past the read point, which was sent as an error block
       within 11 us. A one-slot client with marks 0 and 1 and a source one
       in 300 below its rate failed the same way within 7 us (R47).
     - Inside a packet a client becomes vacant only once a read passes
       one of its positions unassigned. A fill of 0 there leaves it as it
       is, and the next block takes the first position past the reads, so
       a source that falls one block behind loses nothing. Outside a packet
       a fill of 0 still makes the client vacant, so that a packet never
       starts from it. A low mark of 0 acts as 1, so that a client starts
       each packet with a block in hand. The findings of R44 and R46 are
       whole one step below their rules with this change, and the rules
       stand. The rule on chains of moves (R38) and R45 still bind.
     - ``test=rates``, ``test_one_slot_both_offsets``, ``test_start_at_low``
   * - R50
     - moderate
     - A client on positions 0 to 3 with marks 4 and 6 and packets of 60
       blocks takes 12 extra blocks inside one packet. Rule 3 drops those
       beyond three rounds, error mode sends the packet's terminate as the
       error block, and the source then stays silent. Every later position
       of the client was sent as the error block and counted in
       ``MAP_UNDERRUN`` (97 to 361 in 900 cycles), until a later packet
       ended with a terminate. The mapper's send-side packet flag was set
       by a written start block and cleared only by a written terminate
       block, which the error block and a dropped terminate are not.
     - Each written word carries the adapter's packet flag after its
       block, and a written word sets its owner's send-side flag to it. A
       client that the adapter makes vacant outside a packet ends its
       send-side packet at its next empty word after the words still
       assigned, which covers a dropped terminate followed by a pause. A
       gap that a restart inside a packet left among those words is then
       sent as idle and not counted, where the packet has already lost
       blocks.
     - ``test=rates``
   * - R51
     - serious
     - A read of ``ID`` with ``reg_req`` held high, and one reset pin
       pulled low for 128 ns while the acknowledge crossed. The core side
       of the crossing cleared within three ``clk`` cycles, while the
       register side cleared at the third ``reg_clk`` edge, so a cleared
       acknowledge toggle raised ``reg_ack`` with ``reg_rdata`` 0 at the
       first or second edge. The interface manual gave both resets
       asynchronous assertion, while every output follows a pin only
       after its synchronizer.
     - The core side of the crossing is reset by the register side's
       crossing reset carried into ``clk``, so that it clears only once
       ``reg_ack`` is held low, and it starts no access during the core
       reset. The interface manual (clocks and resets) gives the edge from
       which ``reg_ack`` and the transmit buses are low.
     - ``test=resets``
   * - R52
     - moderate
     - Client 0 on positions 8 to 15 (marks 10 and 13) sends only idle
       blocks at its rate, and a switch moves to a copy without it (slot
       count 0). Once its next position entered the switch round, its idle
       blocks were deleted and counted in ``DELETED`` (7 in the case) until
       it went vacant, and only then dropped. Since rule 2 deletes from a
       fill of h, the delete threshold of a copy with a high mark of 0 lay
       at the older positions, where every removed client stands, and the
       deletion was decided ahead of the drop.
     - The delete threshold of a copy that gives the client no positions
       lies one past its older positions, so that rule 1 drops every block
       of the client there and ``DROPPED`` counts it.
     - ``test=counts``
