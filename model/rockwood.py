from collections import deque

from blocks import ZERO_BLOCK
from controller import CalendarController
from egress import ClientRebuilder, SlotRetimer
from ingress import CalendarMapper, ClientAdapter, ReceiveCalendar, StagingQueue
from options import Counters, Options
from tables import Tables

PORTS = 6
LANES = 4
ZERO_LANES = [ZERO_BLOCK] * LANES
DISABLED_OUTPUT = ([ZERO_BLOCK] * LANES, [0] * LANES, [0] * LANES, 0)


class PortSlice:
    def __init__(self, port, controller, options):
        self.port = port
        self.controller = controller
        self.options = options
        self.enabled = False
        self.line_mode = False
        self.refused = False
        self.tables = Tables(options.clients)
        self.counters = Counters(options.clients)
        self.receive = ReceiveCalendar(options.hold_on_gap, options.marker_repeats)

        lose = lambda: self.counters.count("MAP_LATE")
        self.map_queues = [StagingQueue(options.map_queue_depth, options.map_queue_order, options.same_cycle_write,
                                        on_full=lose, on_late=lose, delay=options.map_staging_delay,
                                        arrival=options.map_queue_arrival,
                                        late_by_word=options.map_late_by_word,
                                        key_bits=options.map_queue_key_bits)
                           for _ in range(LANES)]
        self.adapter = ClientAdapter(self.tables, controller, options, self.counters, self.map_queues)
        self.mapper = CalendarMapper(self.tables, controller, self.counters, options.clients,
                                     options.send_packet_flag)
        self.adapter.on_close = self.mapper.close
        self.retimer = SlotRetimer(self.tables, controller, options, self.counters)
        self.rebuilder = ClientRebuilder(self.tables, controller, self.counters)
        self.switch_out = ZERO_LANES

    def receive_blocks(self, state, rx):
        if rx is None:
            return []
        data, tags, valid, boundary = rx
        blocks = []
        if not self.line_mode:
            for lane in range(LANES):
                if not valid[lane]:
                    continue
                if tags[lane] >= self.options.clients:
                    self.counters.count("RX_BAD_TAG")
                    continue
                blocks.append((tags[lane], data[lane]))
            return blocks

        misplaced = self.receive.misplaced
        count = self.receive.step(valid, boundary, tags[0] & 1)
        if self.receive.misplaced != misplaced:
            self.counters.count("RX_MISPLACED")
        if count is None:
            return []
        copy = self.receive.copy if self.options.far_end_copy else state.copy
        owners = self.tables.rxmap[copy]
        for lane in range(LANES):
            if valid[lane]:
                owner = owners[4 * count + lane]
                if owner is not None:
                    blocks.append((owner, data[lane]))
        return blocks

    def ingress(self, cycle, rx):
        state = self.controller.view(cycle)
        self.switch_out = self.mapper.read(state)
        self.adapter.run(cycle, state, self.receive_blocks(state, rx))
        for lane, queue in enumerate(self.map_queues):
            item = queue.pop(cycle)
            if item is not None:
                self.mapper.write(lane, item)

    def select(self, cycle):
        state = self.controller.view(cycle)
        copy = self.controller.select_copy(state, state.round)
        schedule = self.tables.sched[copy]
        sources = []
        for lane in range(LANES):
            entry = schedule[4 * state.phase + lane]
            sources.append(None if entry is None else entry.source)
        return sources

    def egress(self, cycle, switch_in):
        state = self.controller.view(cycle - self.options.transmit_offset)
        slots = self.retimer.read(state)
        output = self.rebuilder.transmit(state, slots, self.line_mode)
        self.retimer.arrive(cycle, switch_in)
        return output

    def model_faults(self):
        return {
            "mapper overwrites": self.mapper.overwrites,
            "mapper aliases": self.mapper.aliases,
            "mapper queue misorders": sum(queue.misordered for queue in self.map_queues),
            "retimer overwrites": self.retimer.overwrites,
            "retimer aliases": self.retimer.aliases,
            "retimer misplaced": self.retimer.misplaced,
            "retimer late": self.retimer.late,
        }


class SlotSwitch:
    def __init__(self, slices, latency):
        self.slices = slices
        self.pipeline = deque([None] * latency)

    def step(self, cycle):
        selected = []
        for destination in self.slices:
            if not destination.enabled:
                selected.append(ZERO_LANES)
                continue
            lanes = []
            for lane, source in enumerate(destination.select(cycle)):
                if source is None or source >= len(self.slices) or not self.slices[source].enabled:
                    lanes.append(ZERO_BLOCK)
                else:
                    lanes.append(self.slices[source].switch_out[lane])
            selected.append(lanes)
        self.pipeline.append(selected)
        return self.pipeline.popleft()


class Rockwood:
    def __init__(self, options=None):
        self.options = options or Options()
        self.controller = CalendarController(self.options.round_bits)
        self.slices = [PortSlice(port, self.controller, self.options) for port in range(PORTS)]
        self.switch = SlotSwitch(self.slices, self.options.switch_latency)
        self.cycle = 0

    def configure(self, port, line_mode=False):
        self.slices[port].enabled = True
        self.slices[port].line_mode = line_mode
        return self.slices[port].tables

    def request_switch(self):
        return self.controller.request()

    def write_table(self, port, table, copy, index, value):
        if self.controller.busy():
            self.slices[port].refused = True
            return False
        getattr(self.slices[port].tables, table)[copy][index] = value
        return True

    def transmit_round(self, cycle):
        return self.controller.view(cycle - self.options.transmit_offset).round

    def step(self, rx=None):
        rx = rx or {}
        cycle = self.cycle
        for port, piece in enumerate(self.slices):
            if piece.enabled:
                piece.ingress(cycle, rx.get(port))

        arriving = self.switch.step(cycle)
        tx = {}
        for port, piece in enumerate(self.slices):
            if not piece.enabled:
                tx[port] = DISABLED_OUTPUT
                continue
            tx[port] = piece.egress(cycle, ZERO_LANES if arriving is None else arriving[port])

        self.controller.advance()
        self.cycle += 1
        return tx
