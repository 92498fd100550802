from blocks import DATA, ERROR_BLOCK, IDLE, IDLE_BLOCK, INVALID, START, TERMINATE, classify
from controller import CYCLES


class ModelError(Exception):
    pass


class StagingQueue:
    def __init__(self, depth, order, same_cycle_write, on_full=None, on_late=None, delay=0, late_by_word=False,
                 key_bits=None, arrival=None):
        self.depth = depth
        self.by_read_cycle = order == "read"
        self.same_cycle_write = same_cycle_write
        self.on_full = on_full
        self.on_late = on_late
        self.delay = delay
        self.late_by_word = late_by_word
        self.key_bits = key_bits
        self.arrival = arrival
        self.entries = []
        self.arriving = []
        self.sequence = 0
        self.peak = 0
        self.lost_full = 0
        self.lost_late = 0
        self.misordered = 0

    def push(self, cycle, read_cycle, item):
        if self.arrival is not None:
            self.arriving.append((cycle + self.arrival, read_cycle, cycle + self.delay, item))
            return True

        # the entry written this cycle frees its place at the same edge
        leaving = self.same_cycle_write or any(entry[2] < cycle for entry in self.entries)
        room = self.depth + 1 if leaving else self.depth
        if len(self.entries) >= room:
            self.lost_full += 1
            if self.on_full:
                self.on_full()
            return False
        self.entries.append((read_cycle, self.sequence, cycle + self.delay, item))
        self.sequence += 1
        return True

    def late(self, entry, cycle):
        if entry[0] <= cycle:
            return True
        # the word of a position is read a whole number of four-round spans before it
        return self.late_by_word and entry[2] <= cycle and (entry[0] - cycle) % (4 * CYCLES) == 0

    def key_first(self, first, second):
        modulus = 1 << self.key_bits
        key = [(entry[0] // CYCLES % (modulus // 16)) * 16 + entry[0] % CYCLES for entry in (first, second)]
        return (key[0] - key[1]) % modulus >= modulus // 2

    def pop(self, cycle):
        # an entry is late once its word has been read
        kept = [entry for entry in self.entries if not self.late(entry, cycle)]
        for _ in range(len(self.entries) - len(kept)):
            self.lost_late += 1
            if self.on_late:
                self.on_late()
        self.entries = kept

        if self.same_cycle_write:
            ready = [entry for entry in self.entries if entry[2] <= cycle]
        else:
            ready = [entry for entry in self.entries if entry[2] < cycle]
        chosen = None
        if ready:
            chosen = min(ready) if self.by_read_cycle else ready[0]
            if self.key_bits:
                first = [entry for entry in ready
                         if all(self.key_first(entry, other) for other in ready if other is not entry)]
                if first != [chosen]:
                    self.misordered += 1
            self.entries.remove(chosen)

        # an arrival is checked after this cycle's write, while the entry chosen for the next cycle still holds its
        # place
        while self.arriving and self.arriving[0][0] <= cycle:
            _, read_cycle, ready, item = self.arriving.pop(0)
            if len(self.entries) >= self.depth:
                self.lost_full += 1
                if self.on_full:
                    self.on_full()
                continue
            self.entries.append((read_cycle, self.sequence, ready, item))
            self.sequence += 1
        self.peak = max(self.peak, len(self.entries))
        return None if chosen is None else chosen[3]


class ReceiveCalendar:
    def __init__(self, hold_on_gap=True, repeats=3):
        self.hold_on_gap = hold_on_gap
        self.repeats = repeats
        self.locked = False
        self.count = 0
        self.copy = 0
        self.candidate = None
        self.seen = 0
        self.misplaced = 0

    def step(self, valid, boundary, copy_bit):
        gap = not any(valid)
        if gap and self.hold_on_gap:
            return None

        count = self.count
        if boundary and not gap:
            if self.locked and count == 0:
                self.copy = copy_bit
                self.candidate = None
            else:
                if self.locked:
                    self.misplaced += 1
                if self.candidate == count:
                    self.seen += 1
                else:
                    self.candidate = count
                    self.seen = 1
                if self.seen == self.repeats:
                    self.locked = True
                    self.copy = copy_bit
                    self.candidate = None
                    count = 0
        elif count == self.candidate:
            self.candidate = None

        self.count = (count + 1) % CYCLES
        return count if self.locked else None


class ClientState:
    __slots__ = ("fill", "vacant", "packet", "error", "next_round", "next_index", "read_round", "read_index")

    def __init__(self):
        self.fill = 0
        self.vacant = True
        self.packet = False
        self.error = False
        self.next_round = 0
        self.next_index = 0
        self.read_round = 0
        self.read_index = 0


class ClientAdapter:
    def __init__(self, tables, controller, options, counters, queues):
        self.tables = tables
        self.controller = controller
        self.options = options
        self.counters = counters
        self.queues = queues
        self.states = [ClientState() for _ in range(options.clients)]
        self.skipped = [0] * options.clients
        self.cycle = 0
        # called with a client that becomes vacant outside a packet
        self.on_close = None
        self.was_vacant = [True] * options.clients

    def context(self, state, client, round_absolute):
        copy = self.controller.select_copy(state, round_absolute)
        return copy, self.tables.ctx[copy][client]

    def position(self, state, client, round_absolute, index):
        copy, ctx = self.context(state, client, round_absolute)
        if index >= ctx.count:
            return None
        return self.tables.poslist[copy][ctx.base + index]

    def advance(self, state, client, round_absolute, index):
        _, ctx = self.context(state, client, round_absolute)
        if index + 1 < ctx.count:
            return round_absolute, index + 1
        return round_absolute + 1, 0

    def window_round(self, state, virtual):
        if self.options.window_from == "horizon":
            return virtual // CYCLES
        return state.round

    def in_window(self, state, virtual, round_absolute, position):
        if round_absolute - self.window_round(state, virtual) >= self.options.read_ahead_limit:
            return False
        cycles = self.options.window_cycles
        return cycles is None or round_absolute * CYCLES + position // 4 - virtual < cycles

    def run(self, cycle, state, blocks):
        self.cycle = cycle
        virtual = state.round * CYCLES + state.phase + self.options.horizon
        self.read_ahead(state, virtual)
        for owner, block in blocks:
            self.decide(state, virtual, owner, block)
        if self.options.pause_start == "low":
            self.hold_paused(state, virtual, {owner for owner, _ in blocks})
        for owner, client in enumerate(self.states):
            vacant = self.is_vacant(client)
            if vacant and not self.was_vacant[owner] and not client.packet and self.on_close:
                self.on_close(owner, virtual)
            self.was_vacant[owner] = vacant

    def read_ahead(self, state, virtual):
        virtual_round, virtual_phase = divmod(virtual, CYCLES)
        copy = self.controller.select_copy(state, virtual_round)
        owners = self.tables.swmap[copy]
        for lane in range(4):
            position = 4 * virtual_phase + lane
            owner = owners[position]
            if owner is None:
                continue
            client = self.states[owner]
            if client.fill == 0:
                self.skipped[owner] += 1
                client.vacant = True
                continue
            expected = self.position(state, owner, client.read_round, client.read_index)
            if (client.read_round, expected) != (virtual_round, position):
                raise ModelError(f"client {owner} reads position {position} of round {virtual_round}, "
                                 f"expected {expected} of round {client.read_round}")
            client.read_round, client.read_index = self.advance(state, owner, client.read_round, client.read_index)
            client.fill -= 1

    def catch_up(self, state, owner, client, virtual):
        # an empty client never points at a position that has been read
        position = self.position(state, owner, client.next_round, client.next_index)
        key = client.next_round * CYCLES + (position // 4 if position is not None else 0)
        if key > virtual:
            return
        virtual_round, virtual_phase = divmod(virtual, CYCLES)
        copy, ctx = self.context(state, owner, virtual_round)
        target = (virtual_round + 1, 0)
        for index in range(ctx.count):
            if self.tables.poslist[copy][ctx.base + index] // 4 > virtual_phase:
                target = (virtual_round, index)
                break
        client.next_round, client.next_index = target
        client.read_round, client.read_index = target

    def start_at_low(self, state, owner, client, virtual):
        # the low mark of the read point's copy, in positions that exist; the positions passed over
        # count as assigned and are read empty
        _, ctx = self.context(state, owner, virtual // CYCLES)
        limit = self.window_round(state, virtual) + self.options.read_ahead_limit
        round_absolute, index = client.next_round, client.next_index
        skipped = 0
        while skipped < max(ctx.low, self.options.low_least) and round_absolute < limit:
            if self.position(state, owner, round_absolute, index) is None:
                round_absolute, index = round_absolute + 1, 0
                continue
            round_absolute, index = self.advance(state, owner, round_absolute, index)
            skipped += 1
        client.next_round, client.next_index = round_absolute, index
        client.fill = skipped

    def hold_paused(self, state, virtual, present):
        # A packet that starts from a fill of a few positions runs out within the client's read burst, and the
        # client then restarts at its low mark inside the packet. A pausing client is made vacant instead, so
        # that its next block starts it at the low mark, past any blocks still waiting to be read.
        for owner, client in enumerate(self.states):
            if owner in present or self.is_vacant(client) or client.packet:
                continue
            if self.inserts(state, owner, client, virtual):
                client.next_round, client.next_index = client.read_round, client.read_index
                client.fill = 0
                client.vacant = True

    def is_vacant(self, client):
        # "empty": every client without assigned positions; "missed": one that a position has passed unassigned,
        # that a pause made vacant, or that has no position assigned outside a packet
        if self.options.vacant_when == "missed":
            return client.vacant or (client.fill == 0 and not client.packet)
        return client.fill == 0

    def inserts(self, state, owner, client, virtual):
        copy, ctx = self.context(state, owner, client.next_round)
        if self.options.marks_fill == "split":
            # the source may keep its old rate until the new copy is read
            return copy == self.controller.select_copy(state, virtual // CYCLES) and client.fill < max(ctx.low, self.options.low_least)
        return self.marked_fill(state, owner, client, copy) < max(ctx.low, self.options.low_least)

    def high(self, fill, ctx):
        return fill >= ctx.high if self.options.delete_from == "high" else fill > ctx.high

    def marked_fill(self, state, owner, client, copy):
        if self.options.marks_fill == "all" or client.fill == 0:
            return client.fill
        first = client.next_round
        while first > client.read_round and self.controller.select_copy(state, first - 1) == copy:
            first -= 1
        if first == client.read_round:
            return client.fill
        fill = client.next_index
        for round_absolute in range(first, client.next_round):
            fill += self.context(state, owner, round_absolute)[1].count
        return fill

    def decide(self, state, virtual, owner, block):
        count = self.counters.count
        count("RX_BLOCKS", owner)
        kind = classify(block)
        if kind == INVALID:
            count("RX_BAD_SYNC")
            block = ERROR_BLOCK
            kind = DATA

        client = self.states[owner]
        inside = client.packet
        vacant = None
        if self.is_vacant(client):
            self.catch_up(state, owner, client, virtual)
            if self.options.vacant_start == "low":
                vacant = (client.next_round, client.next_index)
                self.start_at_low(state, owner, client, virtual)
        copy, ctx = self.context(state, owner, client.next_round)
        fill_before = self.marked_fill(state, owner, client, copy)
        insert = self.inserts(state, owner, client, virtual)

        kept = dropped = False
        if client.next_index >= ctx.count:
            dropped = True
        elif kind == IDLE and not inside and self.high(fill_before, ctx):
            count("DELETED", owner)
        elif not self.in_window(state, virtual, client.next_round,
                                self.tables.poslist[copy][ctx.base + client.next_index]):
            dropped = True
        else:
            kept = True

        # error mode
        if client.error and kind != DATA:
            if kept and kind == TERMINATE:
                block = ERROR_BLOCK
            client.error = False
        elif client.error and kept:
            block = ERROR_BLOCK
        if dropped:
            count("DROPPED", owner)
            if inside or kind == START:
                client.error = True
        if kind == START:
            client.packet = True
        elif kind == TERMINATE:
            client.packet = False

        if not kept:
            # a vacant client takes its positions only with a kept block
            if vacant is not None:
                client.next_round, client.next_index = vacant
                client.fill = 0
            return
        position = self.tables.poslist[copy][ctx.base + client.next_index]
        self.stage(client.next_round, position, block, owner, client.packet)
        client.next_round, client.next_index = self.advance(state, owner, client.next_round, client.next_index)
        client.fill += 1
        client.vacant = False

        # insertion leaves the following position unwritten
        if kind == IDLE and not inside and insert:
            following = self.position(state, owner, client.next_round, client.next_index)
            if following is not None and self.in_window(state, virtual, client.next_round, following):
                client.next_round, client.next_index = self.advance(state, owner, client.next_round, client.next_index)
                client.fill += 1
                count("INSERTED", owner)

    def stage(self, round_absolute, position, block, owner, packet):
        read_cycle = round_absolute * CYCLES + position // 4
        item = (round_absolute, position, block, owner, packet)
        self.queues[position % 4].push(self.cycle, read_cycle, item)


class CalendarMapper:
    def __init__(self, tables, controller, counters, clients, flag_rule):
        self.tables = tables
        self.controller = controller
        self.counters = counters
        self.flag_rule = flag_rule
        self.banks = [{} for _ in range(4)]
        self.send_packet = [False] * clients
        self.closing = [False] * clients
        self.closes = []
        self.overwrites = 0
        self.aliases = 0

    def close(self, owner, virtual):
        # applies from the mapper's read of the position at the adapter's reads
        self.closes.append((virtual, owner))

    def write(self, lane, item):
        round_absolute, position = item[0], item[1]
        word = (round_absolute % 4, position // 4)
        if word in self.banks[lane]:
            self.overwrites += 1
        self.banks[lane][word] = item

    def read(self, state):
        round_absolute = state.round
        now = round_absolute * CYCLES + state.phase
        for due, owner in [close for close in self.closes if close[0] <= now]:
            self.closing[owner] = True
        self.closes = [close for close in self.closes if close[0] > now]
        copy = self.controller.select_copy(state, round_absolute)
        owners = self.tables.swmap[copy]
        blocks = []
        for lane in range(4):
            position = 4 * state.phase + lane
            owner = owners[position]
            item = self.banks[lane].pop((round_absolute % 4, state.phase), None)
            if item is not None:
                if item[0] != round_absolute:
                    self.aliases += 1
                block = item[2]
            elif owner is not None and self.closing[owner] and self.flag_rule == "closing":
                # the client went vacant outside a packet: its packet ends here
                self.send_packet[owner] = False
                self.closing[owner] = False
                block = IDLE_BLOCK
            elif owner is not None and self.send_packet[owner]:
                self.counters.count("MAP_UNDERRUN")
                block = ERROR_BLOCK
            else:
                block = IDLE_BLOCK
            if owner is not None and item is not None and self.flag_rule in ("stored", "closing"):
                self.send_packet[owner] = item[4]
            elif owner is not None and self.flag_rule == "written":
                kind = classify(block)
                if kind == START:
                    self.send_packet[owner] = True
                elif kind == TERMINATE:
                    self.send_packet[owner] = False
            blocks.append(block)
        return blocks
