import argparse
import itertools
import multiprocessing
import os
import re
import sys
import time
from collections import deque
from copy import deepcopy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from blocks import IDLE, IDLE_BLOCK, classify
from controller import CYCLES, CalendarController
from options import Options
from rockwood import Rockwood
from tables import Tables, read_burst, read_runs
from test_model import (MOVES, WINDOW_TIMING, assert_clean, lane_excess, losses, marks_by_rule, model_faults,
                        move_faults, quiet, route, simulate)
from traffic import ClientPortSource, ClientStream, LineFarEnd, Sink

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = dict(WINDOW_TIMING, window_cycles=59)
# the adapter's rules as released, on which the findings were reviewed
RELEASED = dict(DESIGN, delete_from="above", vacant_when="empty", low_least=0, send_packet_flag="written")
LEAD = CalendarController().lead
STARTS = range(300, 300 + CYCLES)

END = list(range(45, 60))
MIDDLE = list(range(16, 31))
START = list(range(15))
NEIGHBOUR = list(range(32, 42))
LANE_0 = list(range(0, 60, 4))
LANE_1 = list(range(1, 60, 4))


def run_moves(copies, first, gaps, source_change="next", lengths=(30, 60), period=20, pause=None, **settings):
    # each later copy is written to the copy not in force and requested gaps[k] cycles after the previous
    # request, the first gap counted from the start of client 0's source
    rockwood = Rockwood(Options(clients=4, **dict(DESIGN, **settings)))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)

    def provision(copy, positions, marks):
        owned = {1: NEIGHBOUR}
        if positions:
            owned[0] = positions
        source.provision(copy, owned, {0: marks, 1: (10, 20)})
        slots = {p: c for c, taken in owned.items() for p in taken}
        route(destination, copy, {p: (0, p) for p in slots}, slots)

    provision(0, *copies[0])
    streams = {0: ClientStream(200, 3, period, lengths, start=first - period), 1: ClientStream(201, 53, 40)}
    source_port = ClientPortSource(streams, {0: 0, 1: len(NEIGHBOUR)})
    sink = Sink()
    simulate(rockwood, first, {0: source_port}, {3: sink})

    # "next" follows the copy of the adapter's next position, "round" the copy of the global round
    def upstream_rate():
        controller, adapter = rockwood.controller, rockwood.slices[0].adapter
        if source_change == "next":
            copy = controller.select_copy(controller.current, adapter.states[0].next_round)
        else:
            copy = controller.select_copy(controller.current, controller.current.round)
        rate = source.ctx[copy][0].count
        if pause and pause[0] <= rockwood.cycle < pause[1] and not streams[0].packet:
            rate = 0
        source_port.rates[0] = rate

    cycle = first
    switch_rounds = []
    for (positions, marks), gap in zip(copies[1:], gaps):
        cycle += gap
        simulate(rockwood, cycle, {0: source_port}, {3: sink}, every=upstream_rate)
        provision(rockwood.controller.current.copy ^ 1, positions, marks)
        assert rockwood.request_switch()
        switch_rounds.append(rockwood.controller.accepted[-1][1])
    end = cycle + 600
    simulate(rockwood, end + 300, {0: source_port}, {3: sink}, {end: quiet(streams)}, upstream_rate)
    return rockwood, streams, sink, switch_rounds


def failures(copies, starts, gaps, **settings):
    found = []
    for first in starts:
        for gap in gaps:
            rockwood, streams, sink, rounds = run_moves(copies, first, gap, **settings)
            faults = move_faults(rockwood, streams, sink)
            if faults:
                found.append((first % CYCLES, gap[0], rounds, faults))
    return found


def counters(found):
    return sorted({name.split()[-1] for *_, faults in found for name in faults if name.startswith("slice")})


def switch_bursts(copies):
    tables = Tables(4)
    found = []
    for (before, marks_before), (after, marks_after) in zip(copies, copies[1:]):
        tables.provision(0, {0: before}, {0: marks_before})
        tables.provision(1, {0: after} if after else {}, {0: marks_after})
        assert not tables.problems(0) and not tables.problems(1)
        found.append((tables.switch_burst(0, 0, 1), tables.switch_problems(0, 1)))
    return found


def rule_kept(copies):
    return all(not problems for _, problems in switch_bursts(copies))


def chain_burst(copies):
    return read_burst([positions for positions, _ in copies])


def in_place(counts, marks):
    copies = [(list(range(count)), pair) for count, pair in zip(counts, marks)]
    return copies + [(list(range(counts[-1])), (counts[-1], 2 * counts[-1]))]


def lowest_lows(counts):
    # each low mark at its switch burst, the first also at the chain's
    lists = [list(range(count)) for count in counts]
    lows = [max(1, read_burst(lists[index:index + 2])) for index in range(len(counts) - 1)]
    lows[0] = max(lows[0], read_burst(lists))
    return lows


def started_within(copies):
    # a source without idle blocks keeps the fill of its start through every later shrink
    positions, (low, _) = copies[0]
    return low + len(positions) < 3 * min(len(later) for later, _ in copies[1:])


def chain_failures(counts, marks, first_gaps=(0,), **traffic):
    copies = in_place(counts, marks)
    gaps = [(gap,) + (170,) * (len(copies) - 2) for gap in first_gaps]
    return copies, failures(copies, STARTS, gaps, source_change="round", **traffic)


def plan(counts, marks):
    steps = " to ".join(str(count) for count in counts)
    return f"{steps} ({', '.join(f'{low}/{high}' for low, high in marks)})"


def outcome(found, runs):
    if not found:
        return "whole"
    return f"{len(found)} of {runs} {counters(found)}, first phase {found[0][0]} {found[0][3]}"


def by_adapter(released, design, runs):
    return f"{len(released)} of {runs} with the released adapter and {len(design)} with the design"


# a client port source at exact rates

