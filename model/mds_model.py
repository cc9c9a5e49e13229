#!/usr/bin/env python3
"""Bit-exact reference model of the mds slice, as seen at its ports and registers."""

import argparse
import sys

ETA_BINS = 16
PHI_BINS = 8
ROWS = 32
BANKS = 4
SLOTS = 2
TABLE_ENTRIES = 32
COUNTER_MAX = 0xFFFF
WINDOW_MASK = 0x1FFFFF
THRESHOLD_MASK = 0xFFFF
EVENT_NUMBER_MASK = 0x3FF

EMPTY_BIT = 62
LAST_BIT = 63
STORED_MASK = (1 << 52) - 1

# register map
WINDOW_ADDRESS = 0x080
THRESHOLD_ADDRESS = 0x084
STATUS_ADDRESS = 0x088
DROPPED_ADDRESS = 0x08C
UNMATCHED_ADDRESS = 0x090
EVENTS_ADDRESS = 0x094
STATUS_RESET_SEEN = 1 << 16
COUNTER_NAMES = {DROPPED_ADDRESS: "dropped", UNMATCHED_ADDRESS: "unmatched", EVENTS_ADDRESS: "events"}


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# word fields

def is_empty(word):
    return bool(field(word, EMPTY_BIT, 1))


def is_last(word):
    return bool(field(word, LAST_BIT, 1))


def cluster_word(energy, eta, phi, em_fraction=0, flags=0, reserved=0, empty=False, last=False):
    return ((energy & 0xFFFF) | (eta & 0x3FF) << 16 | (phi & 0x3FF) << 26
            | (em_fraction & 0xFF) << 36 | (flags & 0xFF) << 44 | (reserved & 0x3FF) << 52
            | int(empty) << EMPTY_BIT | int(last) << LAST_BIT)


def muon_word(curvature, eta, phi, reserved=0, empty=False, last=False):
    return ((curvature & 0xFFFF) | (eta & 0x3FF) << 16 | (phi & 0x3FF) << 26
            | (reserved & ((1 << 26) - 1)) << 36
            | int(empty) << EMPTY_BIT | int(last) << LAST_BIT)


def empty_last_word():
    return 1 << EMPTY_BIT | 1 << LAST_BIT


def with_last(word, last=True):
    word &= ~(1 << LAST_BIT)
    return word | int(last) << LAST_BIT


def cluster_energy(word):
    return field(word, 0, 16)


def word_eta(word):
    return field(word, 16, 10)


def word_phi(word):
    return field(word, 26, 10)


def candidate_word(stored, residual, bin_index, slot, event_number, last):
    return ((stored & STORED_MASK & ~0xFFFF) | (residual & 0xFFFF) | bin_index << 52
            | slot << 59 | (event_number & EVENT_NUMBER_MASK) << 60 | int(last) << 71)


def empty_candidate_word(event_number):
    return (event_number & EVENT_NUMBER_MASK) << 60 | 1 << 70 | 1 << 71


def set_event_number(candidate, event_number):
    return (candidate & ~(EVENT_NUMBER_MASK << 60)) | (event_number & EVENT_NUMBER_MASK) << 60


# binning

def bin_of(eta, phi):
    return eta >> 6, phi >> 7


def bank_of(eta_bin, phi_bin):
    return 2 * (eta_bin & 1) + (phi_bin & 1)


def row_of(eta_bin, phi_bin):
    return (eta_bin >> 1) << 2 | (phi_bin >> 1)


def bin_of_row(row, bank):
    return (row >> 2) << 1 | bank >> 1, (row & 3) << 1 | (bank & 1)


# propagation

def round_half_even_12(product):
    floor = product >> 12
    remainder = product & 0xFFF
    if remainder > 0x800 or (remainder == 0x800 and floor & 1):
        return floor + 1
    return floor


def phi_shift(curvature, factor):
    product = to_signed(curvature, 16) * (factor & 0xFFFF)
    return clamp(round_half_even_12(product), -1024, 1023)


def propagate(curvature, phi, factor):
    return clamp(phi + phi_shift(curvature, factor), 0, 1023)


