from dataclasses import dataclass

from controller import CYCLES

SLOTS = 60

# the write queue less the two entries between a request and its write
QUEUE_EXCESS = 14


@dataclass(frozen=True)
class Context:
    base: int = 0
    count: int = 0
    low: int = 0
    high: int = 0


@dataclass(frozen=True)
class ScheduleEntry:
    source: int
    slot: int


class Tables:
    def __init__(self, clients):
        self.clients = clients
        self.rxmap = [[None] * SLOTS for _ in range(2)]
        self.swmap = [[None] * SLOTS for _ in range(2)]
        self.poslist = [[0] * SLOTS for _ in range(2)]
        self.ctx = [[Context()] * clients for _ in range(2)]
        self.sched = [[None] * SLOTS for _ in range(2)]
        self.txmap = [[None] * SLOTS for _ in range(2)]

    def provision(self, copy, positions, marks):
        self.swmap[copy] = [None] * SLOTS
        self.poslist[copy] = [0] * SLOTS
        self.ctx[copy] = [Context()] * self.clients
        base = 0
        for client in sorted(positions):
            ordered = sorted(positions[client])
            for position in ordered:
                self.swmap[copy][position] = client
            self.poslist[copy][base:base + len(ordered)] = ordered
            low, high = marks[client]
            self.ctx[copy][client] = Context(base, len(ordered), low, high)
            base += len(ordered)

    def map_slots(self, table, copy, owners):
        row = [None] * SLOTS
        for slot, client in owners.items():
            row[slot] = client
        getattr(self, table)[copy] = row

    def schedule(self, copy, routes):
        row = [None] * SLOTS
        for position, (source, slot) in routes.items():
            row[position] = ScheduleEntry(source, slot)
        self.sched[copy] = row

    def problems(self, copy):
        found = []
        taken = set()
        for client in range(self.clients):
            ctx = self.ctx[copy][client]
            listed = self.poslist[copy][ctx.base:ctx.base + ctx.count]
            owned = [s for s in range(SLOTS) if self.swmap[copy][s] == client]
            if listed != owned:
                found.append(f"client {client}: position list {listed} differs from owner map {owned}")
            if ctx.count and not ctx.low < ctx.high <= 3 * ctx.count:
                found.append(f"client {client}: marks {ctx.low}, {ctx.high} break low < high <= 3 * count")
            entries = set(range(ctx.base, ctx.base + ctx.count))
            if entries & taken:
                found.append(f"client {client}: list entries overlap")
            taken |= entries
        slots = [e.slot for e in self.sched[copy] if e is not None]
        if len(slots) != len(set(slots)):
            found.append("schedule names one destination slot twice")
        return found

    def positions(self, copy, client):
        ctx = self.ctx[copy][client]
        return self.poslist[copy][ctx.base:ctx.base + ctx.count]

    def receive_slots(self, copy, client):
        return [slot for slot in range(SLOTS) if self.rxmap[copy][slot] == client]

    def switch_burst(self, client, before, after):
        receive = self.receive_slots(before, client) or None
        return read_burst([self.positions(before, client), self.positions(after, client)], receive)

    def switch_problems(self, before, after):
        found = []
        for client in range(self.clients):
            old, new = self.ctx[before][client], self.ctx[after][client]
            burst = self.switch_burst(client, before, after)
            if old.low < burst:
                found.append(f"client {client}: low mark {old.low} of the copy in force is below its switch "
                             f"burst {burst}")
            if new.count and new.count < old.count and max(old.low + old.count, old.high + 1) >= 3 * new.count:
                found.append(f"client {client}: shrinks from {old.count} to {new.count} slots with marks "
                             f"{old.low} and {old.high}, not both below three rounds of the new count")
        for lane in range(4):
            lane_positions = range(lane, SLOTS, 4)
            if any(self.swmap[after][p] is None for p in lane_positions):
                continue
            excess = 0
            for copy, sign, mark in ((after, 1, "high"), (before, -1, "low")):
                for client in range(self.clients):
                    ctx = self.ctx[copy][client]
                    share = sum(self.swmap[copy][p] == client for p in lane_positions)
                    if share:
                        excess += sign * getattr(ctx, mark) * share / ctx.count
            if excess > QUEUE_EXCESS:
                found.append(f"lane {lane}: fully owned after the switch, and its new owners' high marks exceed the "
                             f"old owners' low marks by {excess:.1f} entries of its write queue (at most {QUEUE_EXCESS})")
        return found


def read_runs(rounds, receive=None):
    # A fill at the low mark takes the first block of a run only after that cycle's reads, so the blocks of the
    # run's first and last cycle are not counted. A run whose reads after its first cycle exceed the blocks
    # between by less than two is left out: a fill that the first cycle's reads empty starts the packet vacant.
    counts = [len(positions) for positions in rounds]
    if not all(counts):
        return
    reads = []
    for positions in rounds:
        cycles = [0] * CYCLES
        for position in positions:
            cycles[position // 4] += 1
        reads += cycles

    # in 15ths of a block from a client port, in blocks from a line port at each phase of the far end
    if receive is None:
        patterns = [[count for count in counts for _ in range(CYCLES)]]
        scale = CYCLES
    else:
        patterns = []
        for phase in range(CYCLES):
            cycles = [0] * CYCLES
            for slot in receive:
                cycles[(slot // 4 + phase) % CYCLES] += 1
            patterns.append(cycles * len(rounds))
        scale = 1

    for arrivals in patterns:
        for first in range(len(reads)):
            if receive is not None and not arrivals[first]:
                continue
            total, sent = reads[first], 0
            for last in range(first + 1, len(reads)):
                total += reads[last]
                between = sent // scale
                if total - reads[first] - between >= 2:
                    yield first, last, total - between
                sent += arrivals[last]


def read_burst(rounds, receive=None):
    return max((excess for *_, excess in read_runs(rounds, receive)), default=0)
