Rockwood-XC interface
=====================

This manual gives what is seen at the ports and registers of ``rockwood``
and of its hardened partition ``port_slice``. It is complete enough to
verify the block from. The data path and the calendar rules behind it are
in the specification (section references below are to that document).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.171875 GHz (853.333 ps); 100 MHz in scan shift
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous input, synchronized inside
   * - ``reg_rst_n``
     - in
     - 1
     - Register-domain reset, active low, asynchronous input,
       synchronized inside

Each reset must be held low for at least 128 ns, which is 32 ``reg_clk``
cycles and 150 ``clk`` cycles. Both clocks must run during a reset. The
length covers the synchronizers of each reset, the register stage that
carries the core reset to the slices, and the register crossing, whose
core side is cleared only after its register side.

Each pin passes a two-flop synchronizer before it reaches any logic, and
the core reset passes one more register stage on its way to the slices.
Logic is cleared by synchronous resets, so the outputs follow a falling
pin only after some rising edges of their clock:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Pin
     - Low from
   * - ``reg_ack``
     - ``rst_n`` or ``reg_rst_n``
     - the third rising edge of ``reg_clk`` after the pin falls
   * - ``tx<p>_valid``, ``tx<p>_tag``, ``tx<p>_boundary``
     - ``rst_n``
     - the fourth rising edge of ``clk`` after the pin falls

Before that edge the outputs keep working. An acknowledge that is high
when the pin falls, or that rises at the first or second edge, carries its
own access's read data, and it falls at the third edge even while
``reg_req`` is high. A pin that falls within a synchronizer's setup time
can take one edge more.

The first cycle after a reset ends is the first rising edge of the
domain's clock at which its synchronized reset is low. A transfer offered
while its logic is in reset is ignored.

What a reset does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain and slices
     - Register domain and crossing
   * - ``rst_n`` alone
     - Every slice register, table, counter, queue and calendar counter
       is cleared. Receive buses are ignored.
     - The crossing is held in reset. ``reg_req`` is ignored until
       ``rst_n`` has ended and ``reg_req`` has been seen low.
   * - ``reg_rst_n`` alone
     - Traffic, tables and counters are kept. An access already passed
       to the core completes there.
     - The crossing and the holding registers are cleared. ``reg_req``
       is ignored until ``reg_rst_n`` has ended and ``reg_req`` has been
       seen low.

A host that sees a reset of either domain during an access must withdraw
``reg_req`` and issue the access again. An access that a reset
interrupted may or may not have taken effect in the core; a switch
request is therefore checked through ``CAL_STATUS`` before it is issued
again.

Receive bus (port p = 0 to 5)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rx<p>_data``
     - in
     - 264
     - Four 66-bit blocks; lane l is bits 66l+65 to 66l
   * - ``rx<p>_tag``
     - in
     - 12
     - Client tag of lane l in bits 3l+2 to 3l (client port)
   * - ``rx<p>_valid``
     - in
     - 4
     - Bit l is high when lane l carries a block
   * - ``rx<p>_boundary``
     - in
     - 1
     - Receive calendar boundary (line port)

All receive and transmit signals are sampled or launched on the rising
edge of ``clk``. The budgets are in the specification's section on
clocking.

Block format
~~~~~~~~~~~~

Bits 1:0 of a block are the sync header, bit 0 being the first bit on the
line. Bits 65:2 are the 64-bit payload, bit 2 first. A data block has sync
header ``2'b10`` and a control block ``2'b01``; the other two values are
invalid. The block type of a control block is bits 9:2.

.. list-table::
   :header-rows: 1

   * - Class
     - Definition
   * - idle
     - control, type ``8'h1E``, bits 65:10 all zero
   * - start
     - control, type ``8'h78``
   * - terminate
     - control, type ``8'h87``, ``8'h99``, ``8'hAA``, ``8'hB4``,
       ``8'hCC``, ``8'hD2``, ``8'hE1`` or ``8'hFF``
   * - data
     - data sync header
   * - other
     - any other control block (ordered sets, error blocks)
   * - invalid
     - sync header ``2'b00`` or ``2'b11``