class PacedSource:
    # each client sends its n blocks a round evenly from its first cycle, the blocks due queued for the four lanes
    def __init__(self, streams, rates, first):
        self.streams = streams
        self.rates = dict(rates)
        self.first = dict(first)
        self.pauses = {client: [] for client in streams}
        self.paused_until = dict.fromkeys(streams, 0)
        self.bursts = {}
        self.extra = {client: {} for client in streams}
        self.backlog = deque()

    def pause(self, client, begin, length):
        # the pause starts at the first cycle from begin that falls between packets
        self.pauses[client].append((begin, length))

    def burst(self, client, cycle, blocks):
        # one packet with blocks above the rate, two a cycle
        self.bursts.setdefault(cycle, []).append((client, blocks + 2))
        for index in range(blocks):
            extra = self.extra[client]
            extra[cycle + index // 2] = extra.get(cycle + index // 2, 0) + 1

    def due(self, client, cycle):
        if cycle < self.first[client]:
            return 0
        count, elapsed = self.rates[client], cycle - self.first[client]
        return (elapsed + 1) * count // CYCLES - elapsed * count // CYCLES

    def paused(self, client, cycle):
        if cycle < self.paused_until[client]:
            return True
        for begin, length in self.pauses[client]:
            if begin <= cycle and not self.streams[client].packet:
                self.pauses[client].remove((begin, length))
                self.paused_until[client] = cycle + length
                return True
        return False

    def cycle(self, cycle):
        for client, length in self.bursts.pop(cycle, ()):
            self.streams[client].open_packet(length)
        for client in sorted(self.streams):
            count = self.due(client, cycle) + self.extra[client].pop(cycle, 0)
            if not self.paused(client, cycle):
                self.backlog.extend([client] * count)
        data, tags, valid = [0] * 4, [0] * 4, [0] * 4
        for lane in range(4):
            if not self.backlog:
                break
            client = self.backlog.popleft()
            data[lane], tags[lane], valid[lane] = self.streams[client].next_block(cycle), client, 1
        return data, tags, valid, 0


class PacedRun:
    def __init__(self, owned, marks, streams, first, **settings):
        self.rockwood = Rockwood(Options(clients=4, **dict(DESIGN, **settings)))
        source = self.rockwood.configure(0)
        destination = self.rockwood.configure(3)
        source.provision(0, owned, marks)
        slots = {p: c for c, positions in owned.items() for p in positions}
        route(destination, 0, {p: (0, p) for p in slots}, slots)
        self.streams = streams
        self.port = PacedSource(streams, {c: len(positions) for c, positions in owned.items()}, first)
        self.sink = Sink()

    def run(self, until):
        simulate(self.rockwood, until, {0: self.port}, {3: self.sink})

    def finish(self, quiet_at, drain=300):
        self.run(quiet_at)
        quiet(self.streams)()
        self.run(quiet_at + drain)
        return move_faults(self.rockwood, self.streams, self.sink)

    def fork(self):
        # tables and disabled slices do not change during a run, so the copy shares them
        memo = {}
        for piece in self.rockwood.slices:
            memo[id(piece.tables)] = piece.tables
            if not piece.enabled:
                memo[id(piece)] = piece
        return deepcopy(self, memo)

    def faults_so_far(self):
        # the blocks still on their way are left out
        found = dict(model_faults(self.rockwood))
        found.update(losses(self.rockwood))
        for client, stream in self.streams.items():
            received = self.sink.flows.get(client, [])
            if received != stream.sent[:len(received)]:
                found[f"client {client} (sent, received)"] = (len(stream.sent), len(received))
        return found


def static_run(positions, marks, first, traffic, neighbour=NEIGHBOUR, **settings):
    # client 0 vacant until cycle first, a 10-slot neighbour with marks 10 and 20 from cycle 0
    period, lengths = traffic
    streams = {0: ClientStream(200, 3, period, lengths, start=first - period), 1: ClientStream(201, 53, 40)}
    return PacedRun({0: positions, 1: neighbour}, {0: marks, 1: (10, 20)}, streams, {0: first, 1: 0}, **settings)


WITH_IDLES = (30, (6, 20))
BACK_TO_BACK = (1, (6, 20))


# the switch burst rule at its edge

def test_burst_edge():
    bursts = {low: switch_bursts([(END, (low, 30)), (START, (low, 30))])[0] for low in (23, 24)}
    assert bursts[23][0] == 24 and bursts[23][1] and not bursts[24][1]

    gaps = [(gap,) for gap in (0, 20, 40)]
    lower = failures([(END, (22, 30)), (START, (22, 30))], STARTS, gaps, **RELEASED)
    lower_design = failures([(END, (22, 30)), (START, (22, 30))], STARTS, gaps)
    at_burst = failures([(END, (24, 30)), (START, (24, 30))], STARTS, gaps)
    below, runs = paused_failures([(END, (23, 30)), (START, (23, 30))], (180,), **RELEASED)
    below_design, _ = paused_failures([(END, (23, 30)), (START, (23, 30))], (180,))
    paused, _ = paused_failures([(END, (24, 30)), (START, (24, 30))], (180,))
    assert lower and not at_burst, at_burst
    assert below and not paused, paused
    return (f"45-59 to 0-14, burst 24, back-to-back packets, source started at each phase and the request 0, 20 "
            f"and 40 cycles later: low 22 fails {by_adapter(lower, lower_design, 45)}, low 24 none with the design; "
            f"with a pause between packets that ends in cycle 10 of a round: low 23 (flagged by the check) fails "
            f"{by_adapter(below, below_design, runs)}, low 24 none with the design")


# two moves in a chain (rule 2)

def test_chain_of_moves():
    by_pairs = [(END, (20, 30)), (MIDDLE, (17, 30)), (START, (17, 30))]
    by_chain = [(END, (24, 30)), (MIDDLE, (17, 30)), (START, (17, 30))]
    below = [(END, (23, 30)), (MIDDLE, (17, 30)), (START, (17, 30))]
    bursts = [burst for burst, _ in switch_bursts(by_pairs)]
    chain = chain_burst(by_pairs)
    assert bursts == [20, 17] and rule_kept(by_pairs) and rule_kept(by_chain)
    assert chain == 24 and by_pairs[0][1][0] < chain == by_chain[0][1][0]

    gaps = [(0, 170), (30, 170)]
    low = failures(by_pairs, STARTS, gaps, **RELEASED)
    low_design = failures(by_pairs, STARTS, gaps)
    high = failures(by_chain, STARTS, gaps)
    assert low and counters(low) == ["MAP_UNDERRUN"], low[:2]
    assert not high, f"45-59 to 16-30 to 0-14 with a first low mark of 24: {len(high)} of 30 fail, {high[:2]}"

    # a pause before the first request that leaves the fill at the low mark
    paused_below, runs = paused_failures(below, (180, 170), **RELEASED)
    paused_below_design, _ = paused_failures(below, (180, 170))
    paused_high, _ = paused_failures(by_chain, (180, 170))
    assert paused_below and counters(paused_below) == ["MAP_UNDERRUN"], paused_below[:2]
    assert not paused_high, f"first low mark 24, paused: {len(paused_high)} of {runs} fail, {paused_high[:2]}"
    return (f"45-59 to 16-30 to 0-14, bursts {bursts} a move and {chain} over the chain, second request 170 cycles "
            f"after the first, each start phase with the first request 0 and 30 cycles after it: low marks 20 and "
            f"17 (each move by rule 1) underrun in {by_adapter(low, low_design, 30)}; first low mark 24: whole with "
            f"the design; with a pause between packets ending in cycle 10 of a round before the first request, "
            f"first low mark 23 underruns in {by_adapter(paused_below, paused_below_design, runs)}, 24 in none with "
            f"the design")


# a pause of the source between packets (rule 3)

PAUSED = [(END, (24, 30)), (START, (24, 30))]


def pause_failures(gap, anchor, offsets, starts, length=15, **settings):
    found = []
    for offset in offsets:
        for first in starts:
            request = first + gap
            switch_round = request // CYCLES + LEAD
            begin = {"start": first, "request": request, "R": CYCLES * switch_round}[anchor] + offset
            rockwood, streams, sink, rounds = run_moves(PAUSED, first, (gap,), lengths=(6, 20), period=30,
                                                        pause=(begin, begin + length), **settings)
            assert rounds == [switch_round]
            faults = move_faults(rockwood, streams, sink)
            if faults:
                found.append((first % CYCLES, offset, faults))
    return found


def test_pause_after_request():
    assert rule_kept(PAUSED)
    offsets, starts = (40, 50, 60, 70, 80), range(300, 300 + CYCLES, 2)
    found = pause_failures(30, "request", offsets, starts, **RELEASED)
    design = pause_failures(30, "request", offsets, starts)
    assert found and counters(found) == ["MAP_UNDERRUN"], found
    return (f"45-59 to 0-14 with low mark 24, packets with idles, the source pausing 15 cycles between packets "
            f"40 to 80 cycles after the request (before R): underrun in {by_adapter(found, design, 40)}")


def test_pause_rule():
    # positions 0 to 14 are read in cycles 0 to 3 of round R; a pause there ends as in design review R42,
    # which the adapter that resumed where the pause left the fill shows
    early = pause_failures(30, "R", (0, 1), STARTS, **dict(RELEASED, pause_start="fill"))
    early_design = pause_failures(30, "R", (0, 1), STARTS, pause_start="fill")
    held = pause_failures(30, "R", (0, 1), STARTS)
    late = pause_failures(30, "R", (4, 8, 15), STARTS)
    before = pause_failures(120, "start", (40, 60, 80), STARTS)
    assert early and counters(early) == ["MAP_UNDERRUN"], early[:2]
    assert not held, f"a pause in cycle 0 or 1 of round R: {len(held)} of 30 fail {held[:2]}"
    assert not late and not before, (
        f"45-59 to 0-14 with low mark 24, a pause of 15 cycles: starting 4, 8 or 15 cycles into round R, "
        f"{len(late)} of 45 fail {late[:2]}; ending 25 to 65 cycles before the request, {len(before)} of 45 fail "
        f"{before[:2]}")
    return (f"45-59 to 0-14 with low mark 24, the source pausing 15 cycles between packets: starting in cycle 0 or 1 "
            f"of round R, before the new positions 0 to 14 are read, {len(early)} of 30 underrun "
            f"({sorted({faults['slice 0 MAP_UNDERRUN'] for *_, faults in early})} error blocks) when the client "
            f"resumes where the pause left its fill, with the released adapter's other rules ({len(early_design)} "
            f"with the design's), none with the design, which holds it at its low mark; starting in cycle 4, 8 or "
            f"15 of R, or ending 25 to 65 cycles before the request, whole at every start phase")


# pauses between packets with no switch

PAUSE_STARTS = range(60, 60 + CYCLES)
PAUSE_OFFSETS = range(0, 121, 8)
PAUSE_LENGTHS = range(1, 31)


class SliceOutput:
    # the blocks of each client as its slice presents them to the switch
    def __init__(self, rockwood, port, clients):
        self.rockwood = rockwood
        self.piece = rockwood.slices[port]
        self.flows = {client: [] for client in clients}

    def run(self, source, until):
        controller = self.rockwood.controller
        while self.rockwood.cycle < until:
            cycle = self.rockwood.cycle
            self.rockwood.step({self.piece.port: source.cycle(cycle)})
            state = controller.view(cycle)
            owners = self.piece.tables.swmap[controller.select_copy(state, state.round)]
            for lane, block in enumerate(self.piece.switch_out):
                owner = owners[4 * state.phase + lane]
                if owner is not None and classify(block) != IDLE:
                    self.flows[owner].append(block)


def pause_faults(first, offset, length, **settings):
    # client 0 starts vacant in cycle first and pauses for length cycles from the first cycle between packets
    # at or after first + offset
    rockwood = Rockwood(Options(clients=4, **dict(DESIGN, **settings)))
    rockwood.configure(0).provision(0, {0: END, 1: NEIGHBOUR}, {0: (23, 30), 1: (10, 20)})
    streams = {0: ClientStream(200, 3, 30, (6, 20), start=first - 30), 1: ClientStream(201, 53, 40)}
    source = ClientPortSource(streams, {0: 0, 1: len(NEIGHBOUR)})
    output = SliceOutput(rockwood, 0, streams)
    output.run(source, first)

    source.rates[0] = len(END)
    output.run(source, first + offset)
    while streams[0].packet:
        output.run(source, rockwood.cycle + 1)
    source.rates[0] = 0
    output.run(source, rockwood.cycle + length)
    source.rates[0] = len(END)

    # the packets after the pause, then longer than the four rounds that a client's store reaches
    output.run(source, rockwood.cycle + 60)
    quiet(streams)()
    output.run(source, rockwood.cycle + 80)
    return move_faults(rockwood, streams, output)


def test_pause_after_start():
    found = []
    for first in PAUSE_STARTS:
        for offset in PAUSE_OFFSETS:
            for length in PAUSE_LENGTHS:
                faults = pause_faults(first, offset, length)
                if faults:
                    found.append((first % CYCLES, offset, length, faults))
    runs = len(PAUSE_STARTS) * len(PAUSE_OFFSETS) * len(PAUSE_LENGTHS)
    assert not found, (f"client on 45-59 with marks 23 and 30 and no switch, pausing between packets: {len(found)} of "
                       f"{runs} runs fail, first (phase, offset, length) {found[:3]}")

    # resumed where the pause left the fill, a packet that starts a few positions ahead of the read point runs
    # out in the client's four read cycles, and the client restarts at its low mark inside the packet
    before, design = {}, {}
    for offset, length in ((15, 15), (20, 15), (112, 22)):
        before[offset, length] = [pause_faults(first, offset, length, **dict(RELEASED, pause_start="fill"))
                                  for first in PAUSE_STARTS]
        design[offset, length] = [pause_faults(first, offset, length, pause_start="fill") for first in PAUSE_STARTS]
    failing = {key: sum(1 for faults in runs if faults) for key, runs in before.items()}
    failing_design = {key: sum(1 for faults in runs if faults) for key, runs in design.items()}
    kinds = {name for runs in before.values() for faults in runs for name in faults if name.startswith("slice")}
    errors = sorted({faults["slice 0 MAP_UNDERRUN"] for runs in before.values() for faults in runs if faults})
    assert all(failing.values()) and kinds == {"slice 0 MAP_UNDERRUN"}, (failing, kinds)
    shown = ", ".join(f"{length} cycles from {offset} after the start: {count} of {CYCLES} "
                      f"({failing_design[offset, length]} with the design's)"
                      for (offset, length), count in failing.items())
    return (f"client on 45-59 with marks 23 and 30 and no switch, started vacant at every phase, pausing 1 to 30 "
            f"cycles between packets from {PAUSE_OFFSETS[0]} to {PAUSE_OFFSETS[-1]} cycles after the start (every "
            f"{PAUSE_OFFSETS.step}): {runs} runs whole; resumed where the fill had fallen to, with the released "
            f"adapter's other rules, pauses of {shown} send {errors[0]} to {errors[-1]} error blocks "
            f"(MAP_UNDERRUN)")


# shrinks and the time at which the source slows down (rules 1, 2 and 4)

def test_shrink_in_one_switch():
    copies = [(START, (13, 16)), (START[:5], (2, 8))]
    (burst, problems), = switch_bursts(copies)
    assert burst == 13 and len(problems) == 1 and "shrinks from 15 to 5 slots" in problems[0], problems
    at_round = failures(copies, STARTS, [(0,)], source_change="round", **RELEASED)
    at_next = failures(copies, STARTS, [(0,)], source_change="next", **RELEASED)
    round_design = failures(copies, STARTS, [(0,)], source_change="round")
    next_design = failures(copies, STARTS, [(0,)], source_change="next")
    assert at_round and counters(at_round) == ["DROPPED"], at_round[:2]
    assert at_next and "MAP_UNDERRUN" in counters(at_next), at_next[:2]
    return (f"0-14 to 0-4 with marks 13 and 16, flagged (13 + 15 above 15): source slowing at R drops blocks at "
            f"{len(at_round)} of 15 start phases with the released adapter and {len(round_design)} with the design, "
            f"slowing as its next position enters R underruns at {by_adapter(at_next, next_design, 15)}")


def test_shrink_back_to_back():
    # packets of 30 to 60 blocks every 10 to 30 cycles leave the source no idle blocks
    lines = []
    failed = []
    for counts in ((15, 9, 8), (20, 12, 10), (15, 9, 6, 5)):
        marks = [(low, min(3 * count, low + count)) for low, count in zip(lowest_lows(counts), counts)]
        copies, found = chain_failures(counts, marks, **RELEASED)
        _, design = chain_failures(counts, marks)
        assert not started_within(copies)
        flagged = "flagged" if not rule_kept(copies) else "passed by the check of each switch"
        lines.append(f"{plan(counts, marks)} {flagged}: {outcome(found, 15)} with the released adapter, "
                     f"{len(design)} of 15 with the design")
        if not found:
            failed.append(f"{plan(counts, marks)} breaks the rule and is whole")
    for counts in ((15, 12, 10), (20, 15, 13)):
        marks = [(low, min(3 * count, low + count)) for low, count in zip(lowest_lows(counts), counts)]
        copies, found = chain_failures(counts, marks)
        assert rule_kept(copies) and started_within(copies)
        lines.append(f"{plan(counts, marks)} kept: {outcome(found, 15)} with the design")
        if found:
            failed.append(f"{plan(counts, marks)} keeps the rule and fails {outcome(found, 15)}")

    # no low mark keeps rules 1, 2 and 4 here, since the least that rules 1 and 2 allow gives l + n = 3m
    for counts in ((20, 14, 12), (20, 15, 12)):
        marks = [(low, min(3 * count, low + count)) for low, count in zip(lowest_lows(counts), counts)]
        copies, found = chain_failures(counts, marks)
        assert marks[0][0] + counts[0] == 3 * counts[-1]
        lines.append(f"{plan(counts, marks)} at l + n = 3m: {outcome(found, 15)} with the design")
    summary = f"in-place shrinks of a source without idle blocks slowing at R, every start phase: {'; '.join(lines)}"
    assert not failed, f"{summary}; against the rule: {'; '.join(failed)}"
    return summary


def test_shrink_with_idles():
    # packets of 6 to 20 blocks every 60 to 180 cycles leave idle blocks even at 4 slots
    traffic = dict(lengths=(6, 20), period=120)
    lines = []
    failed = []
    for counts in ((15, 10, 7, 6, 5), (10, 7, 6, 5, 4)):
        lows = lowest_lows(counts)
        marks = [(low, min(3 * count, 3 * after - 2)) for low, count, after in zip(lows, counts, counts[1:])]
        copies, found = chain_failures(counts, marks, **traffic)
        assert rule_kept(copies)
        higher = [(low, high + 1) for low, high in marks]
        higher_copies, found_higher = chain_failures(counts, higher, **traffic, **RELEASED)
        _, higher_design = chain_failures(counts, higher, **traffic)
        assert not rule_kept(higher_copies) and found_higher, plan(counts, higher)
        lines.append(f"{plan(counts, marks)} with each high mark at 3m - 2: {outcome(found, 15)} with the design, "
                     f"at 3m - 1 (flagged): {outcome(found_higher, 15)} with the released adapter, "
                     f"{len(higher_design)} of 15 with the design")
        if found:
            failed.append(plan(counts, marks))
    for counts, marks in (((15, 9, 6, 5), [(13, 27), (9, 18), (7, 13)]), ((10, 7, 5, 4), [(10, 19), (8, 15), (6, 11)])):
        copies, found = chain_failures(counts, marks, **traffic, **RELEASED)
        _, design = chain_failures(counts, marks, **traffic)
        problems = [problem for _, problems in switch_bursts(copies) for problem in problems]
        assert problems and all("not both below three rounds" in problem for problem in problems), problems
        assert found, plan(counts, marks)
        lines.append(f"{plan(counts, marks)} flagged at {len(problems)} of {len(counts) - 1} switches: "
                     f"{outcome(found, 15)} with the released adapter, {len(design)} of 15 with the design")
    summary = (f"in-place shrinks of a source with idle blocks slowing at R, low marks by rules 1 and 2, every "
               f"start phase: {'; '.join(lines)}")
    assert not failed, f"{summary}; failing though every switch keeps the rules: {', '.join(failed)}"
    return summary


def test_shrink_edge():
    # a first switch from 7 slots to 6 or 5 has a burst of 7, and l + 7 must stay below 15
    burst = min(read_burst([START[:7], START[:after]]) for after in (5, 6))
    allowed = [low for low in range(1, 22) if burst <= low and low + 7 < 15]
    copies = [(START[:7], (8, 15)), (START[:5], (5, 10))]
    (_, problems), = switch_bursts(copies)
    gaps = [(0,), (20,), (40,)]
    found = failures(copies, STARTS, gaps, source_change="round", **RELEASED)
    design = failures(copies, STARTS, gaps, source_change="round")
    assert burst == 7 and allowed == [7]
    assert len(problems) == 1 and "not both below three rounds" in problems[0], problems
    assert found and counters(found) == ["DROPPED"], found[:2]

    # at the burst, rules 1 and 4 both hold in one switch
    at_burst = [(START[:7], (7, 13)), (START[:5], (5, 10))]
    kept = failures(at_burst, STARTS, gaps, source_change="round")
    assert rule_kept(at_burst)
    assert not kept, f"0-6 to 0-4 with marks 7 and 13: {outcome(kept, 45)}"

    # the source with idle blocks takes two switches
    counts, marks = (7, 6, 5), [(8, 15), (7, 13)]
    steps, in_steps = chain_failures(counts, marks, lengths=(6, 20), period=120)
    assert rule_kept(steps)
    assert not in_steps, f"{plan(counts, marks)} with idle blocks: {outcome(in_steps, 15)}"
    return (f"0-6 to 0-4, burst {burst}: low 8 (l + n = 15 = 3m) flagged, source without idle blocks slowing at R "
            f"drops blocks at {by_adapter(found, design, 45)} (request 0, 20 and 40 cycles after the start); with "
            f"the design, low 7, the only low mark that keeps rules 1 and 4 in one switch, with high mark 13: whole "
            f"at all 45; a source with idle blocks by {plan(counts, marks)}: whole")


def test_removed_at_switch():
    copies = [(END, (23, 30)), ([], (0, 0))]
    at_round = failures(copies, STARTS, [(0,)], source_change="round", **RELEASED)
    round_design = failures(copies, STARTS, [(0,)], source_change="round")
    at_next = failures(copies, STARTS, [(0,)], source_change="next")
    assert at_round and counters(at_round) == ["DROPPED"], at_round[:2]
    assert not at_next, at_next[:2]
    return (f"client on 45-59 removed at R: source stopping at R drops blocks at {len(at_round)} of 15 start phases "
            f"with the released adapter and {len(round_design)} with the design, stopping as its next position "
            f"enters R whole at every phase with the design")


# a move onto a lane that another client leaves (rule 5)

def run_lane_swap(marks_moving, marks_other, **settings):
    rockwood = Rockwood(Options(clients=4, **dict(DESIGN, **settings)))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    for copy, owned in enumerate(({0: LANE_1, 1: LANE_0}, {0: LANE_0, 1: LANE_1})):
        source.provision(copy, owned, {0: marks_moving, 1: marks_other})
        slots = {p: c for c, taken in owned.items() for p in taken}
        route(destination, copy, {p: (0, p) for p in slots}, slots)
    streams = {c: ClientStream(210 + c, 7 + c, 20, (30, 60), start=280) for c in (0, 1)}
    source_port = ClientPortSource(streams, {0: 15, 1: 15})
    sink = Sink()
    simulate(rockwood, 330, {0: source_port}, {3: sink})
    problems = source.switch_problems(0, 1)
    assert rockwood.request_switch()
    simulate(rockwood, 1030, {0: source_port}, {3: sink}, {730: quiet(streams)})
    return rockwood, streams, sink, problems


def test_lane_swap_queue():
    # each client owns a whole lane, so lane 0's excess is the mover's high mark less the leaver's low mark
    rockwood, streams, sink, problems = run_lane_swap((23, 30), (8, 16), **RELEASED)
    faults = move_faults(rockwood, streams, sink)
    peaks = [queue.peak for queue in rockwood.slices[0].map_queues]
    assert len(problems) == 1 and problems[0].startswith("lane 0:") and "by 22.0 entries" in problems[0]
    assert "slice 0 MAP_LATE" in faults, faults
    rockwood, streams, sink, _ = run_lane_swap((23, 30), (8, 16))
    design = move_faults(rockwood, streams, sink)

    rockwood, streams, sink, problems = run_lane_swap((14, 20), (8, 16))
    assert not problems, problems
    assert_clean(rockwood, streams, sink)
    kept_peaks = [queue.peak for queue in rockwood.slices[0].map_queues]
    return (f"client 0 from lane 1 to lane 0 and client 1 (marks 8, 16) the other way, both lanes fully owned: "
            f"client 0 at 23, 30 flagged (excess 22), {faults['slice 0 MAP_LATE']} entries lost to a full queue "
            f"with the released adapter ({design.get('slice 0 MAP_LATE', 0)} with the design), queue peaks {peaks}; "
            f"at 14, 20 (excess 12) whole with the design, peaks {kept_peaks}")


# every client of a fully owned lane bursting at once

# the write queue less the entries that have reached it and wait the two cycles to their write
QUEUE_BOUND = 14

PUBLISHED = {
    "45-59 (12, 27) beside a 12-slot client on the rest of lane 0 (13, 26)":
        ({0: END, 1: LANE_0[:12]}, {0: (12, 27), 1: (13, 26)}),
    "0-18 alternating lanes 0 and 2 (10, 20) beside 10-slot clients on the rest of each (8, 19)":
        ({0: list(range(0, 20, 2)), 1: LANE_0[5:], 2: [p + 2 for p in LANE_0[5:]]},
         {0: (10, 20), 1: (8, 19), 2: (8, 19)}),
}

# each client's h - l, summing to the bound on lane 0, and the client whose span takes the sum one above it
AT_BOUND = {
    "lane 0 alone": ({0: LANE_0}, {0: 14}, (0, 1)),
    "45-59 beside the rest of lane 0": ({0: END, 1: LANE_0[:12]}, {0: 10, 1: 12}, (1, 1)),
    "0-18 alternating lanes 0 and 2 beside the rest of each":
        ({0: list(range(0, 20, 2)), 1: LANE_0[5:], 2: [p + 2 for p in LANE_0[5:]]}, {0: 6, 1: 11, 2: 11}, (1, 1)),
    "four clients of 12, 5, 4 and 15 slots": ({0: list(range(12)), 1: LANE_0[3:8], 2: LANE_0[8:12], 3: END},
                                              {0: 12, 1: 5, 2: 4, 3: 10}, (3, 5)),
}

BURST_TIMINGS = {
    "at once": lambda client, phase: (700 + phase + 5 * client, None),
    "staggered": lambda client, phase: (700 + phase + 47 * client, None),
    "after a pause": lambda client, phase: (760 + phase + 5 * client, (700 + phase, 20)),
}


def filled_marks(owned, spans):
    # A burst of the whole allowance from a vacant start at l + 1 then ends with the fill at h, the highest fill
    # that the marks give, so the queue holds the lane's whole excess.
    marks = {}
    for client, span in spans.items():
        count = len(owned[client])
        high = 3 * count - 1 - span
        marks[client] = (2 * high - 3 * count + 1, high)
    return marks


def run_all_burst(owned, marks, timing=BURST_TIMINGS["at once"], phase=0, step=3, **settings):
    # packets with idles, then each client bursts 3n - h - 2 above its rate
    streams = {c: ClientStream(300 + c, 70 + c, 40, (6, 20), start=100) for c in owned}
    run = PacedRun(owned, marks, streams, {c: 100 + step * c for c in owned}, **settings)
    for client, positions in owned.items():
        cycle, pause = timing(client, phase)
        run.port.burst(client, cycle, 3 * len(positions) - marks[client][1] - 2)
        if pause:
            run.port.pause(client, *pause)
    faults = run.finish(1100, 400)
    return faults, run.rockwood.slices[0].map_queues[0].peak


def burst_grid(owned, marks, **settings):
    found, peak, runs = [], 0, 0
    for (timing, schedule), phase, step in itertools.product(BURST_TIMINGS.items(), (0, 4, 9), (3, 7)):
        faults, run_peak = run_all_burst(owned, marks, schedule, phase, step, **settings)
        runs += 1
        peak = max(peak, run_peak)
        if faults:
            found.append((timing, phase, step, faults))
    return found, peak, runs


def test_queue_all_burst():
    published = []
    for name, (owned, marks) in PUBLISHED.items():
        assert round(lane_excess(owned, marks), 6) == 16
        faults, peak = run_all_burst(owned, marks)
        decided, decided_peak = run_all_burst(owned, marks, **dict(RELEASED, map_queue_arrival=None))
        assert not faults and decided.get("slice 0 MAP_LATE"), (name, faults, decided)
        found, grid_peak, runs = burst_grid(owned, marks)
        assert all("slice 0 MAP_LATE" in run[-1] for run in found), (name, found)
        first = f" ({found[0][0]}, phase {found[0][1]}, step {found[0][2]})" if found else ""
        published.append(f"whole at a peak of {peak} ({decided['slice 0 MAP_LATE']} entries lost by the released "
                         f"adapter with places taken at the decision), in the grid {len(found)} of {runs} lose "
                         f"entries{first}")

    whole, over, over_design, runs = {}, [], [], 0
    for name, (owned, spans, (raised, share)) in AT_BOUND.items():
        marks = filled_marks(owned, spans)
        assert round(lane_excess(owned, marks), 6) == QUEUE_BOUND, (name, marks)
        found, peak, count = burst_grid(owned, marks)
        assert not found, (f"{name} at the bound of {QUEUE_BOUND}, every client bursting its allowance: "
                           f"{len(found)} of {count} runs lose entries, first {found[:2]}")
        whole[name] = peak

        marks = filled_marks(owned, {**spans, raised: spans[raised] + share})
        assert round(lane_excess(owned, marks), 6) == QUEUE_BOUND + 1, (name, marks)
        found, peak, count = burst_grid(owned, marks, **RELEASED)
        runs += count
        over += [(name, *run) for run in found]
        over_design += [(name, *run) for run in burst_grid(owned, marks)[0]]
    assert over and all("slice 0 MAP_LATE" in run[-1] for run in over), over[:2]
    return (f"lane 0 fully owned, every client bursting its allowance: the published marks at 16 "
            f"{'; '.join(published)}; {len(AT_BOUND)} layouts at {QUEUE_BOUND}, the fill of each client reaching h, "
            f"bursts at once, staggered and after a pause: {len(AT_BOUND) * 18} runs whole, queue peaks "
            f"{sorted(whole.values())}; at {QUEUE_BOUND + 1} {len(over)} of {runs} runs lose entries (MAP_LATE) in "
            f"{len({run[0] for run in over})} layouts with the released adapter, {len(over_design)} with the design")


# the marks of every client against its read burst and its arrival burst

MARK_LAYOUTS = {
    "1 slot": [28], "1 slot in cycle 14": [59], "1 slot in cycle 0": [0], "2 even": [7, 37],
    "2 bunched": [56, 57], "3 even": [0, 20, 40], "3 one lane": [3, 7, 11], "3 bunched": [57, 58, 59],
    "5 even": [0, 12, 24, 36, 48], "5 one lane": [3, 7, 11, 15, 19], "5 bunched": list(range(55, 60)),
    "5 alternating": [0, 2, 4, 6, 8], "10 even": list(range(0, 60, 6)), "10 bunched": list(range(50, 60)),
    "10 one lane": list(range(1, 40, 4)), "10 alternating": list(range(0, 20, 2)), "15 on 45-59": END,
    "15 one lane": LANE_1, "15 on 0-14": START, "15 alternating": list(range(0, 30, 2)),
}


def reads_by_cycle(positions):
    cycles = [0] * CYCLES
    for position in positions:
        cycles[position // 4] += 1
    return cycles


def client_arrival_burst(positions):
    count = len(positions)
    reads = reads_by_cycle(positions)
    return max(-(-(CYCLES - first) * count // CYCLES) - sum(reads[first + 1:]) for first in range(CYCLES))


def low_limits(positions):
    return max(1, read_burst([positions, positions])), 3 * len(positions) - client_arrival_burst(positions)


def spread_neighbour(positions):
    free = [position for position in range(60) if position not in positions]
    return free[::len(free) // 10][:10]


def marks_sweep(positions, marks, offsets, lengths, **settings):
    # every start phase, with idles and back to back, whole and with each pause between packets; a pause runs
    # from a copy taken in the first cycle from its offset that falls between packets
    found = []
    runs = 0
    for first in range(100, 100 + CYCLES):
        for traffic in (WITH_IDLES, BACK_TO_BACK):
            base = static_run(positions, marks, first, traffic, neighbour=spread_neighbour(positions), **settings)
            plain = base.fork()
            plain.run(first + 400)
            runs += 1
            if plain.faults_so_far():
                found.append((first % CYCLES, traffic[0], None, None, plain.faults_so_far()))
            for offset in offsets:
                base.run(first + offset)
                while base.streams[0].packet:
                    base.run(base.rockwood.cycle + 1)
                begin = base.rockwood.cycle
                for length in lengths:
                    run = base.fork()
                    run.port.pause(0, begin, length)
                    run.run(begin + length + 75)
                    runs += 1
                    if run.faults_so_far():
                        found.append((first % CYCLES, traffic[0], offset, length, run.faults_so_far()))
    return runs, found


# a packet that starts in the client's first read cycle with the fill at the low mark

def test_start_at_low():
    # the pause covers cycles 1 to 10 of the round at the horizon, where none of 45-59 is read, so the fill stays
    # at the low mark
    low, _ = low_limits(END)
    assert low == 13
    errors = {}
    for setting in ("fill", "low"):
        for adapter, settings, marks in (("released", RELEASED, (12, 43)), ("design", DESIGN, (12, 43)),
                                         ("design", DESIGN, (low, 43))):
            run = static_run(END, marks, 100, BACK_TO_BACK, neighbour=list(range(17, 27)),
                             **dict(settings, pause_start=setting))
            run.port.pause(0, 250, 10)
            faults = run.finish(850)
            errors[adapter, setting, marks[0]] = faults.get("slice 0 MAP_UNDERRUN", 0) if faults else 0
            assert set(faults) <= {"slice 0 MAP_UNDERRUN", "client 0 (sent, received)"}, faults
    assert errors["released", "fill", 12] and errors["released", "low", 12], errors
    assert not errors["design", "fill", low] and not errors["design", "low", low], errors

    lines = []
    total = 0
    for name, positions in MARK_LAYOUTS.items():
        least, top = low_limits(positions)
        marks = (least, max(least + 1, min(3 * len(positions), top)))
        runs, found = marks_sweep(positions, marks, (20, 150), (1, 4, 10, 15, 22))
        total += runs
        assert not found, f"{name} at its read burst, marks {marks}: {len(found)} of {runs} fail, first {found[:2]}"
        lines.append(f"{name} {least}")
    return (f"45-59 with marks 12 and 43, packets back to back, a 10-cycle pause from cycle 250: low mark 12 sends "
            f"{errors['released', 'fill', 12]} and {errors['released', 'low', 12]} error blocks with pause_start fill "
            f"and low with the released adapter, {errors['design', 'fill', 12]} and {errors['design', 'low', 12]} "
            f"with the design; whole with both at low mark {low}, its read burst; with the design, low marks at the "
            f"read burst whole over {total} runs (every start phase, idles and back to back, pauses of 1 to 22 "
            f"cycles) for {', '.join(lines)}")


# a low mark near three rounds of a small client

class FastSource(PacedSource):
    # one idle above the rate every 20 cycles between packets until the fill sits at the high mark
    def __init__(self, source, begin, end):
        super().__init__(source.streams, source.rates, source.first)
        self.begin = begin
        self.end = end

    def cycle(self, cycle):
        if self.begin <= cycle < self.end and cycle % 20 == 0 and not self.streams[0].packet:
            self.extra[0][cycle] = self.extra[0].get(cycle, 0) + 1
        return super().cycle(cycle)


def fast_source_phases(positions, marks, **settings):
    failing = []
    for phase in range(CYCLES):
        run = static_run(positions, marks, 100 + phase, (60, (6, 12)), neighbour=spread_neighbour(positions),
                         **settings)
        run.port = FastSource(run.port, 200, 200 + 80 * (3 * len(positions) + 5))
        if run.finish(run.port.end + 400):
            failing.append(phase)
    return failing


def test_low_near_3n():
    positions, neighbour = [3, 7, 11, 15, 19], list(range(27, 37))
    _, top = low_limits(positions)
    assert top == 11
    traffics = {"idles": (90, (6, 20)), "back to back": BACK_TO_BACK}

    def failing(low, traffic, **settings):
        phases = {}
        for first in range(100, 100 + CYCLES):
            run = static_run(positions, (low, 13), first, traffic, neighbour=neighbour, **settings)
            faults = run.finish(first + 1500)
            if faults:
                phases[first % CYCLES] = faults
        return phases

    published = []
    for setting in ("fill", "low"):
        at_12 = {name: failing(12, traffic, **dict(RELEASED, pause_start=setting))
                 for name, traffic in traffics.items()}
        design_12 = {name: failing(12, traffic, pause_start=setting) for name, traffic in traffics.items()}
        at_top = {name: failing(top, traffic, pause_start=setting) for name, traffic in traffics.items()}
        assert all(at_12.values()), f"released adapter, pause_start {setting}, marks 12 and 13: {at_12}"
        assert not any(at_top.values()), f"pause_start {setting}, marks {top} and 13: {at_top}"
        published.append(" and ".join(f"{len(found)} of 15 {traffic}" for traffic, found in at_12.items())
                         + f" with pause_start {setting} ("
                         + " and ".join(str(len(found)) for found in design_12.values()) + " with the design)")

    lines = []
    total = 0
    for name, positions_swept in MARK_LAYOUTS.items():
        low, top_swept = low_limits(positions_swept)
        runs, found = marks_sweep(positions_swept, (top_swept, top_swept + 1), (20, 65), (1, 7, 15, 22))
        total += runs
        assert not found, (f"{name} at three rounds less its arrival burst, marks {(top_swept, top_swept + 1)}: "
                           f"{len(found)} of {runs} fail, first {found[:2]}")
        lines.append(f"{name} {top_swept}")

    # a source faster than its rate holds the fill at the high mark, where the arrival burst must still fit
    spread = MARK_LAYOUTS["5 even"]
    _, edge = low_limits(spread)
    assert edge == 14
    within, beyond = fast_source_phases(spread, (1, edge)), fast_source_phases(spread, (1, edge + 1))
    released = fast_source_phases(spread, (1, edge), **RELEASED)
    assert not within and beyond and released, (within, beyond, released)
    return (f"5-slot client on 3, 7, 11, 15, 19 with marks 12 and 13 beside a 10-slot client fails at start phases "
            f"{', '.join(published)} with the released adapter, and is whole with the design at every phase with "
            f"low mark {top}, three rounds less its arrival burst of 4; with the design, low marks there whole over "
            f"{total} runs for {', '.join(lines)}; on 0, 12, 24, 36, 48 (arrival burst 1) with a source above its "
            f"rate, the design is whole with high mark {edge} and fails at {len(beyond)} of 15 phases with "
            f"{edge + 1}, and the released adapter fails with {edge} at {len(released)}")


# a one-slot client whose source runs a little off its rate

class OffsetSource(PacedSource):
    # client 0 sends `offset` blocks beside its rate every `every` cycles, spread evenly as from a fast or slow
    # clock
    def __init__(self, source, every, offset):
        super().__init__(source.streams, source.rates, source.first)
        self.every = every
        self.offset = offset

    def due(self, client, cycle):
        if client or cycle < self.first[0]:
            return super().due(client, cycle)
        elapsed = cycle - self.first[0]
        numerator, denominator = self.rates[0] * self.every + self.offset * CYCLES, CYCLES * self.every
        return (elapsed + 1) * numerator // denominator - elapsed * numerator // denominator


# packets of 8 to 190 blocks, a 1,500-byte frame at most, about half the line busy
ORDINARY_PACKETS = (3000, (8, 190))
OFFSET_PAUSES = (1, 8, 15, 22, 40)


def offset_phases(positions, marks, every, length, phases=range(CYCLES), offset=1, paused=False, **settings):
    # with paused, client 0 pauses between packets every 1,300 cycles from cycle 700
    failing = []
    for phase in phases:
        run = static_run(positions, marks, 100 + phase, ORDINARY_PACKETS, neighbour=spread_neighbour(positions),
                         **settings)
        run.port = OffsetSource(run.port, every, offset)
        if paused:
            for index, begin in enumerate(range(700, 100 + length, 1300)):
                run.port.pause(0, begin + 7 * phase, OFFSET_PAUSES[index % len(OFFSET_PAUSES)])
        faults = run.finish(100 + phase + length)
        if faults:
            failing.append((phase, faults))
    return failing


def test_one_slot_offset_source():
    # The arrival phase drifts through the round once every `every` cycles, and where it passes the read the
    # fill gains or loses one. Between packets idle blocks at h and above are deleted, so a packet starts at h at
    # most (h + 1 in the released adapter), and a slot in cycle 0 holds three positions at every phase. With a
    # low mark of 0 the released adapter inserts nothing, so a slow source runs out inside a packet.
    positions = {"0": [0], "28": [28], "59": [59]}
    sources = {"one above its rate every 30,000 cycles": (30000, 1, 60000, (False,)),
               "one above its rate every 3,000 cycles": (3000, 1, 15000, (True,)),
               "at its rate": (3000, 0, 15000, (False, True)),
               "one below its rate every 3,000 cycles": (3000, -1, 15000, (False, True))}
    slow_name = "one below its rate every 3,000 cycles"
    phases = (0, 7)

    def failing(every, offset, length, pauses, **settings):
        return [(layout, paused, run) for (layout, chosen), paused in itertools.product(positions.items(), pauses)
                for run in offset_phases(chosen, (0, 1), every, length, phases, offset, paused, **settings)]

    found = {name: failing(*source, **(RELEASED if name == slow_name else {})) for name, source in sources.items()}
    slow_design = failing(*sources[slow_name])
    runs = {name: len(positions) * len(phases) * len(source[3]) for name, source in sources.items()}
    tight = offset_phases([0], (1, 2), 3000, 15000, phases, **RELEASED)
    tight_design = offset_phases([0], (1, 2), 3000, 15000, phases)
    modes = {(False,): "without pauses", (True,): "with pauses", (False, True): "with and without pauses"}
    shown = "; ".join(f"{name} {modes[source[3]]}: {len(found[name])} of {runs[name]} fail"
                      for name, source in sources.items() if name != slow_name)
    summary = (f"one-slot client on positions 0, 28 and 59 with marks 0 and 1 beside a 10-slot client, packets of 8 "
               f"to 190 blocks with idles, start phases {list(phases)}, pauses of 1 to 40 cycles between packets "
               f"every 1,300 cycles, with the design a source sending {shown}; a source sending {slow_name} with and "
               f"without pauses: {len(found[slow_name])} of {runs[slow_name]} fail with the released adapter and "
               f"{len(slow_design)} with the design (first slow run {found[slow_name][:1]}); marks 1 and 2 on "
               f"position 0, one block above the rate every 3,000 cycles, fail {len(tight)} of {len(phases)} with "
               f"the released adapter and {len(tight_design)} with the design")
    slow = found.pop(slow_name)
    assert tight and not tight_design and len(slow) == runs[slow_name], summary
    assert all("slice 0 MAP_UNDERRUN" in run[-1][1] for run in slow), summary
    assert not any(found.values()), summary
    return summary


def test_one_slot_both_offsets():
    # a source clock may sit either side of the nominal rate, so one pair of marks must serve both
    phases = (0, 7)
    pairs = [(low, high) for low in range(3) for high in range(low + 1, 4)]
    found = {adapter: {} for adapter in ("design", "released")}
    for marks in pairs:
        for adapter, settings in (("design", DESIGN), ("released", RELEASED)):
            found[adapter][marks] = {offset: len(offset_phases([0], marks, 3000, 15000, phases, offset, **settings))
                                     for offset in (1, -1)}
    whole = {adapter: [marks for marks, failing in by_marks.items() if not any(failing.values())]
             for adapter, by_marks in found.items()}
    shown = {adapter: ", ".join(f"{low} and {high}: {failing[1]} and {failing[-1]}"
                                for (low, high), failing in by_marks.items())
             for adapter, by_marks in found.items()}
    summary = (f"one-slot client on position 0 beside a 10-slot client, packets of 8 to 190 blocks with idles, start "
               f"phases {list(phases)}, a source one block above and one below its rate every 3,000 cycles over "
               f"15,000, failing phases by marks with the design: {shown['design']}; whole both ways with "
               f"{whole['design']}; with the released adapter: {shown['released']}, whole both ways with "
               f"{whole['released'] or 'none'}")
    assert (1, 2) in whole["design"] and not whole["released"], summary
    return summary


# a fill at exactly the low mark when the switch burst begins (rule 1)

class SilentStream:
    packet = None

    def next_block(self, cycle):
        return IDLE_BLOCK


class PausingFarEnd(LineFarEnd):
    # client 0's receive slots are left empty while it pauses between packets, and a cycle whose four slots
    # are all client 0's becomes a gap
    def __init__(self, calendars, streams, pause, **settings):
        super().__init__(calendars, streams, **settings)
        self.pause = pause

    def cycle(self, cycle):
        if not self.pause[0] <= cycle < self.pause[1] or self.streams[0].packet:
            return super().cycle(cycle)
        count = self.count
        copy = self.copy_from_round.get(self.round + 1, self.copy) if count == 0 else self.copy
        if all(self.calendars[copy].get(4 * count + lane) == 0 for lane in range(4)):
            return [0] * 4, [0] * 4, [0] * 4, 0
        streams, self.streams = self.streams, {**self.streams, 0: SilentStream()}
        data, tags, valid, boundary = super().cycle(cycle)
        self.streams = streams
        for lane in range(4):
            if self.calendars[self.copy].get(4 * count + lane) == 0:
                valid[lane] = 0
        return data, tags, valid, boundary


def run_paused_move(owned, marks, receive, first, pause, request, burst_cycle):
    # client 0 sends packets back to back and pauses between packets in cycles pause; the fill is taken before
    # the reads of burst_cycle in round R - 1
    rockwood = Rockwood(Options(clients=4, **DESIGN))
    source = rockwood.configure(0, line_mode=receive is not None)
    destination = rockwood.configure(3)
    for copy in (0, 1):
        source.provision(copy, owned[copy], marks[copy])
        slots = {p: c for c, positions in owned[copy].items() for p in positions}
        route(destination, copy, {p: (0, p) for p in slots}, slots)
        if receive is not None:
            source.map_slots("rxmap", copy, receive)
    count = len(owned[0][0])
    streams = {0: ClientStream(180, 3, 1, (3, 8) if count >= 5 else (2, 4), start=first - 1),
               1: ClientStream(181, 53, 40)}
    adapter = rockwood.slices[0].adapter
    seen = []

    def every():
        controller = rockwood.controller
        if controller.accepted and rockwood.cycle == CYCLES * (controller.accepted[-1][1] - 1) + burst_cycle - \
                DESIGN["horizon"]:
            seen.append(adapter.states[0].fill)
        if receive is not None or rockwood.cycle < first:
            return

        # the source speeds up as its next position enters round R and slows down at R
        copies = {controller.select_copy(controller.current, adapter.states[0].next_round),
                  controller.select_copy(controller.current, controller.current.round)}
        rate = max(source.ctx[copy][0].count for copy in copies)
        if pause[0] <= rockwood.cycle < pause[1] and not streams[0].packet:
            rate = 0
        port.rates[0] = rate

    if receive is None:
        port = ClientPortSource(streams, {0: 0, 1: len(owned[0][1])})
    else:
        port = PausingFarEnd({0: receive}, streams, pause, start=first)
        port.count = 4 * first % CYCLES
    sink = Sink()
    simulate(rockwood, request, {0: port}, {3: sink}, every=every)
    assert rockwood.request_switch()
    end = request + 600
    simulate(rockwood, end + 300, {0: port}, {3: sink}, {end: quiet(streams)}, every)
    return move_faults(rockwood, streams, sink), seen[0]


def paused_moves_at(name, low_offset=0, phases=range(CYCLES), lengths=range(1, 31, 3)):
    # the low mark of the copy in force at the switch burst plus low_offset, pauses ending just before the
    # burst's first cycle
    before, after, receive = MOVES[name]
    marks = marks_by_rule(before, after, receive)
    rounds = [before[0], after[0]]
    slots = None if receive is None else [slot for slot, client in receive.items() if client == 0]
    burst = read_burst(rounds, slots)
    start = min((first for first, _, excess in read_runs(rounds, slots)
                 if excess == burst and any(p // 4 == first % CYCLES for p in rounds[first // CYCLES])), default=0)
    low = max(1, burst + low_offset)
    chosen = [{**marks[0], 0: (low, max(low + 1, marks[0][0][1]))}, marks[1]]
    found, at_low = [], 0
    for phase in phases:
        first = 300 + phase
        end = next(c for c in range(first + 60, first + 75) if (c + DESIGN["horizon"]) % CYCLES == start % CYCLES)
        for length in lengths:
            faults, fill = run_paused_move((before, after), chosen, receive, first, (end - length, end), first + 180,
                                           start)
            at_low += fill == low
            if faults:
                found.append((phase, length, fill, faults))
    return burst, low, len(phases) * len(lengths), at_low, found


def paused_failures(copies, gaps, first=305, **settings):
    # pauses of 1 to 20 cycles between packets ending in cycle 10 of a round, where 45..59 has no reads
    ends = [end for end in range(first + 60, first + 120) if (end + DESIGN["horizon"]) % CYCLES == 11]
    found = []
    for end in ends:
        for length in range(1, 21):
            rockwood, streams, sink, _ = run_moves(copies, first, gaps, lengths=(6, 20), period=1,
                                                   pause=(end - length, end), **settings)
            faults = move_faults(rockwood, streams, sink)
            if faults:
                found.append((end - first, length, faults))
    return found, len(ends) * 20


def test_switch_burst_at_low():
    # A pause between packets that ends in cycle 10 of a round leaves the fill where the pause began, so a
    # packet can meet the reads of 45..59 in round R - 1 at exactly l. Each pause ends before the request.
    assert switch_bursts(PAUSED)[0][0] == 24
    found, runs = paused_failures([(END, (23, 30)), (START, (23, 30))], (180,), **RELEASED)
    design, _ = paused_failures([(END, (23, 30)), (START, (23, 30))], (180,))
    at_burst, _ = paused_failures(PAUSED, (180,))
    summary = (f"45-59 to 0-14, switch burst 24, packets back to back from cycle 305, a pause between packets "
               f"ending in cycle 10 of the round 60 to 105 cycles after the start, 1 to 20 cycles long, request 180 "
               f"cycles after the start: low 23 fails {by_adapter(found, design, runs)} (first with the released "
               f"adapter {found[:1]}), low 24 fails {len(at_burst)} of {runs} with the design")
    assert found and not at_burst, summary

    # every kind of move with the low mark at its switch burst, each pause ending just before the burst
    kinds = []
    for name in MOVES:
        burst, low, count, at_low, failing = paused_moves_at(name)
        assert not failing, f"{summary}; {name} at low mark {low}: {len(failing)} of {count} fail, {failing[:2]}"
        kinds.append(f"{name} {low} ({at_low} at the low mark)")
    return (f"{summary}; every kind of move at its switch burst, pauses ending just before the burst's first "
            f"cycle, whole in {count} runs each (runs at a fill of exactly l): {', '.join(kinds)}")


# what held

def test_back_and_forth():
    copies = [(END, (24, 30)), (START, (13, 30)), (END, (24, 30))]
    bursts = [burst for burst, _ in switch_bursts(copies)]
    assert rule_kept(copies)
    found = failures(copies, range(300, 300 + CYCLES, 2), [(0, 166), (30, 166)])
    assert not found, found
    return (f"45-59 to 0-14 and back at the first request accepted after busy clears, bursts {bursts}, low marks 24 "
            f"and 13: whole at 8 start phases, each with the first request 0 and 30 cycles after the start")


def test_grow_from_zero():
    summary = []
    for positions in (START, END):
        found = failures([([], (0, 0)), (positions, (23, 30))], range(300, 300 + CYCLES, 3), [(0,), (40,)],
                         source_change="round")
        assert not found, found
        summary.append(positions[0])
    return f"a client grown from 0 onto {summary[0]}-{summary[0] + 14} and {summary[1]}-{summary[1] + 14}, source from R: whole"


def test_request_timing():
    rockwood = Rockwood(Options(clients=4, **DESIGN))
    controller = rockwood.controller
    simulate(rockwood, 20 * CYCLES - 1)
    assert rockwood.request_switch()
    switch_round = controller.accepted[-1][1]
    assert switch_round == 25

    # refused up to the last cycle of pending, R unchanged
    clear = CYCLES * (switch_round + 5)
    simulate(rockwood, clear - 1)
    assert not rockwood.request_switch() and controller.current.switch_round == switch_round % 32
    simulate(rockwood, clear)
    assert not controller.current.pending and controller.current.copy == 1
    assert rockwood.request_switch() and controller.accepted[-1][1] == switch_round + 11
    return (f"request in the last cycle of round 19 gives R = {switch_round}; refused through the last cycle of "
            f"pending with R unchanged; accepted in the first cycle of round {switch_round + 5}, giving R + 11")


CASES = [
    ("burst-edge", "switch burst at its edge", test_burst_edge),
    ("move-chain", "two moves in a chain", test_chain_of_moves),
    ("pause-after-request", "a pause between packets after the request", test_pause_after_request),
    ("pause-rule", "a pause around round R", test_pause_rule),
    ("pause-after-start", "pauses between packets after a vacant start", test_pause_after_start),
    ("shrink-one-switch", "shrink from 15 to 5 in one switch", test_shrink_in_one_switch),
    ("shrink-back-to-back", "shrinks of a source without idle blocks", test_shrink_back_to_back),
    ("shrink-with-idles", "shrinks of a source with idle blocks", test_shrink_with_idles),
    ("shrink-edge", "shrink from 7 to 5 at the rule's edge", test_shrink_edge),
    ("removed-at-switch", "client removed at R", test_removed_at_switch),
    ("lane-swap", "lane swap and the write queue", test_lane_swap_queue),
    ("queue-all-burst", "all clients of a fully owned lane bursting at once", test_queue_all_burst),
    ("start-at-low", "a packet started at the low mark in the first read cycle", test_start_at_low),
    ("low-near-3n", "a low mark near three rounds of a 5-slot client", test_low_near_3n),
    ("switch-burst-at-low", "a fill at the low mark when the switch burst begins", test_switch_burst_at_low),
    ("one-slot-fast-source", "a one-slot client with a source off its rate", test_one_slot_offset_source),
    ("one-slot-both-offsets", "a one-slot client with a source either side of its rate", test_one_slot_both_offsets),
    ("back-and-forth", "there and back again", test_back_and_forth),
    ("grow-from-zero", "growth from 0 slots", test_grow_from_zero),
    ("request-timing", "request timing", test_request_timing),
]


def listed_misses(path):
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        return {match.group(1) for match in map(re.compile(r"^(\S+)\s").match, rows) if match}


LONG_CASES = ("switch-burst-at-low", "low-near-3n", "pause-after-start", "start-at-low", "one-slot-fast-source",
              "one-slot-both-offsets")


def run_case(entry):
    key, name, case = entry
    start = time.time()
    try:
        return key, name, True, case(), time.time() - start
    except Exception as error:
        return key, name, False, f"{type(error).__name__} {error}", time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("words", nargs="*", help="run only the cases whose key or function holds one of these")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"),
                        help="list of known misses, one key at the start of each row")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    arguments = parser.parse_args()
    listed = listed_misses(arguments.pending)

    chosen = [entry for entry in CASES
              if not arguments.words or any(word in entry[0] or word in entry[2].__name__ for word in arguments.words)]
    failed = misses = 0
    begin = time.time()
    if arguments.jobs > 1:
        # the longest cases are handed out first, so that none of them ends the run alone
        pool = multiprocessing.get_context("fork").Pool(arguments.jobs)
        pending = {}
        for entry in sorted(chosen, key=lambda entry: entry[0] not in LONG_CASES):
            pending[entry[0]] = pool.apply_async(run_case, (entry,))
        pool.close()
        results = (pending[entry[0]].get() for entry in chosen)
    else:
        results = map(run_case, chosen)
    for key, name, passed, text, seconds in results:
        if passed:
            print(f"pass  {name} ({seconds:.1f} s): {text}", flush=True)
            continue
        note = ""
        if key in listed:
            misses += 1
            note = " (listed miss)"
        else:
            failed += 1
        print(f"FAIL  {name} ({seconds:.1f} s): {text}{note}", flush=True)
    print(f"{failed} failed, {misses} listed, {time.time() - begin:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