def neighbourhood(eta, phi_depth):
    eta_bin, phi_bin = bin_of(eta, phi_depth)
    eta_base = clamp(eta_bin - 1 + field(eta, 5, 1), 0, ETA_BINS - 2)
    phi_base = clamp(phi_bin - 1 + field(phi_depth, 6, 1), 0, PHI_BINS - 2)
    return [(eta_base + i, phi_base + j) for i in (0, 1) for j in (0, 1)]


class Config:
    def __init__(self):
        self.table = [(0, 0)] * TABLE_ENTRIES
        self.window = 0
        self.threshold = 0

    def copy(self):
        other = Config()
        other.table = list(self.table)
        other.window = self.window
        other.threshold = self.threshold
        return other

    def entry_word(self, index):
        factor, deposit = self.table[index]
        return (deposit & 0xFFFF) << 16 | (factor & 0xFFFF)

    def set_entry_word(self, index, word):
        self.table[index] = (word & 0xFFFF, (word >> 16) & 0xFFFF)


class Event:
    """Clusters of one event stored by bin and slot."""

    def __init__(self):
        self.slots = {}

    def store(self, word):
        eta_bin, phi_bin = bin_of(word_eta(word), word_phi(word))
        for slot in range(SLOTS):
            key = (eta_bin, phi_bin, slot)
            if key not in self.slots:
                self.slots[key] = word & STORED_MASK
                return True
        return False


