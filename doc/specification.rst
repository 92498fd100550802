Rockwood-XC specification
=========================

Rockwood-XC is the client adaptation and slot cross-connect of a six-port,
1.8 Tb/s metro transport edge chip. Six copies of one port slice each serve
a 300G port, provisioned either as a client port, which carries up to
``CLIENTS`` channelized Ethernet clients already 64b/66b encoded, or as an
MTN line port, which carries a three-PHY group with a calendar of 60 slots
of 5G. A slot switch between the two rows of slices connects the ports slot
by slot, and a calendar controller changes calendars and schedules on every
slice at one calendar boundary, so that a resize is hitless. The block is
built in ASAP7 with a core clock of 1.171875 GHz. The ports and registers
are given in the interface manual.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``rockwood``
   * - Hardened partition, one master placed six times
     - ``port_slice``, instances ``u_slice_0`` to ``u_slice_5``
   * - Modes
     - ``func`` and ``shift``
   * - Core clock
     - ``clk``, 853.333 ps in ``func``, 10 ns in ``shift``
   * - Register clock
     - ``reg_clk``, 4 ns in ``func``, 10 ns in ``shift``
   * - Resets
     - ``rst_n`` and ``reg_rst_n``, active low, asynchronous at the top
   * - Sizing parameter
     - ``CLIENTS`` in ``rockwood_pkg``

Data flow
---------

Every cycle each slice takes four 66-bit blocks from its receive bus,
presents four to the switch, takes four from the switch and sends four on
its transmit bus. At 1.171875 GHz this is 300 Gb/s of 64-bit payload per
port in each direction, three 100GBASE-R block rates over four lanes.

In a slice, the client adapter finds each block's client, adapts the
client's rate to its provisioned slot count by deleting or inserting idle
blocks between packets, and assigns each kept block the client's next
switch position. The calendar mapper holds the blocks in four lane-banked
stores until their position comes up and presents them to the switch. The
slot switch takes, for each destination and lane, the block of the source
that the destination's schedule names. The slot re-timer steers each
arriving block to the store of its destination slot's lane and reads it
three rounds later in that slot. The client rebuilder tags and counts the
transmitted blocks.

Calendars
---------

A calendar round is 15 cycles (12.8 ns). Slot s (0 to 59) travels on lane
s mod 4 in cycle s div 4 of the round, so each lane carries 15 slots. One
slot carries one 66-bit block a round, 5.15625 Gb/s of blocks or 5 Gb/s of
payload.

Three calendars meet in a slice:

- The receive calendar of a line port, set by its far end and found from
  the receive boundary marker.
- The switch calendar, which is global. Its positions are the slots of the
  switch, and every slice presents switch position s in global cycle
  s div 4.
- The transmit calendar, whose boundary the slice drives.

Global counters
~~~~~~~~~~~~~~~

