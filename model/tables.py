from dataclasses import dataclass
from math import ceil

from controller import CYCLES

SLOTS = 60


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

    def switch_burst(self, client, before, after):
        # most reads of the client in a run of cycles of rounds R - 1 and R, less the blocks that its
        # source sends in that run at the rate of each round
        old, new = self.ctx[before][client], self.ctx[after][client]
        if not old.count or not new.count:
            return 0
        reads = [0] * (2 * CYCLES)
        for position in self.poslist[before][old.base:old.base + old.count]:
            reads[position // 4] += 1
        for position in self.poslist[after][new.base:new.base + new.count]:
            reads[CYCLES + position // 4] += 1
        rates = [old.count] * CYCLES + [new.count] * CYCLES
        burst = 0
        for first in range(2 * CYCLES):
            excess = 0
            for cycle in range(first, 2 * CYCLES):
                excess += reads[cycle] * CYCLES - rates[cycle]
                burst = max(burst, excess)
        return ceil(burst / CYCLES)

    def switch_problems(self, before, after):
        found = []
        for client in range(self.clients):
            burst = self.switch_burst(client, before, after)
            low = self.ctx[before][client].low
            if burst and low <= burst:
                found.append(f"client {client}: low mark {low} of the copy in force is not above its switch burst {burst}")
        return found