The error block that the slice sends is control, type ``8'h1E``, with
bits 65:10 holding eight 7-bit error characters ``7'h1E``, that is
``{8{7'h1E}, 8'h1E, 2'b01}``. The idle block is ``{56'h0, 8'h1E, 2'b01}``.

A client's packet opens with a start block and closes with a terminate
block. Blocks of one cycle are ordered lane 0 first.

Client port
~~~~~~~~~~~

Each valid lane carries one block of the client named by its tag. Tags
of ``CLIENTS`` or higher are dropped and counted in ``RX_BAD_TAG``. A
client's rate is its slot count in blocks per calendar round of 15 cycles
(5.15625 Gb/s of 66-bit blocks per slot).

A client's store reaches three rounds ahead of the round being read. Its
reads come in bursts in the cycles of its positions while its source sends
n/15 blocks a cycle, so its marks must leave room for the difference on
both sides of the fill. Two figures of its position list measure it:

- The read burst is the largest number of the client's reads in a run of
  two or more consecutive cycles, less the blocks that its source sends
  strictly between the first and the last cycle of the run (n/15 a cycle,
  rounded down). A run whose reads after its first cycle exceed those
  blocks by less than two is left out, because a fill that the first
  cycle's reads empty makes the packet start vacant, at the low mark.
- The arrival burst is the largest number of blocks that the source sends
  from a cycle to the end of the round, that cycle included (n/15 a cycle,
  rounded up), less the client's reads after that cycle.

A line port's blocks arrive in the client's receive slots instead, at any
phase of the far end's round, and both runs then start in a cycle in which
the client receives. Every client, in each copy of the tables, must keep
its low mark l at or above its read burst, and l plus its arrival burst at
or below 3n. A low mark of 0 acts as 1. A packet can start with the fill at
exactly l, and the fill must then last through the client's next reads. A client that starts at its low mark takes l + 1
positions and then every block that arrives before its next reads, and a
position beyond the three rounds is dropped.

Once the fill has reached h, the client absorbs a burst of 3n - h - a - 1
blocks above its rate in any window, where a is its arrival burst. Idle
blocks are deleted from a fill of h, so a source that runs faster than its
rate keeps the fill near h, and h + a must also stay at or below 3n. A
client's source may run on either side of its rate, so every client keeps
both rules. A client on positions 45 to 59 has a
read burst of 13 and an arrival burst of 1, so its low mark is 13 or more
and it absorbs 3n - h - 2. A 5-slot client on positions 3, 7, 11, 15 and 19
has a read burst of 4 and an arrival burst of 4, so its low mark lies
between 4 and 11. A client of one slot cannot burst, and its arrival burst
is 1, so its high mark is 1 or 2.

The blocks for one bank (the clients' positions on one lane)
may exceed one a cycle by at most 16 in any window, which the bank's write
queue holds. On a lane whose 15 positions are all owned the bank can never
write ahead of its reads, so a client's fill above the level it had when
its positions on that lane last went empty stays in the queue. An entry
takes its place when it reaches the queue and is written two cycles later
at the earliest, so two places are held by entries on their way to the
bank, which leaves 14 entries for that excess. A client
starts at its low mark with the positions before its first block empty, so
that level is l while its fill stays at l or above. The marks must
therefore keep the sum of (h - l) times the client's share of its positions
on that lane within 14 over the lane's clients. Sources that burst together
on such a lane keep the same sum within 14, taken at the fills that their
bursts reach. An entry beyond this bound is lost and counted in
``MAP_LATE``, and inside a packet its position is sent as an error block.

A source may pause between packets for any number of cycles, except where
rule 3 of "Calendar switch" forbids it. A client that takes no block in a
cycle outside a packet, with its fill below the low mark, is held at its
low mark as a vacant client is, so that its next packet starts at l + 1 and
the pause adds nothing to the bound above. The positions passed over are
sent as idle. A client whose source offers a block in every cycle while
its fill f is below l (15 slots at its rate, with idle blocks between
packets), or that resumes from such a fill while insertion is held for a
switch round, refills by insertion instead and adds (l - f) times its share
to the sum above, which must still stay within 14.

Calendar switch
~~~~~~~~~~~~~~~

A calendar switch changes the cycles in which a client's positions are
read, and the client's fill must carry it across, because insertion stops
once its next position lies in round R and no rule of insertion can raise
the fill of a source that sends no idle blocks. The rules below keep a
switch hitless. The slice checks none of them; a switch that breaks one
can send a round of error blocks or drop blocks in round R.

The switch burst of a client is its read burst (client port) taken over
round R - 1 in the old copy and round R in the new one: the largest number
of its reads in a run of two or more consecutive cycles across the two
rounds, less the blocks that its source sends strictly between the first
and the last cycle of the run, with the same runs left out. A client
port's source is taken to send n/15 blocks a cycle, with the old slot
count in round R - 1 and the new one in round R, and the sum is rounded
down. A line port's blocks arrive in the client's receive slots, at any
phase of the far end's round, and the run then starts in a cycle in which
the client receives. For a client that keeps its positions the switch
burst is its read burst. One whose 15 positions move from 45 to 59 to 0 to
14 is read 30 times from cycle 11 of round R - 1 to cycle 3 of round R,
with 6 blocks sent between, and has a burst of 24 on a client port, and of
30 on a line port that receives it in slots 45 to 59.

1. The low mark of the copy in force before R must be at or above the
   switch burst of every client that has positions in both copies. The
   client above needs a low mark of at least 24 there.
2. A move that reads a client earlier in the round lowers its fill for
   good, until insertion restores it. A client moved again before that
   takes its burst over the whole chain of copies, one round of each, and
   the low mark under which its fill was last set must be at or above it
   (45..59 to 16..30 to 0..14 gives 24, where each move alone gives 20
   and 17).
3. From the request until the client's positions of round R have been
   read, the source of a client with positions in both copies sends at
   its rate without pauses, since a pause lowers the fill and nothing
   refills it before then.
4. A shrinking client's source slows down at R, not before, since the old
   positions are read at the old rate until then. The marks of the copy in
   force keep the bounds of "Client port" for the old positions. Its fill
   then carries into the new copy, which holds three rounds of the new
   slot count m, so both l + n and h of the copy in force stay below 3m
   (idle blocks are deleted from a fill of h, so the fill can reach h). A
   source without idle blocks keeps the fill that its start gave
   it, so for such a source the l and n of the copy under which it started
   count instead, through every later shrink. A larger shrink is made in
   steps, each of which must keep this rule. A client removed at R has a
   source that stops when its next position enters round R.
5. On every lane whose 15 positions are all owned in the new copy, the sum
   of h times the share of each new owner, less the sum of l times the
   share of each old owner on that lane, stays within 14, the depth of the
   bank's write queue less the two entries waiting for their write (client
   port).

The tables of the copy in force cannot be written, so a client whose low
mark there is too low for a planned move is moved in two switches: first
to a copy with the same positions and the raised low mark, then, once its
fill has risen to that mark by insertion, to the new positions. The client
on 45 to 59 above, under a low mark of 13, first takes a copy with a low
mark of 24. Insertion needs idle blocks between packets, so a source that
sends its packets back to back keeps the fill that its start gave it, and
must be started under a low mark that already covers the moves planned for
it.

Line port
~~~~~~~~~

The receive calendar has 60 slots. Slot s travels on lane s mod 4 in
calendar cycle s div 4. ``rx<p>_boundary`` is high in the cycle that
carries slots 0 to 3. A cycle with all four valid bits low is a gap: it
does not advance the slot count, and a boundary marker in it is ignored.
A cycle with some valid bits low advances the count, and its low lanes are
empty slots. A counted cycle must therefore carry at least one valid lane,
so the neighbor sends idle blocks in a cycle whose four slots are all
empty. In the boundary cycle, ``rx<p>_tag`` bit 0 gives the far
end's calendar copy (0 for A, 1 for B) for the receive round that starts
there, and selects the receive owner map copy for that round. Other tag
bits are ignored on a line port.

The slice counts receive cycles from the marker. A marker at any other
count is counted in ``RX_MISPLACED`` and suspends line receive (blocks are
ignored and ``STATUS`` bit 0 is low) until a marker returns at count 0.
The slice takes a new marker phase after it has seen the marker at that
phase in three consecutive rounds. The same rule takes the first phase
after reset or enable. Until then line receive data is ignored, and markers
are not counted in ``RX_MISPLACED``.

Transmit bus (port p = 0 to 5)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tx<p>_data``
     - out
     - 264
     - Four 66-bit blocks, lane l in bits 66l+65 to 66l
   * - ``tx<p>_tag``
     - out
     - 12
     - Owner client of lane l's slot (client port); on a line port bit 0
       carries the calendar copy in the boundary cycle, and the rest is 0
   * - ``tx<p>_valid``
     - out
     - 4
     - Lane l carries a block
   * - ``tx<p>_boundary``
     - out
     - 1
     - High in the transmit cycle that carries slots 0 to 3

The transmit calendar has 60 slots, slot d on lane d mod 4 in transmit
cycle d div 4. Every cycle presents four slots. On a line port all four
lanes are valid; a slot with nothing written carries idle. On a client
port a lane is valid when the transmit owner map gives its slot an owner,
whose number is the tag; an owned slot with nothing written carries idle.
A disabled slice holds every valid bit low, and presents idle blocks to
the switch at every position, so that a destination whose schedule names
it sends idle in those slots. The boundary is driven in both modes. On a
line port ``tx<p>_tag`` bit 0 in the boundary cycle gives the copy
(0 A, 1 B) under which the round's slots were scheduled, so that the far
end can choose its receive owner map copy by it.

A block that enters at switch position s in switch round r leaves in
transmit round r + 3 in the slot that the destination's schedule gives
for s.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - Write when high
   * - ``reg_addr``
     - in
     - 16
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Access done; ``reg_rdata`` valid while high
   * - ``reg_rdata``
     - out
     - 32
     - Read data

The port runs a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
holds all four until ``reg_ack`` rises. It then lowers ``reg_req``, and
``reg_ack`` falls after it. A new access may start once ``reg_ack`` is
low. Every address is acknowledged; an unmapped one reads 0 and ignores
writes. Only one access is in flight, so two accesses never meet in the
register hub. ``reg_ack`` rises at most 4 ``reg_clk`` cycles after the
rising edge of ``reg_clk`` at which the port takes the request.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - Test mode; held low in functional operation
   * - ``scan_in``
     - in
     - 26
     - Chain inputs
   * - ``scan_out``
     - out
     - 26
     - Chain outputs

Chains 4p to 4p+3 are the four chains of slice p. Chain 24 holds the top's
core flops and chain 25 its register-domain flops.

Register map
------------

Address bits 15:12 select slice 0 to 5, or the top with 8. Bits 11:0 are
the address inside it. Reset values are 0 unless given.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x8000``
     - ``ID``
     - RO
     - ``0x5257_4331``
   * - ``0x8001``
     - ``CAL_SWITCH``
     - WO
     - Writing bit 0 as 1 requests a calendar switch; reads 0
   * - ``0x8002``
     - ``CAL_STATUS``
     - RO, W1C
     - [0] busy, [1] copy in force (0 A, 1 B), [12:8] switch round R,
       [16] refused (sticky, cleared by writing 1)
   * - ``0x8003``
     - ``CAL_COUNT``
     - RO
     - [4:0] global round, [11:8] global phase

A switch request while busy is refused and sets ``refused``. A request is
accepted otherwise: R becomes the current round plus 6 (mod 32) and busy
is set. Busy clears, and the copy in force changes, at the start of round
R + 5. The stages use the new copy for every position whose switch round
is R or later.

Slice registers
~~~~~~~~~~~~~~~

Offsets inside a slice's 4 KB space:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``CONTROL``
     - RW
     - [0] enable, [1] line mode (0 client port, 1 line port)
   * - ``0x001``
     - ``STATUS``
     - RO, W1C
     - [0] receive marker locked, [1] copy in force, [2] receive copy in
       use (line port), [8] refused table write (sticky, cleared by writing
       1)
   * - ``0x010``
     - ``RX_MISPLACED``
     - counter
     - misplaced receive markers
   * - ``0x011``
     - ``RX_BAD_SYNC``
     - counter
     - received blocks with an invalid sync header
   * - ``0x012``
     - ``RX_BAD_TAG``
     - counter
     - received blocks with a tag of ``CLIENTS`` or higher
   * - ``0x013``
     - ``MAP_UNDERRUN``
     - counter
     - empty switch positions inside a packet
   * - ``0x014``
     - ``MAP_LATE``
     - counter
     - mapper write-queue entries lost to a full queue or a passed read
       cycle
   * - ``0x015``
     - ``RT_LATE``
     - counter
     - re-timer write-queue entries lost to a full queue
   * - ``0x016``
     - ``TX_BAD_SYNC``
     - counter
     - transmitted blocks with an invalid sync header
   * - ``0x100 + 16c + k``
     - per client c
     - counter
     - k = 0 ``RX_BLOCKS``, 1 ``DELETED``, 2 ``INSERTED``, 3
       ``DROPPED``, 4 ``TX_BLOCKS``, 5 ``TX_ERRORS``

Counters are 32 bits and stop at ``0xFFFF_FFFF``. Writing any value clears a
counter; events in the cycle of that write are not counted. ``RX_BLOCKS``
counts valid blocks taken for the client, ``DELETED`` idle blocks deleted,
``INSERTED`` positions left unwritten to insert an idle (not those passed
over when a client starts at its low mark), ``DROPPED``
blocks dropped by the adapter, ``TX_BLOCKS`` transmitted blocks other than
idle in the client's slots, and ``TX_ERRORS`` error blocks and invalid
sync headers among them. ``TX_BLOCKS`` and ``TX_ERRORS`` count on a
client port only, never on a line port, whatever its ``TXMAP`` holds.

Tables
~~~~~~

Each table has copies A and B. Offset bit 11 is 1 for a table, bit 10
selects the copy (0 A, 1 B), bits 9:7 the table, bits 6:5 are 0 and bits
4:0 the word. A table offset with bit 6 or 5 set is unmapped.
Entries are packed into words:

.. list-table::
   :header-rows: 1

   * - Table
     - Bits 9:7
     - Words
     - Entry
     - Packing
   * - ``RXMAP``, receive owner map (line port)
     - 0
     - 8
     - [3] valid, [2:0] client
     - entry 8w+j in bits 4j+3:4j
   * - ``SWMAP``, switch owner map
     - 1
     - 8
     - [3] valid, [2:0] client
     - entry 8w+j in bits 4j+3:4j
   * - ``POSLIST``, position list
     - 2
     - 15
     - [5:0] switch position
     - entry 4w+j in bits 8j+5:8j
   * - ``CTX``, client context
     - 3
     - ``CLIENTS``
     - [5:0] list base, [13:8] slot count, [23:16] low mark, [31:24]
       high mark
     - word c is client c
   * - ``SCHED``, schedule (this slice as destination)
     - 4
     - 30
     - [9] valid, [8:6] source port, [5:0] destination slot
     - entry 2w+j in bits 16j+9:16j
   * - ``TXMAP``, transmit owner map (client port)
     - 5
     - 8
     - [3] valid, [2:0] client
     - entry 8w+j in bits 4j+3:4j

Entries 60 to 63 of a packed table do not exist and read 0. The entries of
client c in ``POSLIST`` are ``base`` to ``base + count - 1`` and list
exactly the positions that ``SWMAP`` gives to c, in increasing order. A
client with a count of 0 is not provisioned. Its marks obey ``low < high
<= 3 * count``. ``SCHED`` entry s gives, for switch position s arriving at
this slice, the source port whose block is taken and the transmit slot it
goes to. No two valid entries may name the same destination slot, and the
positions of one source client must go to increasing destination slots,
because the slots of a round are sent in slot order.

Table writes are refused while ``CAL_STATUS.busy`` is set; a refused write
is acknowledged, has no effect and sets ``STATUS.refused``. The slice judges
busy as it sees it, two ``clk`` cycles after the controller. Every
register access takes longer than that, so a write issued after
``CAL_STATUS.busy`` has been read as 0 is never refused. Software
writes the copy that is not in force and then requests a switch. Before
the first switch, copy A is in force, and it may be written directly while
the slice is disabled, except for ``RXMAP`` on a line port. Writing the
copy in force while traffic runs takes effect word by word and is not
hitless.

On a line port the receive owner map copy in use follows the far end
(``STATUS`` bit 2, which is 0 while the slice is disabled), and writes to
that copy are refused like writes while busy, whether the slice is enabled
or not. On a client port they are never refused for this reason. Copy A of
``RXMAP`` is therefore written while line mode is clear, or once the far
end uses copy B.

Clearing ``CONTROL.enable`` holds the slice's data path in reset: fill
levels, position pointers, write queues, written flags and the marker lock
are cleared, and tables and counters are kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter increments in the cycle of a write to it
     - The write wins; that cycle's events are lost.
   * - Two or more events of one counter in one cycle
     - All are counted (up to 4 a cycle).
   * - A table write while busy
     - Refused, as above.
   * - A switch request while busy
     - Refused, ``CAL_STATUS.refused`` set, R unchanged.
   * - A switch request in the cycle that busy clears
     - Refused; busy is seen as set in that cycle.
   * - ``W1C`` write and a new refusal in one cycle
     - The flag stays set.
   * - A register access and a reset of either domain
     - See "Clocks and resets".
   * - Two blocks of one client in one cycle
     - Taken in lane order.
   * - Two blocks for one re-timer or mapper bank in one cycle
     - Queued in lane order; the mapper writes its queue in order of read
       cycle, the re-timer in arrival order.