The calendar controller owns the global phase (0 to 14) and a 5-bit round
counter, and sends both to every slice with equal pipeline delay, together
with the switch round R, the pending flag and the copy in force. The
values at the slice's ``cal_`` pins in cycle t are the global phase φ(t)
and round ρ(t). The slice's switch output presents, in cycle t, the
positions of switch cycle φ(t) of switch round ρ(t). Each unit works on
these values delayed or advanced by its own fixed offset (see "Unit
offsets"), and every table lookup for a position uses that position's
switch round, never the cycle in which a block happens to arrive.

A/B copies and the switch round
-------------------------------

Each slice holds two copies, A and B, of every table that a resize
changes: the receive owner map, the switch owner map, the position list,
the client contexts, the schedule and the transmit owner map. Software
writes the copy that is not in force and then requests a switch.

The controller accepts a request when it is not busy. It then sets R to
the current round plus 6 (mod 32) and sets pending (busy). A stage that
handles a position of switch round r selects the copy

- not in force, when pending is set and (r − R) mod 32 is below 16;
- in force, otherwise.

At the start of global round R + 5 the controller clears pending and
changes the copy in force, in one cycle. Every stage receives the round,
R, pending and the copy in force delayed together, so it sees the change
at its own offset, when every position that it handles is of round R or
later.

No stage can have used the old copy for a position of round R before it
sees pending. A request accepted in round R - 6 reaches the slices at the
latest in the first cycles of round R - 5, when the adapter, which leads
the mapper's read by at most three rounds and its own read-ahead of a few
cycles, has assigned positions of round R - 2 at most. That leaves about
two rounds of margin, which the unit offsets below must keep.

The 5-bit rounds cover every stage while pending is set. At the request
the latest stage, the rebuilder, handles rounds down to about R − 10, and
before pending clears the earliest, the adapter, handles rounds up to
about R + 9. These 20 values fit in the 32 of the comparison; 4-bit rounds
would alias (the plan's first form failed at a source round of R − 9).

While pending is set, a new request and table writes are refused. The
receive owner map is the one exception to the rule above: its copy is
chosen once per receive round by the far end's calendar copy, which a line
port receives with its boundary marker (interface manual, line port).
A block's position is known only after that map has named its client, so
R cannot choose this copy.

Client adapter
--------------

Receive registers and client lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive lanes are registered at the pins. On a client port a block's
client is its tag. On a line port it is the receive owner map entry of
its receive slot; a block in an unowned slot is ignored. A line port
therefore carries at most ``CLIENTS`` clients, and its clients are rate
adapted like those of a client port, because stripped overhead and the
far end's clock leave gaps in the receive calendar.

The receive slot count advances on every cycle in which any valid bit is
high, and holds on a gap (all four low). Marker lock follows the
interface manual. A marker at any count other than 0 suspends line
receive: blocks are ignored until the next marker, which either returns
at count 0 (receive resumes) or repeats the new phase. After the new
phase has been seen in three consecutive rounds it is taken and receive
resumes. A moved marker therefore costs up to three rounds of blocks,
which the clients' packets show as error blocks, but never sends a block
to the wrong client.

Classification and packet state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block is classified as idle, start, terminate, data, other or
invalid (interface manual, block format). An invalid block is counted in
``RX_BAD_SYNC`` and replaced by the error block, taken as data. Each client
has a packet flag, set by a start block and cleared by a terminate block,
whether or not the block is kept.

Fill level and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

Each client has a fill level f: the switch positions assigned to it that
the mapper has not yet read. Positions are assigned in calendar order.
Every cycle, for each client, the blocks of that client are decided one
after another in lane order. The decisions of a cycle, rules 2 and 4
included, compare the fill after that cycle's reads, updated by the earlier
blocks of the cycle. A cycle's reads are those of the switch cycle before
the horizon (rule 3), so that the fill counts the positions from the
horizon on:

1. A block of a client with a slot count of 0 in the copy for its next
   position is dropped.
2. An idle block outside a packet is deleted when f is at or above the
   high mark.
3. Any other block takes the client's next position, and f increases by
   one. The block is dropped instead, and f does not change, if that
   position lies four or more rounds after the round of the earliest
   position that the decision can take (the horizon), or 59 or more cycles
   after that position.
4. An idle block outside a packet that is kept while f is below the low
   mark also leaves the following position unwritten, and f increases by
   one more. The mapper sends idle there.

A low mark of 0 acts as 1 in rule 4, in the hold of a pausing client and
at a vacant start, so that a client whose source runs below its rate
starts each packet with a block in hand.

A drop of any block while the client's packet flag is set, or of a start
block, puts the client into error mode. In error mode every kept data or
terminate block is replaced by the error block, and the mode ends after a
terminate block or at any block that is not data. Insertion and deletion
therefore happen only between packets.

A client is vacant once a read passes one of its positions unassigned,
and when its f is 0 while its packet flag is clear. Inside a packet a
fill of 0 alone leaves it as it is, and a block that arrives then takes the
first position past the reads, so that a source that falls one block
behind its rate loses nothing. A vacant client's next position stays at
the first
position whose distance from the read point, in positions, is not below
the low mark of the copy in which that position lies. Away from a switch
that distance is the low mark l. The positions that the mapper reads
meanwhile were never assigned. They are sent as idle, or as the error
block inside a packet (``MAP_UNDERRUN``).
The next block that the client keeps takes that position, so the client
starts at its low mark with f = l + 1, and the l positions before it stay
unwritten on each of its lanes in proportion to its positions there. A
client that filled from empty by insertion would instead write only every
other entry of its list. If the list alternates two lanes, every kept
block then goes to one bank, at twice that bank's share, for as long as
the fill takes to reach l, and a bank whose lane is fully owned overflows
its write queue.

A client is made vacant at the end of a cycle in which no block of its own
arrives, a deleted or dropped block counting as one, if its packet flag is
clear and its fill after the next cycle's reads is below the low mark, as
when its source pauses between packets. The next block that the client
keeps, often a start block, then takes its position as at a vacant start.
Its blocks still waiting nearer the read point are read first, and the
positions between stay unwritten and are sent as idle. The reads of a
client come in bursts (a client on positions 45 to 59 is read 15 times in
four cycles and receives four blocks meanwhile), so a packet that starts
from a fill of a few positions runs out within the round. The client would
then be restarted at its low mark inside the packet, and the l positions
passed over sent as error blocks (design review R42). Rule 4 cannot restore
the fill in time, because the source may resume with a start block.

The marks bound the fill from both sides (interface manual, client port).
A packet can start with the fill at l, and must then last through the
client's next reads (design review R44). A client that starts at its
low mark keeps every block that arrives before its next reads on top of
l + 1, and rule 3 drops a block beyond three rounds of its positions
(design review R45).

The high mark is compared with the fill counted in positions of the copy
of the client's next position. While a client's next position is already
in round R or later but positions of earlier rounds are still unread,
those older positions are left out of that comparison. Without this, a
client that shrinks deletes idles against its new, small high mark while
its old positions drain, reaches a fill of 0 just as it enters its new
positions, and underruns inside the next packet.

A client whose next position is in round R or later inserts no idle, and is
not made vacant by a pause, while the four rounds of rule 3, counted from
the horizon's round, still hold a round before R. In the cycle in which
this hold ends, whether a client below its low mark inserts or is made
vacant, and so whether ``INSERTED`` counts the position that it skips, is
not specified. For a pausing client the adapter ends this hold one cycle
before rule 4 inserts again. A shrinking client's source keeps its
old rate until R (see "Resize"), and the blocks that it sends meanwhile
carry the old fill into the new positions, so that the fill keeps growing
until R. Compared with the new low mark before then, the fill looks low,
and idles inserted on top of it take the client to the four-round limit of
rule 3 inside a packet.

The fill that a client carries into round R is therefore the fill that it
had before R - 4 and the blocks that arrive since. A client whose
positions move from the end of the round in the old copy to its start in
the new one is read n times at the end of round R - 1 and n times at the
start of round R. Its fill before those reads must cover both, less the
blocks that arrive between the first and the last read cycle, or it goes
vacant and sends a round of error blocks inside a packet (design review
R37). The blocks of the first read cycle do not count, because a fill at
the low mark takes them only after that cycle's reads (design review R46).
No rule of insertion can provide this fill, since a source that sends
packets back to back offers no idle block to insert at, and a vacant start
leaves the fill at l + 1 only at the phase of the round in which the
client started. The low mark of the copy in force before R must therefore
be at or above the client's switch burst. The interface manual (calendar
switch) defines the burst and the other rules that keep a switch hitless:
moves in a chain, pauses of the source before R, shrinks and the write
queues of fully owned lanes.

A client with a slot count of 0 in the copy of its next position stays
vacant, since rule 1 drops its blocks. A client that grows from 0 slots
starts at the low mark of the new copy, counted from the first position of
round R.

The rounds of rule 3 are counted from the horizon, not from the round
that the mapper reads. Counted from the read, the window would be a round
shorter in 6 cycles of 15 and would drop bursts within the allowance of
the interface manual. The limit of 59 cycles matters only when the horizon
is in cycle 0 of its round, where it leaves out the last cycle of the
fourth round. A position there shares its bank word with the position
that the mapper reads in the cycle after its queue entry arrives, so the
queue would take the entry for late and lose a kept block without counting
it as dropped.

A client's next position is an index into its entries of the position
list. Its switch round selects the copy, and the index wraps to 0, moving
to the next round, at the slot count of the copy for that round.

The adapter keeps each assignment at least the write latency ahead of the
read. The horizon constant and the decision pipeline are in "Unit
offsets".

Write staging
~~~~~~~~~~~~~

Each kept block is steered to the bank of its position's lane through a
write staging queue of 16 entries in flops for that bank, because the 1R1W
banks take one write a cycle while up to four blocks a cycle can target
one bank. A queue writes its entries in order of their read cycle, not of
arrival, so that a burst of one client cannot make another's write late.
An entry whose read cycle arrives while it is still queued, or that finds
its queue full, is lost and counted in ``MAP_LATE``.

No entry is passed by its read while every client's fill stays within
three rounds of its positions (3n), which the marks and the burst
allowance of the interface manual keep. The earliest position that a
decision can take is read six cycles later. Its entry reaches the queue
four cycles after the decision and, being then the earliest there, is
written in the next cycle, one cycle before the read (see "Unit offsets").
A lane has one position a cycle, so the entries of a queue have distinct
read cycles, and writing the earliest entry every cycle meets each of
them. Rule 3 holds every position within 59 cycles of the horizon of its
decision, so an entry arrives only after the word that it shares with the
position four rounds earlier has been read, and lies less than 60 cycles
past any entry still waiting. The order of two entries is taken from their
round and cycle, which is then exact whatever the fill. ``MAP_LATE``
counts only entries that find their queue full.

A queue holds the entries that its bank receives beyond one a cycle. On a
lane whose positions are all owned the bank cannot write ahead of its
reads, so its level is set in the last cycle in which the lane had an
empty position, and the queue keeps the excess that it has received since.
A block decided at t + 3 requests its place at t + 6, one cycle before
its entry reaches the queue, and is refused there and counted in
``MAP_LATE`` if the queue is full. It holds no place before the request,
and its entry is written at the end of t + 8 at the earliest. A place is
free for requests again in the cycle at whose end its entry is written to
the bank. The level set in the last empty cycle therefore lacks the
entries of the two cycles from a request to its write, and the queue holds
those two beyond the excess, which the bound of the interface manual leaves
room for. A client's kept blocks follow its position list, except while
it inserts, so its part of the excess on a lane is its
share of the positions there times the rise of its fill above the level at
which its positions on that lane last went empty. After a vacant start,
and after a pause that leaves the fill below the low mark, that level is
the low mark. A client whose source offers a block in every cycle while
its fill f is below the low mark, or that resumes from such a fill while
insertion is held for a switch, is not made vacant, and its refill by
insertion then counts from f. The bound that the marks must keep is in the
interface manual (client port).

Resize
~~~~~~

A resize is hitless for the blocks that the adapter accepts: every block
travels under the copy of its position's switch round, so none is lost,
repeated or reordered by the switch of tables. The client's source must
follow its new rate in time. A growing client's positions of round R and
later are assigned while the older, slower fill is still being read, so
its source must reach the new rate by the time its next position enters
round R, which is about f/n rounds before R; a source that changes only at
R leaves a few positions of round R empty, and inside a packet these are
sent as error blocks. A shrinking client's source slows down at R,
within the bound of the interface manual (calendar switch).

A dropped terminate block ends the client's packet state without an error
block in its place; the downstream receiver then sees the packet cut off
by the next start or idle.

Calendar mapper
---------------

Bank l holds, for each of its 15 switch positions, the payloads of four
rounds, at word ``{round[1:0], cycle[3:0]}``. The sync header, a written
flag and a packet bit of each word stay in flops beside the bank. In each
cycle the mapper reads, in every bank, the word of the position that comes
up, and clears its written flag. A written word is sent as it is. An empty
word is sent as idle, or as the error block when its owner's send-side
packet flag is set (``MAP_UNDERRUN``), and positions with no owner send
idle. A client's send-side packet flag is the packet bit of the last
written word read at its positions, which holds the client's packet flag
after that word's block (see "Classification and packet state"). When the
adapter makes a client vacant outside a packet, and the client was not
vacant at the start of that cycle, the client's first empty word from the
switch cycle of that cycle's reads on is sent as idle and clears the flag.
Closes that meet on one word end together. After a dropped terminate
block, the empty words of a pause are thus sent as idle. The words still
assigned at the vacancy come first, and at least one empty word follows
them. Per-client order holds by construction, since positions are
assigned in calendar order.

Slot switch
-----------

For each destination slice and lane, the switch selects among the six
sources' blocks on the same lane, by the destination's ``sw_out_sel``
(three bits a lane; values 6 and 7 give all zeros). The destination drives
the selects in the same cycle as the sources drive the positions that
they select. The pipeline has three stages: the spine input register
(data and select together), the select into the spine output register, and
the destination slice's input register. The switch is built as four lane
groups side by side at the middle of the spine.

Slot re-timer
-------------

The re-timer takes the schedule entry for each arriving position from the
phase and round delayed by exactly the switch latency. A block on lane l
at switch position s goes to the bank of its destination slot's lane
(slot mod 4), at word ``{r[1:0], slot div 4}`` where r is its switch round,
through a write staging queue for each bank, in arrival order. Slot d is
read in transmit cycle d div 4 of transmit round r + 3.

A bank takes at most 15 writes a round and up to four in a cycle. With one
schedule a queue holds at most 11 entries. Across a switch of schedules
the bound is 22: when positions 45 to 59 feed one lane's slots under one
copy and positions 0 to 14 under the next, the 11 entries left from the
last round of the old copy meet 15 arrivals of the first round of the new
one. On a fully used lane that backlog persists, since 15 writes a round
only keep pace. Each queue therefore holds 22 entries. An entry that finds
its queue full is lost and counted in ``RT_LATE``.

Client rebuilder
----------------

On a client port each transmit slot takes the tag of its owner in the
transmit owner map, whose copy follows the block's switch round; an
unowned slot has its valid bit low. Sync headers are checked and blocks
and errors counted per client. On a line port the calendar passes through,
every lane valid, and the boundary marker is driven with the round's copy
on tag bit 0. The last transmit
register is at the pins.

Slice registers
---------------

Mode, enable, the A/B tables, the counters and the alarms sit on the
``cfg_`` bus (interface manual, register map). Every table word is a group
of flops behind its own clock gate, enabled by a write to that word.

Register hub and calendar controller
------------------------------------

The register hub runs the host port on ``reg_clk``. A request is carried
to ``clk`` as a toggle through ``sync_cell``; address, write flag and data
are held stable in ``reg_clk`` registers and qualified by it. The core
side decodes address bits 15:12, runs the access on the pipelined ``cfg_``
bus of the slice or on the top's own registers, and returns read data and
an acknowledge toggle through ``sync_cell``. The read data is held stable
in ``clk`` registers until the acknowledge has crossed.

Each reset pin is synchronized in its own domain, and ``rst_n`` in the
register domain too. The register side of the crossing is reset while
either reset is seen there. This crossing reset is registered and carried
into ``clk`` through ``sync_cell``, and it alone resets the core side of
the crossing (the request edge detector, the acknowledge toggle and the
read data), so that the core side clears only once ``reg_ack`` is held
low and an acknowledge always carries the read data of its own access.
The request toggle and the holding registers clear one ``reg_clk`` edge
after the rest of the register side, so that the core side is already in
reset when the cleared toggle reaches it. The core side starts no access
while the core reset is asserted. After a reset of either domain the hub
accepts a request only once ``reg_req`` has been sampled low, so that a
request held through a reset is never taken as a new one.

Resets and their lengths
~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the crossing clears within one ``reg_clk`` cycle of the
register side (a register, two ``clk`` synchronizer stages and the
clearing edge, 3.4 ns at most), and the cleared acknowledge toggle takes
two more cycles to cross back. With one cycle more for each of these two
synchronizers resolving late, a reset seen for 5 ``reg_clk`` cycles (20
ns) on the register side clears the crossing before that side leaves
reset. The core reset passes one top register stage to the slices, and
every slice pipeline clears in one cycle of synchronous reset. The minimum
length of 128 ns (32 ``reg_clk`` cycles, 150 ``clk`` cycles) is this 20 ns
with a margin of more than six times, chosen so that a reset driven from a
slow system controller is never too short. The length applies in
functional mode. In test mode the reset pins reach the flops directly, and
either pin also clears the core side of the crossing at once.

Clocking and budgets
--------------------

``clk`` enters on the west edge. A top clock tree drives the six slice
clock pins and the top's registers, and is balanced against the slices'
own insertion delay taken from their timing views, so that slice and top
registers see the same mean arrival. Inside a slice the macros' clock pins
hang on the register tree, not on a separate macro tree, so that their
arrival stays with the flops that drive and capture them. ``reg_clk``
drives only the register hub's register-domain flops.

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% derates early and late on cells and nets, 10% on the macro, whose
only view is typical, 25 ps of setup uncertainty and 8 ps of hold
uncertainty. A register-to-register path between RVT scan flops (125 ps
clock-to-output, 33 ps setup) has about 630 ps of logic and wire.

Port budgets count from the mean clock arrival at the registers, as the
sign-off does. Pin to first register includes setup, and last register
to pin includes clock-to-output.

.. list-table::
   :header-rows: 1

   * - Path
     - Delay outside
     - Left for the design
   * - Receive pin to register, base (42%)
     - 358.4 ps
     - 469.9 ps
   * - Receive pin to register, ECO (52%)
     - 443.7 ps
     - 384.6 ps
   * - Register to transmit pin, base (42%)
     - 358.4 ps
     - 469.9 ps
   * - Register to transmit pin, ECO (50%)
     - 426.7 ps
     - 401.7 ps
   * - Slice receive pin to register (72%)
     - 614.4 ps
     - 213.9 ps
   * - Slice register to transmit pin (70%)
     - 597.3 ps
     - 231.0 ps
   * - Top scan enable pin to register (20%)
     - 170.7 ps
     - 657.7 ps
   * - Slice scan enable pin to register (50%)
     - 426.7 ps
     - 401.7 ps
   * - Register port, each way (45% of 4 ns)
     - 1800 ps
     - 2175 ps

One slice master serves both revisions, so the slice is built for the ECO
figures from the start. The top's share in the ECO revision is 384.6 -
213.9 = 170.7 ps on receive and 401.7 - 231.0 = 170.7 ps on transmit,
which covers the ECO route of port 5 (about 210 um with two buffers, about
170 ps). The slice's other ports (switch, ``cal_`` and ``cfg_``) are held
at 70%, which leaves each spine stage the period less 231 ps at each end.
The scan enable leaves the top 426.7 - 170.7 = 256.0 ps from its pin to
each slice pin, for a buffered run of about 600 um to the far slices
(about 210 ps) and the slices' spread of clock arrival. The slice holds its receive pins for data that arrives 12.8 ps (1.5%)
before its own mean arrival. Its receive registers sit at the pins and
hang late on its tree, so the hold delay that this adds in the slice also
covers a slice clocked about 20 ps later than the top's registers, and the
top's receive route, which lies in the strips kept for the ECO, needs no
hold buffer. Drivers and loads at the ports are taken from the neighbors: a
``BUFx4_ASAP7_75t_R`` drives each input and each output sees 5 fF.

Power
-----

The core supply is 0.7 V. Static IR drop is held within 2% per rail (14
mV), shared as 0.5% (3.5 mV) inside the slice, measured from its M6 supply
pins, and 1.5% (10.5 mV) from the top's supply sources to the slice pins,
because the two drops add. Each macro is counted at 1.5 mW. The slice
grid runs M1 and M2 rails under the rows and straps on M5 and M6, with
supply pins on M6. The top grid adds straps on M7, M8 and M9, joined to the
slices' M6 pins by M7, and is fed at bump positions on M9 given in the
integration notes.

Clock gating and scan
---------------------

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``) gate the table
words, the counters and idle pipeline stages. Their test enable is
``scan_en``. Every flop is a scan flop, except the first stages of the
synchronizers, on which no chain ends. Chains stay within one clock
domain: four a slice, stitched by location after the first global
placement, and the top's core and register chains.

