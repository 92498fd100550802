import random
from collections import defaultdict, deque

from blocks import IDLE, IDLE_BLOCK, TYPE_START, TYPE_TERMINATE, classify, control_block, data_block
from controller import CYCLES


class ClientStream:
    def __init__(self, flow, seed, period, lengths=(3, 8), start=100):
        self.flow = flow
        self.random = random.Random(seed)
        self.period = period
        self.lengths = lengths
        self.sequence = 0
        self.packet = deque()
        self.next_start = start + self.random.randrange(period)
        self.quiet = False
        self.sent = []

    def identity(self):
        self.sequence += 1
        return (self.flow << 32) | self.sequence

    def open_packet(self, length):
        self.packet.append(control_block(TYPE_START, self.identity()))
        for _ in range(length - 2):
            self.packet.append(data_block(self.identity()))
        self.packet.append(control_block(TYPE_TERMINATE, self.identity()))

    def next_block(self, cycle):
        if not self.packet:
            if self.quiet or cycle < self.next_start:
                return IDLE_BLOCK
            self.open_packet(self.random.randint(*self.lengths))
            self.next_start = cycle + self.random.randint(self.period // 2, self.period * 3 // 2)
        block = self.packet.popleft()
        self.sent.append(block)
        return block


class ClientPortSource:
    def __init__(self, streams, rates):
        self.streams = streams
        self.rates = dict(rates)
        self.credit = dict.fromkeys(streams, 0)
        self.extra = dict.fromkeys(streams, 0)
        self.foreign = deque()

    def burst(self, client, blocks, length=None):
        stream = self.streams[client]
        stream.open_packet(length or blocks + 2)
        self.extra[client] += blocks

    def cycle(self, cycle):
        data, tags, valid = [0] * 4, [0] * 4, [0] * 4
        lane = 0
        while self.foreign and lane < 4:
            tags[lane], data[lane] = self.foreign.popleft()
            valid[lane] = 1
            lane += 1

        order = sorted(self.streams)
        order = order[cycle % len(order):] + order[:cycle % len(order)]
        for client in order:
            self.credit[client] += self.rates.get(client, 0)
        for client in order:
            while lane < 4 and (self.credit[client] >= CYCLES or self.extra[client]):
                if self.credit[client] >= CYCLES:
                    self.credit[client] -= CYCLES
                else:
                    self.extra[client] -= 1
                data[lane] = self.streams[client].next_block(cycle)
                tags[lane] = client
                valid[lane] = 1
                lane += 1
        return data, tags, valid, 0


class LineFarEnd:
    def __init__(self, calendars, streams, gap_ppm=0, gap_every=0, start=0, empty_valid=True):
        self.calendars = calendars
        self.empty_valid = empty_valid
        self.streams = streams
        self.gap_ppm = gap_ppm
        self.gap_every = gap_every
        self.start = start
        self.accumulated = 0
        self.count = 0
        self.round = -1
        self.copy = 0
        self.copy_from_round = {}
        self.misplace_at = set()
        self.gaps = 0

    def gap(self, cycle):
        if self.gap_every and cycle % self.gap_every == self.gap_every - 1:
            return True
        self.accumulated += self.gap_ppm
        if self.accumulated >= 1_000_000:
            self.accumulated -= 1_000_000
            return True
        return False

    def cycle(self, cycle):
        if self.gap(cycle):
            self.gaps += 1
            return [0] * 4, [0] * 4, [0] * 4, int(cycle in self.misplace_at)

        count = self.count
        if count == 0:
            self.round += 1
            self.copy = self.copy_from_round.get(self.round, self.copy)
        data, valid = [0] * 4, [0] * 4
        owners = self.calendars[self.copy]
        for lane in range(4):
            client = owners.get(4 * count + lane)
            if client is None:
                if self.empty_valid:
                    data[lane] = IDLE_BLOCK
                    valid[lane] = 1
                continue
            stream = self.streams[client]
            data[lane] = stream.next_block(cycle) if cycle >= self.start else IDLE_BLOCK
            valid[lane] = 1
        tags = [self.copy if count == 0 else 0, 0, 0, 0]
        boundary = int(count == 0 or cycle in self.misplace_at)
        self.count = (count + 1) % CYCLES
        return data, tags, valid, boundary


class Sink:
    def __init__(self, line_slots=None):
        self.line_slots = line_slots
        self.flows = defaultdict(list)
        self.tagged = []
        self.phase = None

    def take(self, output, transmit_round=None):
        data, tags, valid, boundary = output
        if boundary:
            self.phase = 0
        elif self.phase is not None:
            self.phase = (self.phase + 1) % CYCLES
        for lane in range(4):
            if not valid[lane]:
                continue
            block = data[lane]
            if self.line_slots is None:
                key = tags[lane]
            else:
                if self.phase is None:
                    continue
                key = self.line_slots.get(4 * self.phase + lane)
                if key is None:
                    continue
            if classify(block) != IDLE:
                self.flows[key].append(block)
                self.tagged.append((transmit_round, tags[lane], block))

