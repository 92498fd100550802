import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from blocks import ERROR_BLOCK, TERMINATE, classify, data_block
from controller import CYCLES, CalendarController
from options import Options
from rockwood import Rockwood
from tables import QUEUE_EXCESS, Tables
from traffic import ClientPortSource, ClientStream, LineFarEnd, Sink


def simulate(rockwood, until, sources=None, sinks=None, events=None, every=None):
    sources = sources or {}
    sinks = sinks or {}
    events = events or {}
    while rockwood.cycle < until:
        cycle = rockwood.cycle
        if cycle in events:
            events[cycle]()
        if every:
            every()
        rx = {port: source.cycle(cycle) for port, source in sources.items()}
        tx = rockwood.step(rx)
        for port, sink in sinks.items():
            sink.take(tx[port], rockwood.transmit_round(cycle))


def quiet(*stream_sets):
    def action():
        for streams in stream_sets:
            for stream in streams.values():
                stream.quiet = True
    return action


def mismatches(streams, sink, keys=None):
    keys = keys or {client: client for client in streams}
    found = {}
    for client, key in keys.items():
        sent = streams[client].sent
        got = sink.flows.get(key, [])
        if got != sent:
            found[client] = (len(sent), len(got))
    return found


def model_faults(rockwood):
    found = {}
    for piece in rockwood.slices:
        if piece.enabled:
            for name, value in piece.model_faults().items():
                if value:
                    found[f"slice {piece.port} {name}"] = value
    return found


def losses(rockwood):
    found = {}
    for piece in rockwood.slices:
        if not piece.enabled:
            continue
        for name in ("MAP_LATE", "RT_LATE", "MAP_UNDERRUN"):
            if piece.counters.slice[name]:
                found[f"slice {piece.port} {name}"] = piece.counters.slice[name]
        if piece.counters.total("DROPPED"):
            found[f"slice {piece.port} DROPPED"] = piece.counters.total("DROPPED")
    return found


def assert_clean(rockwood, streams, sink, keys=None):
    assert not model_faults(rockwood), model_faults(rockwood)
    assert not losses(rockwood), losses(rockwood)
    assert not mismatches(streams, sink, keys), mismatches(streams, sink, keys)


def route(tables, copy, routes, owners=None):
    tables.schedule(copy, routes)
    if owners is not None:
        tables.map_slots("txmap", copy, owners)


# steering to the destination slot's lane

def run_steering(options, empty_valid=True):
    rockwood = Rockwood(options)
    source = rockwood.configure(1, line_mode=True)
    destination = rockwood.configure(4, line_mode=True)
    receive = {5: 0, 8: 1, 9: 1, 10: 1, 11: 1}
    source.map_slots("rxmap", 0, receive)
    source.provision(0, {0: [5], 1: [8, 9, 10, 11]}, {0: (1, 3), 1: (2, 8)})
    route(destination, 0, {5: (1, 6), 8: (1, 12), 9: (1, 16), 10: (1, 20), 11: (1, 24)})

    streams = {0: ClientStream(10, 1, 150, (3, 6), 250), 1: ClientStream(11, 2, 40, start=250)}
    far_end = LineFarEnd({0: receive}, streams, start=120, empty_valid=empty_valid)
    sink = Sink({6: 0, 12: 1, 16: 1, 20: 1, 24: 1})
    simulate(rockwood, 3000, {1: far_end}, {4: sink}, {2600: quiet(streams)})
    return rockwood, streams, sink


def test_steering():
    rockwood, streams, sink = run_steering(Options())
    assert_clean(rockwood, streams, sink)
    assert len(streams[0].sent) > 20 and len(streams[1].sent) > 80
    assert rockwood.slices[4].retimer.queues[0].peak == 3

    rockwood, streams, sink = run_steering(Options(retimer_steering=False))
    broken = mismatches(streams, sink)
    assert broken

    rockwood, streams, sink = run_steering(Options(), empty_valid=False)
    assert not rockwood.slices[1].receive.locked
    return (f"slot 5 to slot 6 and slots 8-11 to lane 0: {len(streams[0].sent)} and {len(streams[1].sent)} "
            f"blocks whole, bank 0 peak 3; arrival-lane banks: {broken} (sent, received); with empty slots "
            f"sent valid low, the boundary cycle (slots 0-3 unused) is a gap and the port never locks")


# positions 48 to 59 across a switchover

def run_last_cycle(options):
    rockwood = Rockwood(options)
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    positions = {0: list(range(48, 60)), 1: list(range(0, 12))}
    for copy in (0, 1):
        source.provision(copy, positions, {0: (4, 16), 1: (4, 16)})
    late_slots = (0, 36)
    for copy in (0, 1):
        routes = {48 + k: (0, late_slots[copy] + k) for k in range(12)}
        routes.update({k: (0, 20 + k) for k in range(12)})
        owners = {late_slots[copy] + k: 0 for k in range(12)}
        owners.update({20 + k: 1 for k in range(12)})
        route(destination, copy, routes, owners)

    streams = {0: ClientStream(20, 3, 20), 1: ClientStream(21, 4, 20)}
    source_port = ClientPortSource(streams, {0: 12, 1: 12})
    sink = Sink()
    events = {900: rockwood.request_switch, 2600: quiet(streams)}
    simulate(rockwood, 3000, {0: source_port}, {3: sink}, events)
    return rockwood, streams, sink


def test_last_cycle_positions():
    rockwood, streams, sink = run_last_cycle(Options())
    assert rockwood.controller.accepted
    assert_clean(rockwood, streams, sink)

    rockwood, streams, sink = run_last_cycle(Options(retimer_lookup_delay=0))
    broken = mismatches(streams, sink)
    assert broken or model_faults(rockwood)
    return (f"{len(streams[0].sent)} blocks on 48-59 and {len(streams[1].sent)} on 0-11 whole across the switch; "
            f"indexed by arrival: {broken}, {model_faults(rockwood)}")


# round numbers and the copy rule

def rule_failures(round_bits, switch_round=40):
    controller = CalendarController(round_bits)
    state = controller.current._replace(switch_round=switch_round % controller.modulus, pending=True)
    failures = []
    for distance in range(-10, 10):
        new = controller.select_copy(state, switch_round + distance) != state.copy
        if new != (distance >= 0):
            failures.append(distance)
    return failures