Wrappers
--------

``regfile_64x64`` wraps ``fakeregfile_64x64`` (1R1W, 64 words of 64 bits,
read data registered in the macro, write mask tied high). A read and a
write of one word in one cycle read the old data. ``clock_gate`` wraps the
integrated clock gate and ``sync_cell`` a two-flop synchronizer. Nothing
else instantiates a kit cell or macro.

Floorplan
---------

The die is 684.1 x 428.0 um, 1.60:1. Slices 0, 1 and 2 form the south row
from west to east and slices 3, 4 and 5 the north row, mirrored about the
x axis so that every slice has its PHY edge at the die edge and its spine
edge at the spine. Slices sit on a grid of 0.432 um, common to the 0.054
um sites and the 0.048 um M5 tracks, so that every slice pin lies on the
track of its die pin; this leaves channels of 9.666 um between the slices
of a row, within the 10 um limit.

The spine is 99.9 um high. Its busiest cut lies inside the four lane groups
at its middle: about 1,584 data wires, their selects and the ``cfg_``,
``cal_`` and scan wires to the far slices, about 1,800 in all. They run on
horizontal M4 and M6 only, because M7 is vertical and no top wire runs
horizontally over a slice; at 20.8 and 15.6 tracks a micron and half of
them used, the cut needs about 100 um. The lane groups sit side by side,
lane 0 westmost, over the middle slice column; the calendar controller and
the register hub sit at the west end beside the west-edge pins. A north
strip of 25.1 um above the north row and an east strip of 25 um beside
slice 5 are kept free of top logic other than port buffers, for the ECO
route of port 5, and a south strip of 5.4 um holds the port buffers of
ports 0 to 2.