class Slice:
    """State that survives from one event to the next, cleared by a compute reset."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()
        self.event_number = 0
        self.dropped = 0
        self.unmatched = 0
        self.events = 0
        self.reset_seen = True

    def count(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))

    # one event through every unit

    def fill(self, cluster_words):
        event = Event()
        for word in cluster_words:
            if is_empty(word):
                continue
            if not event.store(word):
                self.count("dropped")
        return event

    def search(self, event, muon, window, table):
        factor, deposit = table[field(muon, 21, 5)]
        eta = word_eta(muon)
        phi_depth = propagate(field(muon, 0, 16), word_phi(muon), factor)
        best = None
        for eta_bin, phi_bin in neighbourhood(eta, phi_depth):
            bank = bank_of(eta_bin, phi_bin)
            for slot in range(SLOTS):
                stored = event.slots.get((eta_bin, phi_bin, slot))
                if stored is None:
                    continue
                distance = (word_eta(stored) - eta) ** 2 + (word_phi(stored) - phi_depth) ** 2
                if distance > window:
                    continue
                index = 2 * bank + slot
                if best is None or (distance, index) < best[:2]:
                    best = (distance, index, (eta_bin, phi_bin, slot))
        return (best[2], deposit) if best else (None, deposit)

    def update(self, event, muon_words, windows, tables):
        for muon, window, table in zip(muon_words, windows, tables):
            if is_empty(muon):
                continue
            key, deposit = self.search(event, muon, window, table)
            if key is None:
                self.count("unmatched")
                continue
            stored = event.slots[key]
            residual = max(cluster_energy(stored) - deposit, 0)
            event.slots[key] = (stored & ~0xFFFF) | residual

    def readout(self, event, thresholds):
        survivors = []
        position = 0
        for row in range(ROWS):
            for bank in range(BANKS):
                eta_bin, phi_bin = bin_of_row(row, bank)
                for slot in range(SLOTS):
                    stored = event.slots.get((eta_bin, phi_bin, slot))
                    if stored is None:
                        continue
                    threshold = thresholds(position)
                    position += 1
                    # from release 2.2 a residual of 0 never leaves, whatever the threshold
                    if cluster_energy(stored) >= max(threshold, 1):
                        survivors.append((stored, eta_bin << 3 | phi_bin, slot))
        number = self.event_number
        if not survivors:
            return [empty_candidate_word(number)]
        words = []
        for position, (stored, bin_index, slot) in enumerate(survivors):
            last = position == len(survivors) - 1
            words.append(candidate_word(stored, cluster_energy(stored), bin_index, slot, number, last))
        return words

    def run_event(self, cluster_words, muon_words, window_switch=None, threshold_switch=None, table_switch=None):
        """One event. A switch (k, value) applies value from the k-th muon or k-th valid slot on, and a
        table switch (k, index, word) writes that entry from the k-th muon on."""
        event = self.fill(cluster_words)

        objects = [i for i, word in enumerate(muon_words) if not is_empty(word)]
        windows = [self.config.window] * len(muon_words)
        if window_switch is not None:
            start, value = window_switch
            for position, i in enumerate(objects):
                if position >= start:
                    windows[i] = value
        tables = [self.config.table] * len(muon_words)
        if table_switch is not None:
            start, index, word = table_switch
            switched = self.config.copy()
            switched.set_entry_word(index, word)
            for position, i in enumerate(objects):
                if position >= start:
                    tables[i] = switched.table
        self.update(event, muon_words, windows, tables)

        def thresholds(position):
            if threshold_switch is not None and position >= threshold_switch[0]:
                return threshold_switch[1]
            return self.config.threshold

        words = self.readout(event, thresholds)
        if window_switch is not None:
            self.config.window = window_switch[1]
        if threshold_switch is not None:
            self.config.threshold = threshold_switch[1]
        if table_switch is not None:
            self.config.set_entry_word(table_switch[1], table_switch[2])
        self.event_number = (self.event_number + 1) & EVENT_NUMBER_MASK
        self.count("events")
        return words

    @staticmethod
    def stored_count(cluster_words):
        """Number of clusters that an event stores, without changing any state."""
        event = Event()
        for word in cluster_words:
            if not is_empty(word):
                event.store(word)
        return len(event.slots)

    # registers

    def read_register(self, address):
        if address < WINDOW_ADDRESS:
            return self.config.entry_word(address >> 2)
        return {
            WINDOW_ADDRESS: self.config.window,
            THRESHOLD_ADDRESS: self.config.threshold,
            STATUS_ADDRESS: STATUS_RESET_SEEN if self.reset_seen else 0,
            DROPPED_ADDRESS: self.dropped,
            UNMATCHED_ADDRESS: self.unmatched,
            EVENTS_ADDRESS: self.events,
        }[address]

    def write_register(self, address, value):
        if address < WINDOW_ADDRESS:
            self.config.set_entry_word(address >> 2, value)
        elif address == WINDOW_ADDRESS:
            self.config.window = value & WINDOW_MASK
        elif address == THRESHOLD_ADDRESS:
            self.config.threshold = value & THRESHOLD_MASK
        elif address == STATUS_ADDRESS:
            if value & STATUS_RESET_SEEN:
                self.reset_seen = False
        elif address in COUNTER_NAMES:
            # release 1.2: a write subtracts its data [15:0], saturating at 0
            name = COUNTER_NAMES[address]
            setattr(self, name, max(0, getattr(self, name) - (value & COUNTER_MAX)))

    def write_counter(self, address, value, counted):
        """A counter write and a count in the same clk cycle: the count is added after the
        subtraction, saturating at COUNTER_MAX."""
        self.write_register(address, value)
        if counted:
            self.count(COUNTER_NAMES[address])


def split_events(words):
    """Words grouped by event; an unfinished tail is returned separately."""
    events = []
    current = []
    for word in words:
        current.append(word)
        if is_last(word):
            events.append(current)
            current = []
    return events, current


def run(slice_state, cluster_words, muon_words):
    """Expected candidate words of whole events given as two streams."""
    cluster_events, _ = split_events(cluster_words)
    muon_events, _ = split_events(muon_words)
    words = []
    for clusters, muons in zip(cluster_events, muon_events):
        words.extend(slice_state.run_event(clusters, muons))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("clusters", help="file of cluster words, one hex word a line")
    parser.add_argument("muons", help="file of muon words, one hex word a line")
    parser.add_argument("--table", nargs=2, action="append", default=[], metavar=("INDEX", "WORD"),
                        help="table entry (hex), repeatable")
    parser.add_argument("--window", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0)
    arguments = parser.parse_args()

    def words(path):
        with open(path) as handle:
            return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]

    state = Slice()
    for index, word in arguments.table:
        state.config.set_entry_word(int(index, 0), int(word, 16))
    state.config.window = arguments.window & WINDOW_MASK
    state.config.threshold = arguments.threshold & THRESHOLD_MASK
    for word in run(state, words(arguments.clusters), words(arguments.muons)):
        print(f"{word:018x}")
    print(f"// dropped {state.dropped} unmatched {state.unmatched} events {state.events}", file=sys.stderr)


if __name__ == "__main__":
    main()
