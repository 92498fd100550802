from dataclasses import dataclass

SLICE_COUNTERS = ("RX_MISPLACED", "RX_BAD_SYNC", "RX_BAD_TAG", "MAP_UNDERRUN", "MAP_LATE", "RT_LATE", "TX_BAD_SYNC")
CLIENT_COUNTERS = ("RX_BLOCKS", "DELETED", "INSERTED", "DROPPED", "TX_BLOCKS", "TX_ERRORS")
COUNTER_LIMIT = 0xFFFF_FFFF


@dataclass
class Options:
    clients: int = 8
    round_bits: int = 5

    # cycles by which the adapter decides ahead of the mapper read
    horizon: int = 2
    switch_latency: int = 3
    # transmit calendar behind the global one, in cycles
    transmit_offset: int = 3
    # a position this many rounds ahead of the mapper read is dropped
    read_ahead_limit: int = 4
    # "read" counts those rounds from the round of the mapper read, "horizon" from the round of the
    # adapter's horizon
    window_from: str = "read"
    # a position this many cycles or more past the horizon is dropped as well
    window_cycles: int = None

    map_queue_depth: int = 16
    map_queue_order: str = "read"
    # cycles from a decision until its entry can be written
    map_staging_delay: int = 0
    # cycles from a decision until its request to the queue, which takes a place or finds the queue full; None
    # takes the place at the decision
    map_queue_arrival: int = None
    # a mapper queue entry is late when its bank word is read in any round, not only in its own
    map_late_by_word: bool = False
    # mapper queue entries ordered by keys of this many bits (round and cycle), not by read cycle
    map_queue_key_bits: int = None
    # the mapper's send-side packet flag of a client: "stored" is the adapter's packet flag after the block of the
    # client's last written word read, "written" is set by a written start block and cleared by a written terminate,
    # "closing" is "stored" and also cleared at the client's first empty word after the adapter makes it vacant
    # outside a packet
    send_packet_flag: str = "stored"
    retimer_queue_depth: int = 22
    # a queue may write an entry in the cycle it arrives
    same_cycle_write: bool = True

    # "all" compares every assigned position with the marks, "copy" only those of the next position's copy,
    # "split" only those for the high mark, and inserts nothing while the next position is in a later copy
    # than the read point
    marks_fill: str = "all"
    # where a client without assigned positions starts: "read" just past the read point, "low" its low mark
    # positions past it
    vacant_start: str = "read"
    # where a client resumes after a cycle without a block of its own outside a packet, with its fill below the
    # low mark: "fill" where its fill has fallen to, "low" at its low mark past the read point, as a vacant client
    pause_start: str = "fill"
    # an idle block outside a packet is deleted when the fill is "above" the high mark, or at it or above ("high")
    delete_from: str = "above"
    # a client is vacant when its fill is 0 ("empty"), or only once a position has passed unassigned ("missed")
    vacant_when: str = "empty"
    # a low mark below this acts as this value for insertion, the hold of a pausing client and a vacant start
    low_least: int = 0

    retimer_steering: bool = True
    retimer_lookup_delay: int = None
    hold_on_gap: bool = True
    marker_repeats: int = 3
    far_end_copy: bool = True

    def lookup_delay(self):
        if self.retimer_lookup_delay is None:
            return self.switch_latency
        return self.retimer_lookup_delay


class Counters:
    def __init__(self, clients):
        self.slice = dict.fromkeys(SLICE_COUNTERS, 0)
        self.client = [dict.fromkeys(CLIENT_COUNTERS, 0) for _ in range(clients)]

    def count(self, name, client=None, amount=1):
        table = self.slice if client is None else self.client[client]
        table[name] = min(COUNTER_LIMIT, table[name] + amount)

    def total(self, name):
        return sum(table[name] for table in self.client)