The slice is planned at about 83,000 cells with four client contexts, as
first synthesized. The write staging queues, the re-timer queues and the
A/B tables that this specification requires take most of them and do not
shrink with the client count; an early estimate of 28,000 left the queues
out. The slice core is 211.086 x 146.61 um (30,947 um2), which is the synthesized
cell area with four client contexts (15,458 um2) and the eight banks
(1,873 um2) at 56% utilization. Its ratio of 1.44:1 is the one at which
three slices and two channels across, plus the east strip, and two slices
and the spine high, plus the strips, give the die its 1.6:1. The slice is
drawn with its PHY edge south and its spine edge north. Receive pins lie
on the west half of the PHY edge and transmit pins on the east half, in
the lane-major order of the integration notes; ``sw_out_`` pins lie on the
west half of the spine edge and ``sw_in_`` on the east half, with clock,
reset, ``cal_``, ``cfg_`` and scan pins between them at the middle. The
four mapper banks stand as two back-to-back pairs in the west half and the
four re-timer banks likewise in the east half, each pair's pins facing out
to its lane logic. The timing-driven placer keeps the receive, transmit and
switch registers within a few microns of their pins, so no register bands
are drawn.

In the ECO revision the 562 pins of port 5 (``rx5_`` then ``tx5_``, in
the lane-major order of the north edge) stand on the upper half of the
east edge on M4, 0.192 um apart, from ``rx5_data[0]`` at y = 426.972 um
down to ``tx5_boundary`` at y = 319.260 um, so that the order runs on
round the north-east corner. Each pin has a port buffer beside it and each
route longer than 120 um has evenly spaced repeaters, all in the north
and east strips. The integration notes give the full pin map of both
revisions.

