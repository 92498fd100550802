from blocks import ERROR_BLOCK, IDLE, IDLE_BLOCK, INVALID, SYNC_CONTROL, SYNC_DATA, classify
from controller import CYCLES
from ingress import StagingQueue

TRANSMIT_DELAY_ROUNDS = 3


class SlotRetimer:
    def __init__(self, tables, controller, options, counters):
        self.tables = tables
        self.controller = controller
        self.options = options
        self.counters = counters
        self.banks = [{} for _ in range(4)]
        self.queues = [StagingQueue(options.retimer_queue_depth, "arrival", options.same_cycle_write,
                                    on_full=lambda: counters.count("RT_LATE"))
                       for _ in range(4)]
        self.overwrites = 0
        self.aliases = 0
        self.misplaced = 0

    @property
    def late(self):
        return sum(queue.lost_late for queue in self.queues)

    def arrive(self, cycle, blocks):
        # nothing has crossed the switch before its latency has passed
        if cycle >= self.options.switch_latency:
            self.take(cycle, blocks)
        self.write(cycle)

    def take(self, cycle, blocks):
        state = self.controller.view(cycle - self.options.lookup_delay())
        round_absolute = state.round
        copy = self.controller.select_copy(state, round_absolute)
        schedule = self.tables.sched[copy]
        for lane, block in enumerate(blocks):
            entry = schedule[4 * state.phase + lane]
            if entry is None:
                continue
            bank = entry.slot % 4 if self.options.retimer_steering else lane
            read_cycle = (CYCLES * (round_absolute + TRANSMIT_DELAY_ROUNDS) + entry.slot // 4
                          + self.options.transmit_offset)
            self.queues[bank].push(cycle, read_cycle, (round_absolute, entry.slot, block))

    def write(self, cycle):
        for bank, queue in enumerate(self.queues):
            item = queue.pop(cycle)
            if item is None:
                continue
            word = (item[0] % 4, item[1] // 4)
            if word in self.banks[bank]:
                self.overwrites += 1
            self.banks[bank][word] = item

    def read(self, state):
        source_round = state.round - TRANSMIT_DELAY_ROUNDS
        slots = []
        for lane in range(4):
            slot = 4 * state.phase + lane
            item = self.banks[lane].pop((source_round % 4, state.phase), None)
            if item is None:
                slots.append((slot, None))
                continue
            if item[0] != source_round:
                self.aliases += 1
            if item[1] != slot:
                self.misplaced += 1
            slots.append((slot, item[2]))
        return slots


class ClientRebuilder:
    def __init__(self, tables, controller, counters):
        self.tables = tables
        self.controller = controller
        self.counters = counters

    def transmit(self, state, slots, line_mode):
        boundary = state.phase == 0
        if line_mode:
            data = [IDLE_BLOCK if block is None else block for _, block in slots]
            for block in data:
                if block & 0b11 not in (SYNC_DATA, SYNC_CONTROL):
                    self.counters.count("TX_BAD_SYNC")
            return data, [0] * 4, [1] * 4, boundary

        copy = self.controller.select_copy(state, state.round - TRANSMIT_DELAY_ROUNDS)
        owners = self.tables.txmap[copy]
        data, tags, valid = [], [], []
        for slot, block in slots:
            owner = owners[slot]
            if owner is None:
                data.append(0)
                tags.append(0)
                valid.append(0)
                continue
            block = IDLE_BLOCK if block is None else block
            kind = classify(block)
            if kind == INVALID:
                self.counters.count("TX_BAD_SYNC")
            if kind != IDLE:
                self.counters.count("TX_BLOCKS", owner)
            if kind == INVALID or block == ERROR_BLOCK:
                self.counters.count("TX_ERRORS", owner)
            data.append(block)
            tags.append(owner)
            valid.append(1)
        return data, tags, valid, boundary
