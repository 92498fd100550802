from typing import NamedTuple

CYCLES = 15


class CalendarState(NamedTuple):
    phase: int
    round: int
    switch_round: int
    pending: bool
    copy: int


class CalendarController:
    def __init__(self, round_bits=5, lead=6, settle=5):
        self.round_bits = round_bits
        self.modulus = 1 << round_bits
        self.lead = lead
        self.settle = settle
        self.cycle = 0
        self.history = [CalendarState(0, 0, 0, False, 0)]
        self.requested = None
        self.switch_round_absolute = None
        self.refused = False
        self.accepted = []

    @property
    def current(self):
        return self.history[self.cycle]

    def view(self, cycle):
        if cycle < 0:
            return CalendarState(cycle % CYCLES, cycle // CYCLES, 0, False, 0)
        return self.history[cycle]

    def busy(self):
        return self.current.pending or self.requested is not None

    def select_copy(self, state, round_absolute):
        distance = (round_absolute - state.switch_round) % self.modulus
        if state.pending and distance < self.modulus // 2:
            return state.copy ^ 1
        return state.copy

    def request(self):
        # a request in the last cycle of pending still sees pending set
        if self.busy():
            self.refused = True
            return False
        self.requested = self.current.round + self.lead
        self.accepted.append((self.cycle, self.requested))
        return True

    def advance(self):
        state = self.current
        switch_round = state.switch_round
        pending = state.pending
        copy = state.copy
        cycle = self.cycle + 1
        round_absolute = cycle // CYCLES

        if self.requested is not None:
            self.switch_round_absolute = self.requested
            switch_round = self.requested % self.modulus
            pending = True
            self.requested = None
        elif pending and cycle % CYCLES == 0 and round_absolute == self.switch_round_absolute + self.settle:
            pending = False
            copy ^= 1

        self.history.append(CalendarState(cycle % CYCLES, round_absolute, switch_round, pending, copy))
        self.cycle = cycle