Unit offsets
------------

The offsets below are in cycles. A stage at offset +k holds, in cycle t,
the calendar position that the slice's registered ``cal_`` values will
name k cycles later (a negative offset, one that they named earlier). The
registered values lag the ``cal_`` pins by one cycle, and the pins lag the
controller by one more.

.. list-table::
   :header-rows: 1

   * - Unit and stage
     - Offset
   * - Adapter: horizon registers (phase, round and copies of four rounds)
     - +14
   * - Adapter: fill loop, whose reads are those of the read horizon
     - +10
   * - Adapter: earliest position that a block decided now can take
     - +10, six cycles before that position's read address
   * - Mapper: read address, owner lookup, written-flag read and clear
     - +4
   * - Mapper: read data registered beside the banks
     - +2
   * - Mapper: ``sw_out_data`` at the pins
     - +1 (the positions of ``cal_phase`` at the pins in the same cycle)
   * - Re-timer: schedule lookup and ``sw_out_sel`` register
     - +1 to -1
   * - Re-timer: input register (third switch stage)
     - -2
   * - Re-timer: read address and copy of a transmit cycle
     - +1 of the transmit calendar
   * - Rebuilder: ``tx_`` pins
     - the transmit cycle at the pins in cycle t is ``cal_phase`` at the
       pins in cycle t - 5

A block received at the pins in cycle t is in the pin registers at t + 1,
classified at t + 2 and decided at t + 3, when the earliest position that
it can take has its read address at t + 9. Its list index is registered at
t + 5 and its position and bank at t + 6, the queue entry is valid at
t + 7, and the bank is written at the end of t + 8 at the earliest, one
cycle before that read address. The latest re-timer write of a round lands
six cycles before that word's read.