def stage_windows(round_bits):
    options = Options(round_bits=round_bits)
    offsets = {"adapter": 0, "mapper": 0, "switch": 0, "re-timer": options.lookup_delay(),
               "rebuilder": options.transmit_offset}
    windows = {
        "adapter": lambda view: range(view.round, view.round + options.read_ahead_limit),
        "mapper": lambda view: [view.round],
        "switch": lambda view: [view.round],
        "re-timer": lambda view: [view.round],
        "rebuilder": lambda view: [view.round - 3],
    }
    wrong = set()
    extent = [0, 0]
    for request_round in (40, 57, 61):
        for phase in range(CYCLES):
            controller = CalendarController(round_bits)
            while controller.cycle < request_round * CYCLES + phase:
                controller.advance()
            old = controller.current.copy
            assert controller.request()
            switch_round = request_round + controller.lead
            end = CYCLES * (switch_round + controller.settle) + max(offsets.values()) + CYCLES
            while controller.cycle < end:
                controller.advance()
            for cycle in range(request_round * CYCLES, end):
                for stage, offset in offsets.items():
                    view = controller.view(cycle - offset)
                    for round_absolute in windows[stage](view):
                        new = controller.select_copy(view, round_absolute) != old
                        if new != (round_absolute >= switch_round):
                            wrong.add((stage, round_absolute - switch_round))
                        if view.pending:
                            extent[0] = min(extent[0], round_absolute - switch_round)
                            extent[1] = max(extent[1], round_absolute - switch_round)
    return sorted(wrong), extent


def run_relabel(round_bits):
    rockwood = Rockwood(Options(round_bits=round_bits))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    positions = {0: list(range(10))}
    for copy in (0, 1):
        source.provision(copy, positions, {0: (3, 10)})
        route(destination, copy, {p: (0, p) for p in range(10)}, {p: (0, 5)[copy] for p in range(10)})
    streams = {0: ClientStream(30, 5, 12)}
    sink = Sink()
    simulate(rockwood, 1500, {0: ClientPortSource(streams, {0: 10})}, {3: sink}, {600: rockwood.request_switch})
    switch_round = rockwood.controller.accepted[0][1]
    wrong = sorted({round_absolute - 3 - switch_round for round_absolute, tag, _ in sink.tagged
                    if tag != (0 if round_absolute - 3 < switch_round else 5)})
    return wrong


def test_round_aliasing():
    assert rule_failures(5) == []
    assert rule_failures(4) == [-10, -9, 8, 9]

    wrong, extent = stage_windows(5)
    assert wrong == [] and -10 <= extent[0] and extent[1] <= 9
    wrong_four, extent_four = stage_windows(4)
    assert ("rebuilder", -9) in wrong_four

    assert run_relabel(5) == []
    relabel_four = run_relabel(4)
    assert relabel_four == [-9]
    return (f"stages handle R{extent[0]:+d} to R{extent[1]:+d} while pending; 5-bit rule right for R-10..R+9; "
            f"4-bit rule wrong at {rule_failures(4)}, in the model at {wrong_four}; "
            f"transmit tags wrong at source round R{relabel_four[0]:+d} with 4 bits")


# a burst into a shared bank

def run_shared_bank(order, extra, depth=16):
    rockwood = Rockwood(Options(map_queue_order=order, map_queue_depth=depth))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    positions = {0: list(range(0, 40, 4)), 1: list(range(40, 60, 4)), 2: [1, 2, 3, 5, 6, 7]}
    source.provision(0, positions, {0: (3, 8), 1: (1, 3), 2: (2, 8)})
    every = [p for owned in positions.values() for p in owned]
    route(destination, 0, {p: (0, p) for p in every}, {p: c for c, owned in positions.items() for p in owned})

    streams = {0: ClientStream(40, 6, 25), 1: ClientStream(41, 7, 40, (3, 6)), 2: ClientStream(42, 8, 25)}
    source_port = ClientPortSource(streams, {0: 10, 1: 5, 2: 6})
    sink = Sink()
    events = {cycle: (lambda: source_port.burst(0, extra)) for cycle in (600, 1201, 1802, 2403)}
    events[3200] = quiet(streams)
    simulate(rockwood, 3600, {0: source_port}, {3: sink}, events)
    return rockwood, streams, sink


def test_shared_bank_burst():
    rockwood, streams, sink = run_shared_bank("read", 12)
    assert_clean(rockwood, streams, sink)
    peak = rockwood.slices[0].map_queues[0].peak

    rockwood, streams, sink = run_shared_bank("arrival", 12)
    late = rockwood.slices[0].counters.slice["MAP_LATE"]
    assert 1 in mismatches(streams, sink) and late

    rockwood, streams, sink = run_shared_bank("read", 16)
    full = rockwood.slices[0].map_queues[0].lost_full
    assert full and 1 in mismatches(streams, sink)
    rockwood, streams, sink = run_shared_bank("read", 16, depth=19)
    assert_clean(rockwood, streams, sink)
    return (f"10-slot client 12 blocks above rate (16 in about four cycles) on full bank 0, four times: "
            f"5-slot neighbour whole, "
            f"queue peak {peak}; arrival order: MAP_LATE {late}, neighbour broken; 16 above rate: {full} "
            f"entries lost to the full 16-entry queue, neighbour broken, 19 entries hold it")


# two line clients on the same receive slots

def run_same_receive_slots(pass_through):
    rockwood = Rockwood()
    far_ends, all_streams = {}, {}
    for port in (0, 1):
        tables = rockwood.configure(port, line_mode=True)
        tables.map_slots("rxmap", 0, {0: 0, 1: 0, 2: 0, 3: 0})
        positions = [0, 1, 2, 3] if pass_through or port == 0 else [4, 5, 6, 7]
        tables.provision(0, {0: positions}, {0: (2, 8)})
        streams = {0: ClientStream(50 + port, 10 + port, 40, start=250)}
        far_ends[port] = LineFarEnd({0: {0: 0, 1: 0, 2: 0, 3: 0}}, streams, start=120)
        all_streams[port] = streams
    destination = rockwood.configure(2)
    routes = {k: (0, k) for k in range(4)}
    if not pass_through:
        routes.update({4 + k: (1, 4 + k) for k in range(4)})
    route(destination, 0, routes, {slot: slot // 4 for slot in range(8)})

    sink = Sink()
    simulate(rockwood, 2500, far_ends, {2: sink}, {2200: quiet(*all_streams.values())})
    return rockwood, all_streams, sink


def test_same_receive_slots():
    rockwood, streams, sink = run_same_receive_slots(False)
    for port in (0, 1):
        assert_clean(rockwood, streams[port], sink, {0: port})
    sent = [len(streams[port][0].sent) for port in (0, 1)]

    rockwood, streams, sink = run_same_receive_slots(True)
    assert mismatches(streams[1], sink, {0: 1})
    return f"both clients on receive slots 0-3 whole at destination ({sent} blocks); pass-through loses port 1's"


# line port with gaps at +110 ppm and a misplaced marker

def test_line_gaps_ppm():
    rockwood = Rockwood()
    source = rockwood.configure(0, line_mode=True)
    destination = rockwood.configure(3)
    receive = {slot: 0 if slot < 40 else 1 for slot in range(60)}
    source.map_slots("rxmap", 0, receive)
    source.provision(0, {0: list(range(40)), 1: list(range(40, 60))}, {0: (12, 100), 1: (6, 50)})
    route(destination, 0, {p: (0, p) for p in range(60)}, receive)

    streams = {0: ClientStream(60, 12, 12, start=250), 1: ClientStream(61, 13, 20, start=250)}
    far_end = LineFarEnd({0: receive}, streams, gap_ppm=110, start=120)
    far_end.misplace_at.add(20_007)
    sink = Sink()
    warm = 2000
    inserted_at_warm = {}
    piece = rockwood.slices[0]

    skipped_at_warm = []

    def mark():
        inserted_at_warm.update({c: piece.counters.client[c]["INSERTED"] for c in (0, 1)})
        skipped_at_warm.extend(piece.adapter.skipped)

    length = 64_000
    simulate(rockwood, length, {0: far_end}, {3: sink}, {warm: mark, length - 300: quiet(streams)})
    assert_clean(rockwood, streams, sink)
    assert piece.receive.locked and piece.counters.slice["RX_MISPLACED"] == 1
    assert piece.adapter.skipped == skipped_at_warm
    gaps = far_end.gaps
    extra = {c: piece.counters.client[c]["INSERTED"] - inserted_at_warm[c] for c in (0, 1)}
    deleted = {c: piece.counters.client[c]["DELETED"] for c in (0, 1)}
    for client, count in ((0, 40), (1, 20)):
        expected = gaps * count / CYCLES
        assert abs(extra[client] - deleted[client] - expected) <= count, (extra, deleted, expected)
        assert extra[client] > 0
    return (f"{gaps} gaps in {length} cycles, insertions after warm-up {extra} against a deficit of "
            f"{gaps * 40 / CYCLES:.1f} and {gaps * 20 / CYCLES:.1f} blocks (the fill swings by up to the slot count "
            f"within a round), deletions {deleted}, no empty position or loss, one misplaced marker counted")


# re-timer queue across a schedule switch

def run_retimer_queue(depth, same_cycle_write=True):
    rockwood = Rockwood(Options(retimer_queue_depth=depth, same_cycle_write=same_cycle_write))
    source = rockwood.configure(0)
    destination = rockwood.configure(3, line_mode=True)
    slots = list(range(0, 60, 4))
    for copy, first in ((0, 45), (1, 0)):
        source.provision(copy, {0: list(range(first, first + 15))}, {0: (5, 20)})
        route(destination, copy, {first + k: (0, slots[k]) for k in range(15)})
    streams = {0: ClientStream(70, 14, 10)}
    sink = Sink({slot: 0 for slot in slots})
    simulate(rockwood, 900, {0: ClientPortSource(streams, {0: 15})}, {3: sink})
    before = rockwood.slices[3].retimer.queues[0].peak
    simulate(rockwood, 2100, {0: ClientPortSource(streams, {0: 15})}, {3: sink},
             {900: rockwood.request_switch, 1800: quiet(streams)})
    return rockwood, streams, sink, before


def test_retimer_queue():
    rockwood, streams, sink, before = run_retimer_queue(22)
    after = rockwood.slices[3].retimer.queues[0].peak
    assert_clean(rockwood, streams, sink)
    assert before == 11 and after == 22

    rockwood, streams, sink, _ = run_retimer_queue(11)
    short = rockwood.slices[3].counters.slice["RT_LATE"]
    assert short and mismatches(streams, sink)

    rockwood, streams, sink, _ = run_retimer_queue(22, same_cycle_write=False)
    registered = rockwood.slices[3].counters.slice["RT_LATE"]
    assert registered
    rockwood, streams, sink, _ = run_retimer_queue(23, same_cycle_write=False)
    assert_clean(rockwood, streams, sink)
    return (f"peak {before} with one schedule, {after} after 45-59 then 0-14 on lane 0, no loss; "
            f"11 entries: RT_LATE {short}; 22 entries written only from earlier cycles: RT_LATE {registered}, "
            f"23 needed")


# re-timer read offset

def run_transmit_offset(offset):
    rockwood = Rockwood(Options(transmit_offset=offset))
    source = rockwood.configure(0)
    destination = rockwood.configure(3, line_mode=True)
    source.provision(0, {0: [0]}, {0: (1, 3)})
    route(destination, 0, {0: (0, 59)})
    streams = {0: ClientStream(130, 31, 200, (3, 5))}
    sink = Sink({59: 0})
    simulate(rockwood, 1500, {0: ClientPortSource(streams, {0: 1})}, {3: sink}, {1200: quiet(streams)})
    return rockwood, streams, sink


def test_transmit_offset():
    latency = Options().switch_latency
    for offset in range(0, latency + 2):
        assert_clean(*run_transmit_offset(offset))
    rockwood, _, _ = run_transmit_offset(latency + 2)
    faults = model_faults(rockwood)
    assert faults
    return (f"position 0 to slot 59: whole with the transmit calendar 0 to {latency + 1} cycles behind, "
            f"{latency + 2} cycles behind reads the next use of the word: {faults}")


# gap cycles hold the receive slot count

def run_gaps(hold_on_gap):
    rockwood = Rockwood(Options(hold_on_gap=hold_on_gap))
    source = rockwood.configure(0, line_mode=True)
    destination = rockwood.configure(3)
    receive = {slot: (slot // 4) % 2 for slot in range(60)}
    source.map_slots("rxmap", 0, receive)
    owned = {c: [s for s in range(60) if receive[s] == c] for c in (0, 1)}
    source.provision(0, owned, {0: (8, 32), 1: (8, 28)})
    route(destination, 0, {p: (0, p) for p in range(60)}, receive)
    streams = {0: ClientStream(80, 15, 10, start=250), 1: ClientStream(81, 16, 10, start=250)}
    far_end = LineFarEnd({0: receive}, streams, gap_every=7, start=120)
    sink = Sink()
    simulate(rockwood, 3000, {0: far_end}, {3: sink}, {2600: quiet(streams)})
    return rockwood, streams, sink, far_end


def test_gap_holds_count():
    rockwood, streams, sink, far_end = run_gaps(True)
    assert_clean(rockwood, streams, sink)
    rockwood, streams, sink, _ = run_gaps(False)
    assert mismatches(streams, sink)
    return (f"one gap in 7 cycles ({far_end.gaps} gaps): both clients whole; counting gaps: "
            f"{mismatches(streams, sink)}")


# receive owner map copy from the far end

def run_far_end_copy(far_end_copy):
    rockwood = Rockwood(Options(far_end_copy=far_end_copy))
    source = rockwood.configure(0, line_mode=True)
    destination = rockwood.configure(3)
    calendars = {0: {s: 0 if s < 30 else 1 for s in range(60)}, 1: {s: 1 if s < 30 else 0 for s in range(60)}}
    for copy in (0, 1):
        source.map_slots("rxmap", copy, calendars[copy])
        source.provision(copy, {0: list(range(30)), 1: list(range(30, 60))}, {0: (8, 40), 1: (8, 40)})
        route(destination, copy, {p: (0, p) for p in range(60)}, {s: s // 30 for s in range(60)})
    streams = {0: ClientStream(90, 17, 10, start=250), 1: ClientStream(91, 18, 10, start=250)}
    far_end = LineFarEnd(calendars, streams, start=120)
    far_end.copy_from_round = {40: 1}
    sink = Sink()
    simulate(rockwood, 2700, {0: far_end}, {3: sink}, {660: rockwood.request_switch, 2400: quiet(streams)})
    return rockwood, streams, sink


def test_far_end_copy():
    rockwood, streams, sink = run_far_end_copy(True)
    assert_clean(rockwood, streams, sink)
    assert rockwood.slices[0].receive.copy == 1
    rockwood, streams, sink = run_far_end_copy(False)
    assert mismatches(streams, sink)
    return (f"far end swaps its clients at its round 40, the switch takes effect at round 50: both whole; "
            f"copy by switch copy: {mismatches(streams, sink)}")


# resize that shrinks and grows clients carrying packets

def run_resize(follow_next_position, options=None):
    rockwood = Rockwood(options)
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    before = {0: list(range(0, 20)), 1: list(range(20, 24)), 2: list(range(30, 40))}
    after = {0: [0, 1], 1: list(range(2, 18)), 2: list(range(30, 40))}
    source.provision(0, before, {0: (16, 30), 1: (4, 10), 2: (9, 20)})
    route(destination, 0, {p: (0, p) for owned in before.values() for p in owned},
          {p: c for c, owned in before.items() for p in owned})
    moved = {0: 40, 1: 41}
    slot_after = {p: moved.get(p, p - 2 if p < 18 else p) for owned in after.values() for p in owned}
    owners_after = {slot_after[p]: c for c, owned in after.items() for p in owned}

    streams = {0: ClientStream(100, 19, 45, (3, 4)), 1: ClientStream(101, 20, 40), 2: ClientStream(102, 21, 20)}
    source_port = ClientPortSource(streams, {0: 20, 1: 4, 2: 10})
    sink = Sink()
    simulate(rockwood, 600, {0: source_port}, {3: sink})

    source.provision(1, after, {0: (2, 5), 1: (12, 30), 2: (9, 20)})
    route(destination, 1, {p: (0, slot) for p, slot in slot_after.items()}, owners_after)
    assert not source.problems(0) and not source.problems(1)
    assert not destination.problems(0) and not destination.problems(1)
    assert rockwood.request_switch()
    switch_round = rockwood.controller.accepted[0][1]
    refusals = []

    def second_request():
        refusals.append(not rockwood.request_switch())
        refusals.append(not rockwood.write_table(0, "txmap", 1, 0, 0))

    def upstream_rates():
        controller, adapter = rockwood.controller, rockwood.slices[0].adapter
        for client in (0, 1):
            copy = controller.select_copy(controller.current, adapter.states[client].next_round)
            source_port.rates[client] = source.ctx[copy][client].count

    events = {700: second_request, 2600: quiet(streams)}
    if follow_next_position:
        every = upstream_rates
    else:
        every = None
        events[CYCLES * switch_round] = lambda: source_port.rates.update({0: 2, 1: 16})
    simulate(rockwood, 3000, {0: source_port}, {3: sink}, events, every)
    assert refusals == [True, True]
    assert rockwood.controller.refused and rockwood.slices[0].refused
    assert rockwood.controller.current.copy == 1 and not rockwood.controller.busy()
    return rockwood, streams, sink, switch_round


def test_resize():
    rockwood, streams, sink, switch_round = run_resize(True)
    assert not model_faults(rockwood)
    for client, stream in streams.items():
        assert [block for block in sink.flows[client] if block != ERROR_BLOCK] == stream.sent
    underrun = rockwood.slices[0].counters.slice["MAP_UNDERRUN"]
    assert losses(rockwood) == {"slice 0 MAP_UNDERRUN": underrun} and underrun > 0
    sent = {c: len(streams[c].sent) for c in streams}

    rockwood, streams, sink, _ = run_resize(True, Options(marks_fill="split", vacant_start="low"))
    assert_clean(rockwood, streams, sink)
    counters = rockwood.slices[0].counters.client
    changes = {c: (counters[c]["DELETED"], counters[c]["INSERTED"]) for c in streams}

    rockwood, streams, sink, _ = run_resize(False)
    at_switch = losses(rockwood)
    assert at_switch
    return (f"client 0 from 20 to 2 slots, client 1 from 4 to 16 at round {switch_round}, upstream rate by the copy "
            f"of the next position: every block once and in order {sent}, but {underrun} error block inside a "
            f"client 0 packet (MAP_UNDERRUN) with marks against the whole fill, none with the high mark against "
            f"the fill of the next position's copy and no insertion before the read point reaches R, (deleted, "
            f"inserted) {changes}; second request and table write refused; upstream rate changed at round R "
            f"instead: {at_switch}")


# a client whose source keeps its old rate until round R while it shrinks

def run_shrink_at_switch(marks_fill, seed):
    rockwood = Rockwood(Options(clients=4, marks_fill=marks_fill, vacant_start="low"))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    before = {0: list(range(15, 35)), 1: list(range(0, 10)), 2: list(range(40, 60))}
    after = {0: list(range(0, 10)), 1: list(range(15, 35)), 2: list(range(40, 60))}
    marks = {0: (15, 20), 1: (18, 24), 2: (20, 40)}
    source.provision(0, before, marks)
    source.provision(1, after, {0: marks[1], 1: marks[0], 2: marks[2]})
    for copy, owned in ((0, before), (1, after)):
        slots = {p: c for c, positions in owned.items() for p in positions}
        route(destination, copy, {p: (0, p) for p in slots}, slots)

    streams = {c: ClientStream(140 + c, seed + c, 30, (6, 20)) for c in before}
    source_port = ClientPortSource(streams, {0: 20, 1: 10, 2: 20})
    sink = Sink()
    simulate(rockwood, 600, {0: source_port}, {3: sink})
    assert rockwood.request_switch()
    switch_round = rockwood.controller.accepted[0][1]

    def upstream_rates():
        # the growing client follows its next position, the shrinking one changes at R
        controller, adapter = rockwood.controller, rockwood.slices[0].adapter
        if controller.select_copy(controller.current, adapter.states[1].next_round) == 1:
            source_port.rates[1] = 20
        if controller.current.round >= switch_round:
            source_port.rates[0] = 10

    simulate(rockwood, 2400, {0: source_port}, {3: sink}, {2100: quiet(streams)}, upstream_rates)
    return rockwood, streams, sink


def test_shrink_at_switch():
    seeds = (7, 13, 29, 41, 53, 71)
    for seed in seeds:
        assert_clean(*run_shrink_at_switch("split", seed))
    lost = {}
    for seed in seeds:
        rockwood, _, _ = run_shrink_at_switch("copy", seed)
        if losses(rockwood):
            lost[seed] = losses(rockwood)
    assert lost
    return (f"client 0 from 20 to 10 slots, marks 15-20 then 18-24, its source slowing down only at R, "
            f"{len(seeds)} traffic seeds: all whole without insertion before the read point reaches R; with both "
            f"marks against the new positions {len(lost)} lose blocks, {lost}")


# a client list that alternates two lanes, filling from empty on fully used lanes

def run_fill_from_empty(vacant_start):
    rockwood = Rockwood(Options(clients=4, vacant_start=vacant_start))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    odd = list(range(1, 60, 2))
    positions = {0: list(range(0, 60, 2)), 1: odd[0::2]}
    rest = odd[1::2]
    positions[2] = [rest[i] for i in range(15) if i % 3 != 2]
    positions[3] = [rest[i] for i in range(15) if i % 3 == 2]
    rates = {c: len(owned) for c, owned in positions.items()}
    marks = {c: (n, 2 * n) for c, n in rates.items()}
    # lane 0 holds (60 - 40) / 2 = 10 entries of client 0's fill above its low mark, within the queue
    marks[0] = (40, 60)
    source.provision(0, positions, marks)
    slots = {p: c for c, owned in positions.items() for p in owned}
    route(destination, 0, {p: (0, p) for p in slots}, slots)
    streams = {c: ClientStream(150 + c, 51 + c, 30, (8, 40), start=200) for c in positions}
    sink = Sink()
    simulate(rockwood, 2000, {0: ClientPortSource(streams, rates)}, {3: sink}, {1700: quiet(streams)})
    return rockwood, streams, sink


def test_fill_from_empty():
    rockwood, streams, sink = run_fill_from_empty("low")
    assert_clean(rockwood, streams, sink)
    peaks = [queue.peak for queue in rockwood.slices[0].map_queues]
    rockwood, streams, sink = run_fill_from_empty("read")
    full = sum(queue.lost_full for queue in rockwood.slices[0].map_queues)
    assert full
    old_peaks = [queue.peak for queue in rockwood.slices[0].map_queues]
    return (f"clients of 30, 15, 10 and 5 slots, client 0 on lanes 0 and 2 alternately with marks 40 and 60, every "
            f"lane used: started at the low mark, whole with write queue peaks {peaks}; filled from the read point "
            f"by insertion, every kept block of client 0 on lane 0: peaks {old_peaks}, {full} entries lost to a "
            f"full queue")


# error cases

def packets(blocks):
    found, current = [], []
    for block in blocks:
        current.append(block)
        if classify(block) == TERMINATE:
            found.append(current)
            current = []
    return found


def damaged_packets(sent, received):
    # a damaged packet is a kept prefix followed by error blocks to its end
    intact = 0
    damaged = []
    position = 0
    for packet in packets(sent):
        if received[position:position + len(packet)] == packet:
            intact += 1
            position += len(packet)
            continue
        start = position
        members = set(packet)
        while position < len(received) and received[position] in members:
            position += 1
        kept = received[start:position]
        errors = 0
        while position < len(received) and received[position] == ERROR_BLOCK:
            position += 1
            errors += 1
        assert kept == packet[:len(kept)], "kept blocks of a damaged packet are not its prefix"
        if position < len(received) and received[position] in members:
            raise AssertionError("a damaged packet continues after its error blocks")
        damaged.append((len(kept), errors))
    assert position == len(received), "blocks received beyond the packets sent"
    return intact, damaged


def test_errors():
    rockwood = Rockwood(Options(clients=4))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    positions = {0: list(range(10)), 1: list(range(20, 30)), 3: list(range(40, 44))}
    source.provision(0, positions, {0: (3, 9), 1: (3, 9), 3: (2, 6)})
    route(destination, 0, {p: (0, p) for owned in positions.values() for p in owned},
          {p: c for c, owned in positions.items() for p in owned})

    streams = {c: ClientStream(110 + c, 22 + c, 20) for c in range(4)}
    source_port = ClientPortSource(streams, {0: 10, 1: 10, 2: 4, 3: 4})
    sink = Sink()
    corrupt = {}

    def foreign_tags():
        for tag in (4, 5, 7):
            source_port.foreign.append((tag, data_block(tag)))

    def bad_sync():
        stream = streams[1]
        stream.open_packet(6)
        stream.packet[2] = stream.packet[2] & ~0b11
        corrupt["block"] = stream.packet[2]

    events = {500: foreign_tags, 700: lambda: source_port.burst(0, 60, 70), 1100: bad_sync, 2600: quiet(streams)}
    simulate(rockwood, 3000, {0: source_port}, {3: sink}, events)
    piece = rockwood.slices[0]
    counters = piece.counters
    assert counters.slice["RX_BAD_TAG"] == 3
    assert counters.client[2]["DROPPED"] == counters.client[2]["RX_BLOCKS"] > 0 and 2 not in sink.flows
    assert counters.client[0]["DROPPED"] > 0 and counters.client[1]["DROPPED"] == 0

    intact, damaged = damaged_packets(streams[0].sent, sink.flows[0])
    assert intact > 10 and damaged[0][0] > 1 and damaged[0][1] > 0
    assert all(kept == errors == 0 for kept, errors in damaged[1:])
    assert counters.slice["RX_BAD_SYNC"] == 1
    expected = [ERROR_BLOCK if block == corrupt["block"] else block for block in streams[1].sent]
    assert sink.flows[1] == expected
    assert sink.flows[3] == streams[3].sent
    assert not model_faults(rockwood)
    assert not counters.slice["MAP_LATE"] and not counters.slice["MAP_UNDERRUN"]
    transmitted = rockwood.slices[3].counters.client
    for client in (0, 1, 3):
        assert transmitted[client]["TX_BLOCKS"] == len(sink.flows[client])
        assert transmitted[client]["TX_ERRORS"] == sink.flows[client].count(ERROR_BLOCK)
    return (f"tags 4, 5, 7 with CLIENTS 4: RX_BAD_TAG 3; unprovisioned client 2: {counters.client[2]['DROPPED']} "
            f"dropped, none sent; 60-block over-burst: {counters.client[0]['DROPPED']} dropped, the packet keeps "
            f"{damaged[0][0]} blocks and ends in {damaged[0][1]} error blocks, {len(damaged) - 1} following packet "
            f"lost whole, {intact} others whole; bad sync header sent as an error block in place")


# calendar switch control

def test_switch_control():
    rockwood = Rockwood()
    controller = rockwood.controller
    simulate(rockwood, 29 * CYCLES + 7)
    assert controller.request()
    simulate(rockwood, rockwood.cycle + 1)
    assert controller.current.pending and controller.current.switch_round == 3
    assert not rockwood.request_switch() and controller.refused
    assert not rockwood.write_table(2, "ctx", 0, 0, None) and rockwood.slices[2].refused

    clear = CYCLES * (29 + 6 + 5)
    simulate(rockwood, clear - 1)
    assert controller.current.pending and controller.current.copy == 0
    assert not rockwood.request_switch()
    simulate(rockwood, clear)
    assert not controller.current.pending and controller.current.copy == 1
    assert controller.current.round % 32 == 8
    assert rockwood.request_switch()
    return "request at round 29 gives R = 3, copy changes as round 8 (R + 5) starts, refusals up to its last cycle"


# bursts that the store of a small client can take

def drops_after_burst(count, burst, phase):
    rockwood = Rockwood()
    source = rockwood.configure(0)
    source.provision(0, {0: [4 * k for k in range(count)]}, {0: (1, 2)})
    streams = {0: ClientStream(120, 30, 10_000)}
    source_port = ClientPortSource(streams, {0: count})
    simulate(rockwood, 420, {0: source_port}, events={300 + phase: lambda: source_port.burst(0, burst)})
    return rockwood.slices[0].counters.client[0]["DROPPED"]


def largest_burst(count):
    low, high = -1, 16
    while low < high:
        middle = (low + high + 1) // 2
        if any(drops_after_burst(count, middle, phase) for phase in range(0, CYCLES, 2)):
            high = middle - 1
        else:
            low = middle
    return low


def test_small_client_burst():
    found = {count: largest_burst(count) for count in range(1, 9)}
    assert found[2] < 16
    return f"largest burst above rate without a drop by slot count, marks 1 and 2: {found}"


# a client over its allowance at the edge of the four-round window

WINDOW_TIMING = dict(horizon=6, map_staging_delay=5, map_queue_arrival=3, window_from="horizon",
                     map_late_by_word=True, map_queue_key_bits=7, marks_fill="split", vacant_start="low",
                     pause_start="low", delete_from="high", vacant_when="missed",
                     low_least=1, send_packet_flag="closing")
# the adapter's rules as released, on which the findings were reviewed
RELEASED = dict(WINDOW_TIMING, delete_from="above", vacant_when="empty", low_least=0, send_packet_flag="written")


def run_window_edge(**settings):
    rockwood = Rockwood(Options(clients=4, **settings))
    source = rockwood.configure(0)
    destination = rockwood.configure(3)
    positions = {0: [12, 56], 1: [0, 8, 16, 24, 32, 40, 48, 52]}
    source.provision(0, positions, {0: (2, 4), 1: (8, 16)})
    slots = {p: c for c, owned in positions.items() for p in owned}
    route(destination, 0, {p: (0, p) for p in slots}, slots)

    streams = {0: ClientStream(160, 61, 60), 1: ClientStream(161, 62, 30)}
    source_port = ClientPortSource(streams, {0: 2, 1: 8})
    sink = Sink()
    # 241 cycles apart, so that each burst starts one calendar cycle later than the one before
    events = {900 + 241 * k: (lambda: source_port.burst(0, 10)) for k in range(30)}
    end = 900 + 241 * 30 + 300
    events[end] = quiet(streams)
    simulate(rockwood, end + 1200, {0: source_port}, {3: sink}, events)
    return rockwood, streams, sink


def unaccounted(rockwood, streams, sink, client):
    # every block sent is written (an error block in error mode included) or counted as dropped
    counters = rockwood.slices[0].counters
    written = len(sink.flows.get(client, [])) - counters.slice["MAP_UNDERRUN"]
    return len(streams[client].sent) - written - counters.client[client]["DROPPED"]


def kept_in_order(streams, sink, client):
    order = {block: index for index, block in enumerate(streams[client].sent)}
    kept = [order[block] for block in sink.flows.get(client, []) if block != ERROR_BLOCK]
    return all(earlier < later for earlier, later in zip(kept, kept[1:]))


def window_outcome(**settings):
    rockwood, streams, sink = run_window_edge(**settings)
    assert not model_faults(rockwood), model_faults(rockwood)
    assert sink.flows[1] == streams[1].sent and rockwood.slices[0].counters.client[1]["DROPPED"] == 0
    assert kept_in_order(streams, sink, 0)
    counters = rockwood.slices[0].counters
    return counters.slice["MAP_LATE"], unaccounted(rockwood, streams, sink, 0), counters.client[0]["DROPPED"]


def burst_drops(settings, positions, marks, burst):
    # drops of a burst started at each cycle of the round
    found = {}
    for phase in range(CYCLES):
        rockwood = Rockwood(Options(**settings))
        source = rockwood.configure(0)
        source.provision(0, {0: positions}, {0: marks})
        source_port = ClientPortSource({0: ClientStream(170, 63, 10_000)}, {0: len(positions)})
        simulate(rockwood, 480, {0: source_port}, events={300 + phase: lambda: source_port.burst(0, burst)})
        dropped = rockwood.slices[0].counters.client[0]["DROPPED"]
        if dropped:
            found[phase] = dropped
    return found


def test_window_edge():
    late, lost, dropped = window_outcome(**RELEASED)
    assert late and lost == late
    late_design, lost_design, _ = window_outcome(**WINDOW_TIMING)
    exact, exact_lost, _ = window_outcome(**dict(WINDOW_TIMING, map_late_by_word=False))
    assert exact == exact_lost == 0
    fixed, fixed_lost, fixed_dropped = window_outcome(**WINDOW_TIMING, window_cycles=59)
    assert fixed == fixed_lost == 0 and fixed_dropped

    # the manual's allowance of 3n - h - 2, from a fill near the high mark, for a client with a position
    # in each of cycles 0 to 9
    positions, marks = list(range(0, 40, 4)), (7, 8)
    allowance = 3 * len(positions) - marks[1] - 2
    by_horizon = burst_drops(dict(WINDOW_TIMING, window_cycles=59), positions, marks, allowance)
    by_read = burst_drops(dict(RELEASED, window_from="read"), positions, marks, allowance)
    by_read_design = burst_drops(dict(WINDOW_TIMING, window_from="read"), positions, marks, allowance)
    assert not by_horizon and by_read
    return (f"2-slot client in cycles 3 and 14 bursting 10 above its rate 30 times, one cycle later each time, beside "
            f"an 8-slot neighbour on bank 0, with the adapter's timing and the released adapter: neighbour whole, kept "
            f"blocks in order, no overwrite or queue misorder, but {late} entries at 59 cycles past the horizon taken "
            f"for late (MAP_LATE) and {lost} kept blocks neither written nor counted as dropped ({dropped} dropped), "
            f"{late_design} and {lost_design} with the design's adapter rules; with the late check by read "
            f"cycle, none; with the window cut at 59 cycles (the design), none ({fixed_dropped} dropped); a burst of "
            f"the allowance ({allowance}) of a 10-slot client with marks 7 and 8 keeps every block with the design, "
            f"rounds counted from the horizon, and loses blocks at {len(by_read)} of 15 start cycles when they are "
            f"counted from the read round in the released adapter, {by_read} ({len(by_read_design)} with the "
            f"design's adapter rules)")


# a client moved across the switch round

MOVE_TIMING = dict(WINDOW_TIMING, window_cycles=59)
MOVE_START = 90
MOVE_DELAYS = range(0, 60, 4)


def marks_by_rule(before, after, receive=None):
    # the low mark of the copy in force at the client's switch burst, the high mark the largest up
    # to a slot count above it that the table check of the switch accepts; a client that owns a whole lane
    # in the new copy needs its high mark within the write queue's excess there
    copies = (before, after)
    tables = Tables(4)
    for copy, owned in enumerate(copies):
        tables.provision(copy, owned, {client: (0, 1) for client in owned})
        if receive:
            tables.map_slots("rxmap", copy, receive)
    lows = [{client: max(len(positions), tables.switch_burst(client, 0, 1)) for client, positions in before.items()},
            {client: min(len(positions), QUEUE_EXCESS - 1) for client, positions in after.items()}]
    for spare in range(15, 0, -1):
        marks = [{client: (low, min(3 * len(owned[client]), low + min(spare, len(owned[client]))))
                  for client, low in lows[copy].items()} for copy, owned in enumerate(copies)]
        if any(low >= high for chosen in marks for low, high in chosen.values()):
            break
        for copy, owned in enumerate(copies):
            tables.provision(copy, owned, marks[copy])
        if not tables.switch_problems(0, 1):
            return marks
    raise AssertionError(f"no marks by the rule for {before} then {after}")


def lane_excess(owned, marks):
    # sum over a lane's clients of (h - l) times the client's share of its positions there
    excess = [0] * 4
    for client, positions in owned.items():
        low, high = marks[client]
        for position in positions:
            excess[position % 4] += (high - low) / len(positions)
    return max(excess)


def run_move(before, after, marks, first, delay, receive=None, far_phase=0, seed=3, **settings):
    rockwood = Rockwood(Options(clients=4, **dict(MOVE_TIMING, **settings)))
    source = rockwood.configure(0, line_mode=receive is not None)
    destination = rockwood.configure(3)
    for copy, owned in enumerate((before, after)):
        source.provision(copy, owned, marks[copy])
        slots = {p: c for c, positions in owned.items() for p in positions}
        route(destination, copy, {p: (0, p) for p in slots}, slots)
        assert not source.problems(copy), source.problems(copy)

    # client 0 is vacant until cycle first and then sends packets of two to four rounds back to back
    count = len(before[0])
    streams = {0: ClientStream(180, seed, 20, (2 * count, 4 * count), start=first - 20),
               1: ClientStream(181, seed + 50, 40)}
    events = {first + delay: rockwood.request_switch, first + delay + 200: quiet(streams)}
    if receive is None:
        port = ClientPortSource(streams, {0: 0, 1: len(before[1])})

        # a growing source speeds up as its next position enters round R, a shrinking one slows down at R
        def follow():
            if rockwood.cycle < first:
                return
            controller = rockwood.controller
            state = rockwood.slices[0].adapter.states[0]
            copies = {controller.select_copy(controller.current, state.next_round),
                      controller.select_copy(controller.current, controller.current.round)}
            port.rates[0] = max(source.ctx[copy][0].count for copy in copies)
    else:
        # the receive owner map gives the client its slots only at cycle first
        port = LineFarEnd({0: receive}, streams, start=first)
        port.count = far_phase
        source.map_slots("rxmap", 0, {slot: c for slot, c in receive.items() if c != 0})

        def follow():
            if rockwood.cycle == first:
                source.map_slots("rxmap", 0, receive)

    sink = Sink()
    simulate(rockwood, first + delay + 450, {0: port}, {3: sink}, events, follow)
    assert rockwood.controller.accepted and rockwood.controller.current.copy == 1
    return rockwood, streams, sink


def move_faults(rockwood, streams, sink):
    found = dict(model_faults(rockwood))
    found.update(losses(rockwood))
    found.update({f"client {c} (sent, received)": pair for c, pair in mismatches(streams, sink).items()})
    return found


def test_move_underrun():
    before = {0: list(range(45, 60)), 1: list(range(20, 30))}
    after = {0: list(range(15)), 1: list(range(20, 30))}
    rule = marks_by_rule(before, after)
    old = [{**rule[0], 0: (15, 30)}, rule[1]]
    failing = {}
    errors = set()
    design = 0
    for offset in range(CYCLES):
        for delay in MOVE_DELAYS:
            rockwood, streams, sink = run_move(before, after, old, MOVE_START + offset, delay, **RELEASED)
            tables = rockwood.slices[0].tables
            burst = tables.switch_burst(0, 0, 1)
            flagged = tables.switch_problems(0, 1)
            assert len(flagged) == 1 and flagged[0].startswith("client 0:"), flagged
            underrun = rockwood.slices[0].counters.slice["MAP_UNDERRUN"]
            assert not model_faults(rockwood), model_faults(rockwood)
            assert losses(rockwood) == ({"slice 0 MAP_UNDERRUN": underrun} if underrun else {})
            received = sink.flows[0]
            assert received.count(ERROR_BLOCK) == underrun
            assert [block for block in received if block != ERROR_BLOCK] == streams[0].sent
            assert sink.flows[1] == streams[1].sent
            if underrun:
                failing[offset, delay] = underrun
                errors.add(underrun)

            rockwood, streams, sink = run_move(before, after, old, MOVE_START + offset, delay)
            design += bool(move_faults(rockwood, streams, sink))

            rockwood, streams, sink = run_move(before, after, rule, MOVE_START + offset, delay)
            assert rule[0][0][0] == burst and not rockwood.slices[0].tables.switch_problems(0, 1)
            found = move_faults(rockwood, streams, sink)
            assert not found, (offset, delay, found)
    assert failing and burst == 24
    runs = CYCLES * len(MOVE_DELAYS)
    phases = sorted({offset for offset, _ in failing})
    requests = sorted({(offset + delay) % CYCLES for offset, delay in failing})
    return (f"15-slot client from 45-59 to 0-14, source back to back from a vacant start, its first block and the "
            f"request each at every cycle of the round ({runs} runs a mark): with the released adapter low mark 15 "
            f"underruns in {len(failing)} runs, first block in cycles {phases}, requests in {len(requests)} of 15 "
            f"cycles, {min(errors)} to {max(errors)} error blocks inside a packet (MAP_UNDERRUN), every block still "
            f"delivered in order, and with the design it fails in {design} runs; switch burst {burst}, low mark "
            f"{burst}: all whole with the design; the table check flags low 15 and passes {burst}")


def move_sweep(before, after, receive=None):
    marks = marks_by_rule(before, after, receive)
    for copy, owned in enumerate((before, after)):
        assert lane_excess(owned, marks[copy]) <= 16, (copy, marks[copy])
    failing = {}
    runs = 0
    for offset in range(CYCLES):
        for step, delay in enumerate(MOVE_DELAYS):
            far_phase = (offset + 4 * step) % CYCLES if receive else 0
            rockwood, streams, sink = run_move(before, after, marks, MOVE_START + offset, delay, receive, far_phase)
            tables = rockwood.slices[0].tables
            assert not tables.problems(0) and not tables.problems(1)
            assert not tables.switch_problems(0, 1), tables.switch_problems(0, 1)
            found = move_faults(rockwood, streams, sink)
            if found:
                failing[offset, delay, far_phase] = found
            runs += 1
    return marks, runs, failing


SPREAD = list(range(20, 30))
LANE = [4 * k for k in range(15)]
MOVES = {
    "end to start": ({0: list(range(45, 60)), 1: SPREAD}, {0: list(range(15)), 1: SPREAD}, None),
    "start to end": ({0: list(range(15)), 1: SPREAD}, {0: list(range(45, 60)), 1: SPREAD}, None),
    "2 slots end to start": ({0: [56, 57], 1: SPREAD}, {0: [0, 1], 1: SPREAD}, None),
    "lane 0 to lane 2": ({0: LANE, 1: [p + 1 for p in LANE[:10]]},
                         {0: [p + 2 for p in LANE], 1: [p + 1 for p in LANE[:10]]}, None),
    "lane 3 late to lane 1 early": ({0: [p + 3 for p in LANE[7:]], 1: [p + 2 for p in LANE[:10]]},
                                    {0: [p + 1 for p in LANE[:8]], 1: [p + 2 for p in LANE[:10]]}, None),
    "grow 50-59 to 0-19": ({0: list(range(50, 60)), 1: SPREAD}, {0: list(range(20)), 1: SPREAD}, None),
    "shrink 40-59 to 40-54": ({0: list(range(40, 60)), 1: SPREAD}, {0: list(range(40, 55)), 1: SPREAD}, None),
    "shrink 40-59 to 30-44": ({0: list(range(40, 60)), 1: [p - 10 for p in SPREAD]},
                              {0: list(range(30, 45)), 1: [p - 10 for p in SPREAD]}, None),
    "line port end to start, receive slots 0, 4 to 56": (
        {0: list(range(45, 60)), 1: SPREAD}, {0: list(range(15)), 1: SPREAD},
        {**{p: 0 for p in LANE}, **{p + 1: 1 for p in LANE[:10]}}),
    "line port end to start, receive slots 45 to 59": (
        {0: list(range(45, 60)), 1: SPREAD}, {0: list(range(15)), 1: SPREAD},
        {**{slot: 0 for slot in range(45, 60)}, **{slot: 1 for slot in SPREAD}}),
}


def test_moves_by_rule():
    summary = []
    failed = []
    for name, (before, after, receive) in MOVES.items():
        marks, runs, failing = move_sweep(before, after, receive)
        for (offset, delay, far_phase), found in failing.items():
            far = f", far end {far_phase} cycles into its round at cycle 0" if receive else ""
            failed.append(f"{name}: source from cycle {MOVE_START + offset}, request {delay} cycles later{far}: "
                          f"{found}")
        summary.append(f"{name} {marks[0][0][0]}-{marks[0][0][1]} then {marks[1][0][0]}-{marks[1][0][1]} "
                       f"({runs - len(failing)} of {runs} whole)")
    outcome = (f"moved client 0 beside a fixed 10-slot client, marks by the switch rules, source back to back from a "
               f"vacant start, first block and request at every cycle of the round: {'; '.join(summary)}")
    assert not failed, f"{outcome}; failing runs: {'; '.join(failed)}"
    return outcome


CASES = [
    ("steering to other lanes", test_steering),
    ("positions 48 to 59 across a switch", test_last_cycle_positions),
    ("5-bit rounds and the copy rule", test_round_aliasing),
    ("burst into a shared bank", test_shared_bank_burst),
    ("two line clients on the same receive slots", test_same_receive_slots),
    ("line port at +110 ppm with a misplaced marker", test_line_gaps_ppm),
    ("re-timer queue of 22", test_retimer_queue),
    ("re-timer read offset", test_transmit_offset),
    ("gap cycles hold the receive slot count", test_gap_holds_count),
    ("receive owner map copy from the far end", test_far_end_copy),
    ("resize with packets", test_resize),
    ("shrink with the source slowing down at R", test_shrink_at_switch),
    ("filling from empty on fully used lanes", test_fill_from_empty),
    ("bad tag, unprovisioned client, over-burst", test_errors),
    ("switch control and refusals", test_switch_control),
    ("burst bound of small clients", test_small_client_burst),
    ("over-burst at the edge of the window", test_window_edge),
    ("move from the end of the round to its start", test_move_underrun),
    ("every kind of move with marks by the switch rules", test_moves_by_rule),
]


def main():
    selected = sys.argv[1:]
    failed = 0
    begin = time.time()
    for name, case in CASES:
        if selected and not any(word in case.__name__ for word in selected):
            continue
        start = time.time()
        try:
            result = case()
            print(f"pass  {name} ({time.time() - start:.1f} s): {result}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name} ({time.time() - start:.1f} s): {type(error).__name__} {error}")
    print(f"{failed} failed, {time.time() - begin:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
