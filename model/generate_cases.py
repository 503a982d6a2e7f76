#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fcp_model as model  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# COMMAND CODES
HEADER = 0x01
INSERT = 0x02
UPDATE = 0x03
WAIT = 0x04
DRAIN = 0x05
RING_FRAME = 0x06
MODE = 0x08
CORE_RESET = 0x09
CORE_RELEASE = 0x0A
RING_RESET = 0x0B
CHECK_GROUP = 0x0C
RELEASE_UNPINS = 0x0D
MEASURE = 0x0E
CHECK_RELEASED = 0x0F
ACKNOWLEDGE = 0x10
EXPECT_REQUEST = 0x11
HOLD_ACKNOWLEDGE = 0x12
RELEASE_ACKNOWLEDGE = 0x13
LATENCY = 0x14
WATCH_UPDATES = 0x15
MARK = 0x16
CHECK_REQUESTS_DONE = 0x17
SYNC = 0x18
MEET = 0x19
CHECK_INSIDE = 0x1A
LATENCY_START = 0x1B
THRESHOLD = 0x1C
END = 0xFF

# HEADER EXPECTATIONS
EXACT = 0
MONOTONIC = 1
FIXED = 2

# MODE SELECTORS
DSC_READY = 1
HOLD_UNPINS = 2
UNPIN_DELAY = 3
ACK_DELAY = 4
CREDIT_DELAY = 5
HEADER_GAPS = 6
RESET_PULSES = 7
SPACING = 8
UPD_READY_STRICT = 9
HOLD_CREDITS = 10
CREDIT_SPACING = 11
LOCK_LIMIT = 12

# THRESHOLD FLAGS
SETTLING = 1

# LATENCY FLAGS
LATENCY_FIGURE = 1
RELEASE_ONE_MORE = 2
BEHIND_RELEASE = 4

# WAIT FLAGS
PLAIN = 1

# UPDATE FLAGS
UNORDERED = 1

# HEADER AND INSERT TAGS
TAGGED = 0x40
AFTER_INSERT = 0x80

# RING FRAME FLAGS
CHECK_DATA = 1
CUT_SHORT = 2
NO_GAP = 4
ANY_TIME = 8

# Inserts are taken as settled after this many cycles with no header, since
# the interface bounds an insert's wait only by the lookups that occupy its bank.
SETTLE_CYCLES = 128
# Unpins of released descriptors have reached the tracker after this many
# cycles with no header.
UNPIN_CYCLES = 100
# A setting crosses to the core and a flush with its 256-set sweep ends well
# within this time, for which the interface gives no figure.
SETTING_CYCLES = 2500
# Status registers are at most 1 us old, which is 1063 cycles.
STATUS_CYCLES = 1200
# Lookups and inserts of one bank are accepted this far apart, so that they
# reach the bank at least 16 cycles apart: an insert reaches it within 16
# cycles of acceptance and a lookup within 12.
BANK_SPACING = 32

HIT = 1 << 20
MISS = 0

# CONTROL bits that a revision stores and reads back
CONTROL_STORED = {"base": 0, "eco2": model.THRESHOLD_MASK << model.THRESHOLD_SHIFT}


def result(hit, context):
    return (HIT | context) if hit else MISS


class Scenario:
    def __init__(self, name, seed_value, revision="base"):
        self.name = name
        self.revision = revision
        self.random = random.Random(seed_value)
        self.keys = []
        self.key_index = {}
        self.commands = []
        self.headers = 0
        self.engine = model.Engine(threshold=0 if revision == "eco2" else None)
        self.control = 0
        self.threshold_settling = False
        self.pending = {}
        self.uncertain = {}
        self.last_insert = {}
        self.flush = None
        self.ambiguity = 0
        self.tracking = False
        self.expect_requests = False
        self.held = []
        self.hold_unpins = False
        self.used_contexts = set()
        self.spaced = False
        self.bounded = {}

    @property
    def table(self):
        return self.engine.table

    @property
    def seed(self):
        return self.engine.seed

    # KEYS AND CONTEXTS

    def new_key(self, want=None):
        while True:
            key = self.random.getrandbits(model.KEY_BITS)
            if key in self.key_index:
                continue
            if want is not None and not want(model.bank_and_set(key, self.seed)):
                continue
            self.key_index[key] = len(self.keys)
            self.keys.append(key)
            return key

    def spread_keys(self, count, bank=None):
        """Keys of which no three share a set, so no insert among them evicts."""
        used = {}
        keys = []
        while len(keys) < count:
            key = self.random.getrandbits(model.KEY_BITS)
            index = model.bank_and_set(key, self.seed)
            if bank is not None and index[0] != bank:
                continue
            if used.get(index, 0) >= 2 or key in self.key_index:
                continue
            used[index] = used.get(index, 0) + 1
            self.key_index[key] = len(self.keys)
            self.keys.append(key)
            keys.append(key)
        return keys

    def empty_set_keys(self, count):
        """Keys each in a set of its own that holds no valid way yet."""
        taken = set()
        keys = []
        while len(keys) < count:
            key = self.new_key(want=lambda index: index not in taken and not any(
                way.valid for way in self.table._ways(index)))
            taken.add(model.bank_and_set(key, self.seed))
            keys.append(key)
        return keys

    def keys_in_every_bank(self, per_bank, tries=20000):
        """per_bank keys in each bank, each in a set of its own.

        The search is bounded, so a seed that crowds the keys into a few sets
        stops the generator instead of producing a case that can't spread.
        """
        found = {bank: [] for bank in range(4)}
        taken = set()
        for _ in range(tries):
            key = self.random.getrandbits(model.KEY_BITS)
            index = model.bank_and_set(key, self.seed)
            if key in self.key_index or index in taken or len(found[index[0]]) >= per_bank:
                continue
            taken.add(index)
            found[index[0]].append(key)
            self.key_index[key] = len(self.keys)
            self.keys.append(key)
            if all(len(keys) == per_bank for keys in found.values()):
                return found
        short = [bank for bank, keys in found.items() if len(keys) < per_bank]
        raise AssertionError("seed %08x leaves banks %s short of %d keys in sets of their own"
                             % (self.seed, short, per_bank))

    def free_set_keys(self, count, bank):
        """Keys of one bank, each in a set of its own that holds no valid way yet."""
        taken = set()
        keys = []
        while len(keys) < count:
            key = self.new_key(want=lambda index: index[0] == bank and index not in taken and not any(
                way.valid for way in self.table._ways(index)))
            taken.add(model.bank_and_set(key, self.seed))
            keys.append(key)
        return keys

    def new_context(self):
        while True:
            context = self.random.randrange(1, 1 << 20)
            if context not in self.used_contexts:
                self.used_contexts.add(context)
                return context

    # COMMANDS

    def emit(self, code, flags=0, a=0, b=0, c=0, d=0, e=0):
        word = (code << 120) | (flags << 112) | (a << 96) | (b << 64) | (c << 32) | (d << 16) | e
        self.commands.append(word)

    def header(self, key, group=0, after_insert=False, held=0):
        """Queue a header and write the outcomes that the interface allows.

        held names a flush that may find the header waiting for a lookup
        credit, so that the header is looked up after it in the cleared table.
        """
        index = model.bank_and_set(key, self.seed)
        if self.spaced and key in self.pending:
            raise AssertionError("a spaced lookup while an insert is unsettled")
        if after_insert:
            self.pending.pop(key, None)
        bounded = self.bounded.get(key)
        if bounded is not None and self.headers - bounded[0] > bounded[1]:
            self.pending.pop(key, None)
            del self.bounded[key]
        self.last_insert.pop(index, None)
        hit, context = self.engine.lookup(key)
        now = result(hit, context)
        flags, old, new, ambiguity = EXACT, now, now, 0
        if key in self.pending:
            old, ambiguity, inserts = self.pending[key]
            if inserts > 1:
                raise AssertionError("a lookup between two unsettled inserts of one key")
            flags, new = MONOTONIC, now
        elif key in self.uncertain:
            ambiguity, present, settled = self.uncertain[key]
            flags, old, new = FIXED if settled else MONOTONIC, present, MISS
        elif self.flush is not None:
            old_table, old_seed, ambiguity = self.flush
            before_hit, before_context = old_table.lookup(key, old_seed)
            if before_hit:
                flags, old, new = MONOTONIC, result(True, before_context), MISS
        if held and flags == EXACT and hit:
            flags, old, new, ambiguity = MONOTONIC, now, MISS, held
        if old == new:
            flags, ambiguity = EXACT, 0
        if self.spaced:
            flags |= TAGGED | (index[0] << 4)
        if after_insert:
            flags |= AFTER_INSERT
        self.emit(HEADER, flags, self.key_index[key], old, new, ambiguity, group)
        self.headers += 1
        if self.tracking:
            self.track(old if flags == EXACT else None)
        return self.headers - 1

    def track(self, outcome):
        """Follow a header through the settled engine model while it is exact."""
        if outcome is None:
            raise AssertionError("an ambiguous lookup inside a tracked phase")
        requests = len(self.engine.requests)
        released = len(self.engine.descriptors)
        self.engine.track(bool(outcome & HIT), outcome & 0xFFFFF, self.headers - 1)
        if self.expect_requests:
            for operation, context in self.engine.requests[requests:]:
                self.emit(EXPECT_REQUEST, 0, 0, (operation << 20) | context)
        self.collect(released)

    def collect(self, released):
        for _, _, context, pinned in self.engine.descriptors[released:]:
            if pinned:
                self.held.append(context)

    def settle_unpins(self, count=None):
        count = len(self.held) if count is None else count
        released = len(self.engine.descriptors)
        for context in self.held[:count]:
            self.engine.update(2, context)
        self.held = self.held[count:]
        self.collect(released)

    def check_released(self):
        self.emit(CHECK_RELEASED, 0, 0, len(self.engine.descriptors))

    def hold_acknowledge(self, context):
        self.emit(HOLD_ACKNOWLEDGE, 0, 0, context)
        self.engine.held_acknowledges.add(context)

    def release_acknowledge(self, context):
        self.emit(RELEASE_ACKNOWLEDGE, 0, 0, context)
        released = len(self.engine.descriptors)
        self.engine.acknowledge(context)
        self.collect(released)

    def spurious_acknowledge(self, context):
        self.emit(ACKNOWLEDGE, 0, 0, context)
        self.engine.acknowledge(context)

    def insert(self, key, context, flags=0):
        before = result(*self._peek(key))
        index = model.bank_and_set(key, self.seed)
        ways = self.table._ways(index)
        full = all(w.usable() for w in ways) and not any(w.usable() and w.key == key for w in ways)
        if self.spaced:
            if any(way.key in self.uncertain for way in ways):
                raise AssertionError("a spaced insert into a set whose contents are uncertain")
            self.engine.insert(key, context)
            self.last_insert[index] = key
            self.emit(INSERT, flags | TAGGED | (index[0] << 4), self.key_index[key], context)
            return
        if full:
            for way in ways:
                if way.key != self.last_insert.get(index) and way.key not in self.uncertain:
                    self.ambiguity += 1
                    self.uncertain[way.key] = (self.ambiguity, result(True, way.context), False)
        self.uncertain.pop(key, None)
        self.engine.insert(key, context)
        if key in self.pending:
            old, ambiguity, inserts = self.pending[key]
            self.pending[key] = (old, ambiguity, inserts + 1)
        else:
            self.ambiguity += 1
            self.pending[key] = (before, self.ambiguity, 1)
        self.last_insert[index] = key
        if all(w.usable() and w.key not in self.uncertain for w in ways):
            for other in [k for k in self.uncertain if model.bank_and_set(k, self.seed) == index]:
                del self.uncertain[other]
        self.emit(INSERT, flags, self.key_index[key], context)

    def bounded_insert(self, key, context, bound):
        """An insert that every header accepted bound cycles after it must see.

        No other insert waits, so upd_ready is 1 and the insert is taken in
        the cycle after the header before it. Headers are taken at most one
        per cycle, so the header bound + 1 places after that one comes at
        least bound cycles after the insert.
        """
        if self.pending or self.spaced:
            raise AssertionError("a bounded insert behind unsettled inserts or in spaced mode")
        self.insert(key, context)
        self.bounded[key] = (self.headers - 1, bound)

    def _peek(self, key):
        for way in self.table._ways(model.bank_and_set(key, self.seed)):
            if way.usable() and way.key == key:
                return True, way.context
        return False, 0

    def update(self, operation, context, key=0):
        """An unpin or an unknown operation that processing would not send."""
        if operation == 1:
            raise AssertionError("inserts go through insert()")
        released = len(self.engine.descriptors)
        self.engine.update(operation, context)
        self.collect(released)
        self.emit(UPDATE, 0, self.key_index.get(key, 0), operation, context)

    def settle_inserts(self):
        self.pending = {}
        self.bounded = {}
        self.flush = None
        for key, (ambiguity, present, _) in self.uncertain.items():
            self.uncertain[key] = (ambiguity, present, True)

    def wait(self, cycles):
        self.emit(WAIT, 0, cycles)
        if cycles >= SETTING_CYCLES:
            self.threshold_settled()
        if cycles >= SETTLE_CYCLES:
            self.settle_inserts()
        if cycles >= UNPIN_CYCLES and not self.hold_unpins:
            self.settle_unpins()

    def pause(self, cycles):
        self.emit(WAIT, PLAIN, cycles)

    def sync(self, header):
        self.emit(SYNC, 0, header)

    def drain(self):
        self.emit(DRAIN)
        if not self.hold_unpins:
            self.settle_unpins()

    def mode(self, selector, value):
        self.emit(MODE, 0, selector, value)
        if selector == HOLD_UNPINS:
            self.hold_unpins = bool(value)

    def release_unpins(self, count=0):
        self.emit(RELEASE_UNPINS, 0, count)
        self.settle_unpins(None if count == 0 else count)

    def mark(self, phase):
        self.emit(MARK, 0, phase)

    def spacing(self, on):
        """Lookups and inserts taken one bank at a time, each alone in its bank."""
        self.wait(SETTLE_CYCLES)
        self.spaced = on
        self.emit(MODE, 0, SPACING, BANK_SPACING if on else 0)

    def meet(self, context, offset):
        """An unpin of context and its acknowledge offset cycles after it."""
        self.emit(MEET, 0, 0, context, 0, offset & 0xFFFF)
        released = len(self.engine.descriptors)
        if offset <= 0:
            self.engine.acknowledge(context)
            self.engine.update(2, context)
        else:
            self.engine.update(2, context)
            self.engine.acknowledge(context)
        self.collect(released)

    def release_unpins_of(self, context):
        self.emit(RELEASE_UNPINS, 1, 0, context)
        released = len(self.engine.descriptors)
        count = self.held.count(context)
        self.held = [held for held in self.held if held != context]
        for _ in range(count):
            self.engine.update(2, context)
        self.collect(released)

    def check_inside(self, least):
        self.emit(CHECK_INSIDE, 0, 0, least)

    def small_keys(self, per_set):
        """Small keys, per_set of them in every set of every bank under the current seed.

        The hash is linear in the key for a fixed seed, so the bank and set of
        a small key come from the columns of its set bits.
        """
        offset = model.hash_value(0, self.seed)
        columns = [model.hash_value(1 << bit, self.seed) for bit in range(24)]
        found = {}
        candidate = 0
        while len(found) < 4 * 256 or min(len(keys) for keys in found.values()) < per_set:
            candidate += 1
            value = offset
            for bit in range(candidate.bit_length()):
                if (candidate >> bit) & 1:
                    value ^= columns[bit]
            index = (value & 0x3, (value >> 2) & 0xFF)
            keys = found.setdefault(index, [])
            if len(keys) < per_set and candidate not in self.key_index:
                keys.append(candidate)
        for index, keys in found.items():
            for key in keys:
                if model.bank_and_set(key, self.seed) != index:
                    raise AssertionError("linear hash disagrees with the model")
                self.key_index[key] = len(self.keys)
                self.keys.append(key)
        return found

    # RING

    def ring_frame(self, first_byte, data=0, flags=0, expected=0, mask=0xFFFFFFFF):
        self.emit(RING_FRAME, flags, first_byte, data, expected, mask >> 16, mask & 0xFFFF)

    def ring_write(self, hop, data, flags=0):
        self.ring_frame((0b01 << 6) | hop, data, flags)
        if hop == 1:
            self.change_seed(data)
        if hop == 2:
            self.write_control(data)

    def write_control(self, data):
        """CONTROL as the ring stores it, and the threshold on its way to the core in eco2."""
        self.control = data & CONTROL_STORED[self.revision]
        released = len(self.engine.descriptors)
        self.engine.write_control(data)
        self.collect(released)
        if self.engine.tracker.threshold is not None:
            self.emit(THRESHOLD, SETTLING, 0, self.engine.tracker.threshold)
            self.threshold_settling = True

    def threshold_settled(self):
        if self.threshold_settling:
            self.emit(THRESHOLD, 0, 0, self.engine.tracker.threshold)
            self.threshold_settling = False

    def ring_reset(self):
        """Ring registers back to their defaults, while the core keeps its settings."""
        self.emit(RING_RESET, 0, 3)
        self.control = 0

    def reset_core(self):
        """A core reset of a drained engine; the reload brings the ring's settings back."""
        if self.hold_unpins or self.pending or self.flush is not None:
            raise AssertionError("a core reset with unpins held or inserts unsettled")
        self.emit(CORE_RESET, 0, 200)
        self.engine.core_reset()
        self.engine.descriptors = []
        self.uncertain, self.last_insert, self.held = {}, {}, []
        self.emit(CORE_RELEASE)
        if self.engine.tracker.threshold is not None:
            self.engine.tracker.threshold = self.control >> model.THRESHOLD_SHIFT
            self.emit(THRESHOLD, 0, 0, self.engine.tracker.threshold)

    def ring_read(self, hop, expected, mask=0xFFFFFFFF, flags=0):
        self.ring_frame(hop, 0, flags | CHECK_DATA, expected, mask)

    def change_seed(self, seed):
        if seed == self.seed:
            return
        self.ambiguity += 1
        old_seed = self.seed
        self.flush = (self.engine.write_seed(seed), old_seed, self.ambiguity)
        self.pending = {}
        self.uncertain = {}
        self.last_insert = {}

    def read_status(self):
        """Status registers after the engine has drained, with every count back at 0."""
        self.wait(STATUS_CYCLES)
        self.ring_read(3, self.table.parity_errors & 0xFFFF)
        self.read_dropped()
        self.ring_read(5, 0x01 | (model.TRACKER_ENTRIES << 8), 0x3F03)

    def read_dropped(self):
        self.ring_read(4, self.engine.dropped())

    def read_free_entries(self):
        """STATE with the tracker entries that are empty or at count 0."""
        self.wait(STATUS_CYCLES)
        free = sum(1 for entry in self.engine.tracker.entries if not entry.used or entry.count == 0)
        self.ring_read(5, 0x01 | (free << 8), 0x3F01)

    # OUTPUT

    def write(self):
        self.emit(END)
        banner = "// generated by model/generate_cases.py, do not edit\n"
        files = {
            self.name + "_keys.hex": banner + "".join("%x\n" % key for key in self.keys),
            self.name + ".hex": banner + "".join("%032x\n" % word for word in self.commands),
        }
        for name, text in files.items():
            path = os.path.join(OUTPUT, name)
            if CHECK_ONLY:
                if not os.path.exists(path) or open(path).read() != text:
                    STALE.append(name)
                continue
            os.makedirs(OUTPUT, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)


def fill(scenario, keys, contexts=None):
    contexts = contexts if contexts is not None else {}
    for key in keys:
        contexts[key] = contexts.get(key) or scenario.new_context()
        scenario.insert(key, contexts[key])
    scenario.wait(SETTLE_CYCLES)
    return contexts


# RUNS

def workload():
    s = Scenario("workload", 101)
    stored = s.spread_keys(320)
    misses = [s.new_key() for _ in range(80)]
    fill(s, stored)
    s.mode(UNPIN_DELAY, (24 << 16) | 4)
    s.mode(ACK_DELAY, (12 << 16) | 3)
    s.mode(CREDIT_DELAY, 4)
    # About one header in twelve starts a new pin: hot flows keep their
    # entries, and cold flows and late inserts take zero-count ones.
    hot = stored[:20]
    cold = stored[20:]
    late_inserts = {}
    total = 10000
    start, end = 2000, total - 1
    s.emit(MEASURE, 1, start, end)
    for number in range(total):
        draw = s.random.random()
        if draw < 0.92:
            key = s.random.choice(hot)
        elif draw < 0.98:
            key = s.random.choice(cold)
        else:
            key = s.random.choice(misses)
            if key not in late_inserts and len(late_inserts) < 12 and number < total - 400:
                late_inserts[key] = number + s.random.randrange(20, 200)
        s.header(key)
        for late_key, due in list(late_inserts.items()):
            if due == number:
                s.insert(late_key, s.new_context())
    s.drain()
    s.wait(SETTLE_CYCLES)
    for key in late_inserts:
        s.header(key)
    s.drain()
    s.read_status()
    s.write()


def latency():
    s = Scenario("latency", 102)
    keys = s.spread_keys(60)
    contexts = fill(s, keys)
    s.mode(ACK_DELAY, (6 << 16) | 6)
    s.mode(HOLD_UNPINS, 1)
    s.tracking = True
    s.expect_requests = True
    for key in keys[:24]:
        s.header(key)
        s.pause(UNPIN_CYCLES)
    s.mark(1)
    for key in keys[24:30]:
        s.header(key)
        s.header(key)
        s.pause(UNPIN_CYCLES)
    for key in keys[30:34]:
        for _ in range(4):
            s.header(key)
        s.header(keys[0])
        s.pause(UNPIN_CYCLES)

    # Every entry in use, three of them brought to count 0 out of entry order
    s.mark(2)
    for key in keys[34:48]:
        s.header(key)
        s.pause(UNPIN_CYCLES)
    for key in (keys[40], keys[7], keys[22]):
        s.release_unpins_of(contexts[key])
    s.pause(UNPIN_CYCLES)
    for key in keys[48:51]:
        s.header(key)
        s.pause(UNPIN_CYCLES)

    s.mark(3)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.wait(UNPIN_CYCLES)
    for key in keys[51:60]:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)
    s.emit(LATENCY, LATENCY_FIGURE | RELEASE_ONE_MORE, 0, 12)
    s.read_status()
    s.write()


def tracker_full():
    s = Scenario("tracker_full", 103)
    keys = s.spread_keys(100, bank=0)
    misses = [s.new_key(want=lambda index: index[0] == 0) for _ in range(20)]
    pinned, waiting, late = keys[:48], keys[48:70], list(keys[70:100])
    fill(s, keys[:70])
    s.mode(HOLD_UNPINS, 1)
    s.tracking = True
    s.expect_requests = True
    for key in pinned:
        s.header(key)
    s.wait(300)
    s.emit(CHECK_REQUESTS_DONE)
    s.expect_requests = False
    s.mark(1)
    flood = []
    for number in range(400):
        draw = s.random.random()
        if number < 40 or draw < 0.6:
            flood.append(s.random.choice(pinned))
        elif draw < 0.8:
            flood.append(s.random.choice(misses))
        else:
            flood.append(s.random.choice(waiting))
    first_new = next(n for n, key in enumerate(flood) if key in waiting)
    released = len(s.engine.descriptors)
    for number, key in enumerate(flood):
        s.header(key)
        if number % 13 == 0 and late:
            s.insert(late.pop(0), s.new_context(), UNORDERED)
    s.pause(800)
    if len(s.engine.descriptors) != released + first_new:
        raise AssertionError("the flood should stop at its first new context")
    s.check_released()
    # The flood is on one bank, so its lookup credits end the intake before
    # the window is full: the stalled hit and at least 14 headers after it.
    s.check_inside(15)
    s.mark(2)
    s.emit(WATCH_UPDATES, 4)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.tracking = False
    s.drain()
    s.emit(WATCH_UPDATES, 2)
    s.wait(SETTLE_CYCLES)
    for key in keys[70:100]:
        s.header(key)
    s.drain()

    # Every entry is in use and at count 0, so each new context reuses one and
    # its pin follows the release of that entry's old context. The headers are
    # spaced so that banks, tracker and credits are idle when each arrives.
    s.mark(3)
    fresh = s.empty_set_keys(12)
    fill(s, fresh)
    s.emit(LATENCY_START)
    for key in fresh:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.drain()
    s.emit(LATENCY, LATENCY_FIGURE | BEHIND_RELEASE, 0, 12, len(fresh))
    s.read_status()
    s.write()


def new_contexts():
    s = Scenario("new_contexts", 104)
    keys = s.spread_keys(360)
    fill(s, keys)
    s.mode(ACK_DELAY, (4 << 16) | 4)
    s.mode(CREDIT_DELAY, 3)
    s.mode(UNPIN_DELAY, (3 << 16) | 3)
    s.tracking = True
    s.expect_requests = True
    for key in keys[:10]:
        s.header(key)
    s.wait(200)
    for key in [keys[10], keys[11], keys[5], keys[0], keys[12], keys[1], keys[13]]:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)

    s.mark(1)
    empty = sum(1 for entry in s.engine.tracker.entries if not entry.used)
    filler = s.empty_set_keys(empty)
    burst = s.empty_set_keys(40)
    fill(s, filler + burst)
    for key in filler:
        s.header(key)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)

    # The cache holds its credits back while new contexts arrive back to back,
    # each reusing an entry at count 0 with a release and a pin. Unpins are
    # held, so the entries taken follow from arrival order alone.
    s.mark(2)
    s.mode(HOLD_UNPINS, 1)
    s.mode(CREDIT_DELAY, 20)
    s.mode(HOLD_CREDITS, 1)
    requests = len(s.engine.requests)
    released = len(s.engine.descriptors)
    for key in burst:
        s.header(key)
    s.pause(400)
    sent = s.engine.requests[requests:requests + model.REQUEST_CREDITS]
    pinned = {context for operation, context in sent if operation == model.PIN}
    waiting = next(n for n, descriptor in enumerate(s.engine.descriptors[released:])
                   if descriptor[2] not in pinned)
    s.emit(CHECK_RELEASED, 0, 0, released + waiting)
    s.emit(CHECK_REQUESTS_DONE, 0, 0, len(s.engine.requests) - requests - model.REQUEST_CREDITS)

    # Credits come back one at a time, so the engine sends each request at
    # the edge of zero credits while release and pin pairs wait.
    s.mode(CREDIT_SPACING, 5)
    s.mode(HOLD_CREDITS, 0)
    s.pause(800)
    s.check_released()
    s.emit(CHECK_REQUESTS_DONE)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()
    s.mode(CREDIT_SPACING, 0)
    s.mode(CREDIT_DELAY, 3)
    s.tracking = False

    s.mark(3)
    first = s.headers
    for key in keys[20:360]:
        s.header(key)
    s.emit(MEASURE, 0, first + 100, s.headers - 1, (400 << 16) | 510)
    s.drain()
    s.read_status()
    s.write()


def inserts():
    s = Scenario("inserts", 105)
    a = s.new_key()
    first_set = model.bank_and_set(a, s.seed)
    b, c = (s.new_key(want=lambda index: index == first_set) for _ in range(2))
    p1 = s.new_key(want=lambda index: index != first_set)
    second_set = model.bank_and_set(p1, s.seed)
    p2, p3, p4 = (s.new_key(want=lambda index: index == second_set) for _ in range(3))
    e = s.new_key(want=lambda index: index not in (first_set, second_set))
    third_set = model.bank_and_set(e, s.seed)
    f, g = (s.new_key(want=lambda index: index == third_set) for _ in range(2))
    h = s.new_key(want=lambda index: index not in (first_set, second_set, third_set))

    s.mark(1)
    s.insert(a, s.new_context())
    s.insert(b, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (a, b, a, b):
        s.header(key)
    s.wait(SETTLE_CYCLES)
    s.insert(c, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (c, a, b, c, a, b):
        s.header(key, group=1)
    s.drain()
    s.emit(CHECK_GROUP, 0, 0, 4, 0, 0, 1)

    s.mark(2)
    s.insert(p1, s.new_context())
    s.wait(SETTLE_CYCLES)
    s.insert(p2, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (p2, p1):
        s.header(key)
    s.wait(SETTLE_CYCLES)
    s.insert(p3, s.new_context())
    s.insert(p4, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (p1, p2, p3, p4, p3, p4):
        s.header(key)
    s.wait(SETTLE_CYCLES)

    s.mark(3)
    s.insert(e, s.new_context())
    s.insert(e, s.new_context())
    s.insert(e, s.new_context())
    s.wait(SETTLE_CYCLES)
    s.header(e)
    s.wait(SETTLE_CYCLES)
    s.insert(f, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (e, f, e, f):
        s.header(key)
    s.wait(SETTLE_CYCLES)
    s.insert(g, s.new_context())
    s.insert(g, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (g, e, f, g, e, f):
        s.header(key, group=2)
    s.drain()
    s.emit(CHECK_GROUP, 0, 0, 4, 0, 0, 2)

    s.mark(4)
    s.insert(h, s.new_context())
    for _ in range(40):
        s.header(h)
    s.wait(SETTLE_CYCLES)
    s.header(h)
    s.drain()

    s.mark(5)
    s.mode(DSC_READY, 2)
    for number in range(300):
        s.header((a, p3, p4, e, g, h)[number % 6])
    s.pause(600)
    s.mode(DSC_READY, 1)
    s.drain()

    s.mark(6)
    s.mode(DSC_READY, 0)
    s.ring_write(1, 0x6A09E667)
    s.wait(SETTING_CYCLES)
    insert_effect(s)

    s.mark(7)
    s.spacing(True)
    s.mode(UPD_READY_STRICT, 1)
    lru_cases(s)
    s.mode(UPD_READY_STRICT, 0)
    s.spacing(False)

    s.mark(8)
    s.ring_write(1, 0xBB67AE85)
    s.wait(SETTING_CYCLES)
    s.spacing(True)
    lru_sweep(s)
    s.spacing(False)
    s.drain()
    s.read_status()
    s.write()


def insert_effect(s):
    """An insert alone in its bank is seen by a lookup taken 16 cycles after it."""
    s.mode(UPD_READY_STRICT, 1)
    first = s.new_key()
    index = model.bank_and_set(first, s.seed)
    second, third = (s.new_key(want=lambda other: other == index) for _ in range(2))
    for key in (first, first, second, third):
        s.insert(key, s.new_context())
        s.emit(WAIT, 0, 0)
        s.header(key, after_insert=True)
        s.wait(SETTLE_CYCLES)
    s.mode(UPD_READY_STRICT, 0)


def lru_cases(s):
    """Replacement after lookups and inserts of one set, each alone in its bank."""
    cases = [
        "ia ib la ic lb la lc",
        "ia ib lb ic la lb lc",
        "ia ib lx ic la lb lc",
        "ia ib ia ic la lb lc",
        "ia ib la lb la ic la lb lc",
        "ia ib ic id la lb lc ld",
        "ia ib lb la ic ib la lb lc",
    ]
    used = set()
    for case in cases:
        first = s.new_key(want=lambda index: index[0] == 1 and index not in used)
        index = model.bank_and_set(first, s.seed)
        used.add(index)
        keys = {"a": first}
        for step in case.split():
            name = step[1]
            if name not in keys:
                keys[name] = s.new_key(want=lambda other: other == index)
            if step[0] == "i":
                s.insert(keys[name], s.new_context())
            else:
                s.header(keys[name])


def lru_sweep(s):
    """Every set of every bank through a replacement order that reveals a stale bit.

    Rounds take the sets one bank after the other, so each set's turn follows
    another set's turn in its bank. Keys A and B fill the set, a hit on A
    makes B least recent, C replaces B, and D replaces A; lookups between
    the rounds show which way each insert took.
    """
    found = s.small_keys(4)
    ascending = list(range(256))
    descending = ascending[::-1]

    def turn(position, order, lookup):
        for number in order:
            for bank in range(4):
                key = found[(bank, number)][position]
                if lookup:
                    s.header(key)
                else:
                    s.insert(key, s.new_context())

    turn(0, ascending, False)
    turn(1, ascending, False)
    turn(0, ascending, True)
    turn(2, ascending, False)
    turn(1, ascending, True)
    turn(3, descending, False)
    turn(0, ascending, True)
    turn(2, ascending, True)


def update_split():
    s = Scenario("update_split", 106)
    update_split_phases(s)
    s.write()


def update_split_phases(s):
    hot = s.spread_keys(40, bank=1)
    late = s.spread_keys(8, bank=1)
    fill(s, hot)
    s.mode(UNPIN_DELAY, (6 << 16) | 2)
    s.mode(CREDIT_DELAY, 3)
    s.mode(ACK_DELAY, (8 << 16) | 3)
    total = 3000
    s.emit(MEASURE, 0, 1600, total - 1, (900 << 16) | 1000)
    for number in range(total):
        s.header(s.random.choice(hot))
        if number == 100:
            s.sync(number)
            s.emit(WATCH_UPDATES, 4)
        if number == 290:
            s.sync(number)
            s.emit(WATCH_UPDATES, 2)
        if number == 300:
            s.emit(WATCH_UPDATES, 1)
            s.insert(late[0], s.new_context())
        if number == 1500:
            s.sync(number)
            s.emit(WATCH_UPDATES, 2)
            for key in late[1:]:
                s.insert(key, s.new_context())
        if number > 300 and number % 50 == 0:
            s.header(s.random.choice(late))
    s.drain()
    s.wait(SETTLE_CYCLES)
    for key in late:
        s.header(key)
    s.drain()
    s.read_status()


# ECO1 AGING
# Headers of the flood's own keys ahead of the insert under test, so that its
# bank is asked for every slot once the insert reaches the head of its queue.
FLOOD_LEAD = 12
# Headers after the insert under test, all on its bank
FLOOD_HEADERS = 160
# Inserts into other sets of the bank right behind the insert under test keep
# an insert at the head of the bank's queue through the flood. Every aged
# insert holds lookups back for four slots, which fills the lookup queue.
FLOOD_FOLLOWERS = 6


# The eco1 bench runs this case in place of update_split, so it starts with
# the same scenario from the same seed and its commands begin with that case's.
def eco1_aging():
    s = Scenario("eco1_aging", 106)
    update_split_phases(s)
    bound = model.Arbiter(model.AGING_CYCLES).flood_effect_cycles()
    if bound is None:
        raise AssertionError("the flood runs need the aging arbiter")
    phase = 1
    for bank in range(4):
        for flood in (stored_beside_flood, stored_apart_from_flood, new_beside_flood):
            s.mark(phase)
            flood(s, bank, bound)
            phase += 1
    s.drain()
    s.read_status()
    s.write()


def aging_flood(s, bank, key, early, late, bound):
    """A lookup flood on one bank with the insert of key waiting at the head of its queue.

    Until the insert is bound cycles old the flood takes its keys from early,
    so that any compare it meets uses their keys. From then on every header
    must see the insert, and every other header is a lookup of key, the
    first at exactly the bound.
    """
    followers = s.free_set_keys(FLOOD_FOLLOWERS, bank)
    for _ in range(FLOOD_LEAD):
        s.header(s.random.choice(early))
    s.bounded_insert(key, s.new_context(), bound)
    for follower in followers:
        s.insert(follower, s.new_context())
    for number in range(FLOOD_HEADERS):
        if number < bound:
            s.header(s.random.choice(early))
        elif (number - bound) % 2 == 0:
            s.header(key)
        else:
            s.header(s.random.choice(late))
    s.wait(SETTLE_CYCLES)
    for follower in followers:
        s.header(follower)
    s.wait(SETTLE_CYCLES)


def evict(s, key, other):
    """With key least recent in its full set, an insert must replace key and only key."""
    index = model.bank_and_set(key, s.seed)
    s.spacing(True)
    s.header(key)
    s.header(other)
    intruder = s.new_key(want=lambda candidate: candidate == index)
    s.insert(intruder, s.new_context())
    for probe in (key, other, intruder):
        s.header(probe)
    s.spacing(False)


def stored_beside_flood(s, bank, bound):
    """The insert's key is stored, and the flood looks up the other key of its set."""
    key = s.free_set_keys(1, bank)[0]
    index = model.bank_and_set(key, s.seed)
    neighbour = s.new_key(want=lambda candidate: candidate == index)
    fill(s, [key, neighbour])
    aging_flood(s, bank, key, [neighbour], [neighbour], bound)
    evict(s, key, neighbour)


def stored_apart_from_flood(s, bank, bound):
    """The insert's key is stored alone in its set, and the flood hits other sets of the bank."""
    key, *others = s.free_set_keys(5, bank)
    fill(s, [key] + others)
    aging_flood(s, bank, key, others, others, bound)
    index = model.bank_and_set(key, s.seed)
    partner = s.new_key(want=lambda candidate: candidate == index)
    s.spacing(True)
    s.insert(partner, s.new_context())
    s.spacing(False)
    evict(s, key, partner)


def new_beside_flood(s, bank, bound):
    """A new key goes into the set of the flood's key, whose other way is empty."""
    flooded = s.free_set_keys(1, bank)[0]
    index = model.bank_and_set(flooded, s.seed)
    key = s.new_key(want=lambda candidate: candidate == index)
    fill(s, [flooded])
    aging_flood(s, bank, key, [flooded], [flooded], bound)
    evict(s, key, flooded)


def core_reset():
    s = Scenario("core_reset", 107)
    seed = 0x1EDC6F41
    other_seed = 0x2F3A9B05
    s.ring_write(1, seed)
    s.wait(SETTING_CYCLES)
    stored = s.spread_keys(40)
    fresh = s.spread_keys(24)
    fill(s, stored)
    s.ring_write(2, 1)
    s.wait(SETTING_CYCLES)
    s.insert(stored[39], s.new_context())
    s.wait(SETTLE_CYCLES)
    s.mode(HOLD_UNPINS, 1)
    s.mode(DSC_READY, 1)
    for _ in range(300):
        s.header(s.random.choice(stored[:39]))
    s.sync(150)
    s.pause(20)
    s.mark(1)
    s.mode(RESET_PULSES, 1)
    s.ring_read(1, seed, flags=ANY_TIME)
    s.ring_frame((0b01 << 6) | 9, 0x600DCAFE, ANY_TIME | NO_GAP)
    s.emit(CORE_RESET, 0, 200)
    s.engine.core_reset()
    s.pending, s.uncertain, s.last_insert, s.held = {}, {}, {}, []
    s.hold_unpins = False
    s.mode(HOLD_UNPINS, 0)
    s.mode(DSC_READY, 0)
    s.mode(RESET_PULSES, 0)
    s.mode(CREDIT_DELAY, 300)
    s.header(stored[0])
    s.insert(fresh[0], s.new_context(), UNORDERED)
    s.emit(CORE_RELEASE, 1)
    s.wait(SETTLE_CYCLES)
    s.header(fresh[0])
    s.wait(SETTLE_CYCLES)
    s.mark(2)
    s.mode(ACK_DELAY, (150 << 16) | 20)
    fill(s, fresh[1:])
    for key in fresh:
        s.header(key)
    s.drain()
    s.mode(CREDIT_DELAY, 4)
    s.mode(ACK_DELAY, (10 << 16) | 4)
    s.mark(3)
    s.ring_write(1, seed)
    s.wait(SETTING_CYCLES)
    for _ in range(200):
        s.header(s.random.choice(fresh))
    s.drain()
    s.mark(4)
    s.ring_write(1, other_seed)
    s.wait(SETTING_CYCLES)
    for key in fresh[:8]:
        s.header(key)
    s.drain()
    s.read_status()

    # A ring reset returns SEED to its reset value and the core reset after it
    # loads that value, so the keys below are placed by the reset seed.
    s.mark(5)
    s.wait(0)
    s.emit(RING_RESET, 0, 3)
    s.ring_read(1, model.DEFAULT_SEED)
    s.wait(0)
    s.emit(CORE_RESET, 0, 200)
    s.engine.core_reset()
    s.engine.seed = model.DEFAULT_SEED
    s.pending, s.uncertain, s.last_insert, s.held, s.flush = {}, {}, {}, [], None
    s.emit(CORE_RELEASE)
    spread = s.keys_in_every_bank(16)
    fill(s, [key for bank in range(4) for key in spread[bank]])
    for number in range(16):
        for bank in range(4):
            s.header(spread[bank][number], group=bank + 1)
    s.drain()
    for bank in range(4):
        s.emit(CHECK_GROUP, 0, 0, len(spread[bank]), 0, 0, bank + 1)
    s.read_status()
    s.write()


def seed_ring_reset():
    s = Scenario("seed_ring_reset", 108)
    seed = 0x0BADF00D
    stored = s.spread_keys(80)
    fill(s, stored)
    s.mode(DSC_READY, 1)
    for number in range(600):
        s.header(s.random.choice(stored))
        if number == 200:
            s.sync(number)
            s.emit(WATCH_UPDATES, 4)
            s.ring_write(1, seed)
    s.pause(1500)
    s.emit(WATCH_UPDATES, 2)
    s.drain()
    s.wait(SETTING_CYCLES)
    s.mark(1)
    for key in stored[:40]:
        s.header(key)
    s.drain()
    fresh = s.spread_keys(40)
    fill(s, fresh)
    for key in fresh:
        s.header(key)
    s.drain()

    s.mark(2)
    s.mode(DSC_READY, 0)
    s.mode(HEADER_GAPS, 30)
    for number in range(1200):
        s.header(s.random.choice(fresh))
        if number == 100:
            s.ring_frame((0b00 << 6) | 20, 0x12345678)
            s.sync(number)
            s.emit(RING_RESET, 0, 3)
            s.ring_read(1, model.DEFAULT_SEED)
            s.ring_read(2, 0)
            s.ring_read(0, model.IDENT)
        if number == 600:
            s.ring_write(1, seed)
            s.ring_read(1, seed)
    s.drain()
    s.mode(HEADER_GAPS, 0)
    s.wait(SETTING_CYCLES)
    for key in fresh:
        s.header(key)
    s.drain()

    # A stalled hit on one bank holds the headers behind it on that bank's
    # credits, so the flush goes ahead without the last of them, which are
    # looked up after it and miss. The second seed waits in the crossing
    # during the first flush, across a ring reset. The seed written after the
    # reset must still reach the core: writing it again then starts no flush.
    s.mark(3)
    flood = s.spread_keys(60, bank=0)
    fill(s, flood)
    s.mode(HOLD_UNPINS, 1)
    for key in flood[:48]:
        s.header(key)
    s.wait(300)
    s.ambiguity += 1
    for number in range(12):
        s.header(flood[48] if number == 0 else s.random.choice(flood[:48]), held=s.ambiguity)
    s.pause(300)
    s.ring_write(1, 0x3C6EF372, ANY_TIME)
    s.ring_write(1, 0xA54FF53A, ANY_TIME | NO_GAP)
    s.pause(200)
    s.emit(RING_RESET, 0, 3)
    s.ring_write(1, 0x510E527F, ANY_TIME)
    s.ring_read(1, 0x510E527F, flags=ANY_TIME)
    s.pause(3000)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()
    s.wait(SETTING_CYCLES)
    late = s.spread_keys(16)
    fill(s, late)
    s.ring_write(1, 0x510E527F)
    s.wait(SETTING_CYCLES)
    for key in late:
        s.header(key)
    s.drain()
    s.read_status()
    s.write()


def parity():
    s = Scenario("parity", 109)
    parity_phases(s)
    s.write()


def parity_phases(s):
    a = s.new_key()
    first_set = model.bank_and_set(a, s.seed)
    b, c = (s.new_key(want=lambda index: index == first_set) for _ in range(2))
    d = s.new_key(want=lambda index: index != first_set)
    second_set = model.bank_and_set(d, s.seed)
    e = s.new_key(want=lambda index: index == second_set)

    def check_errors():
        s.drain()
        s.wait(STATUS_CYCLES)
        s.ring_read(3, s.table.parity_errors & 0xFFFF)

    s.insert(b, s.new_context())
    s.wait(SETTLE_CYCLES)
    s.ring_write(2, 1)
    s.ring_read(2, 0)
    s.wait(SETTING_CYCLES)
    s.insert(a, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (a, a):
        s.header(key)
    check_errors()
    s.insert(c, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (b, c, a, c, b):
        s.header(key)
    check_errors()

    s.mark(1)
    s.ring_write(2, 1)
    s.wait(SETTING_CYCLES)
    s.insert(d, s.new_context())
    s.wait(SETTLE_CYCLES)
    s.insert(e, s.new_context())
    check_errors()
    for key in (d, e, d):
        s.header(key)
    check_errors()
    s.insert(d, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (d, e):
        s.header(key)
    check_errors()

    s.mark(2)
    s.ring_write(1, 0x13579BDF)
    s.ring_write(2, 1, NO_GAP)
    s.wait(SETTING_CYCLES)
    f = s.new_key()
    g = s.new_key(want=lambda index: index != model.bank_and_set(f, s.seed))
    for key in (b, c, d):
        s.header(key)
    s.insert(f, s.new_context())
    s.wait(SETTLE_CYCLES)
    s.header(f)
    s.ring_write(2, 0xFFFFFFFE)
    s.wait(SETTING_CYCLES)
    s.insert(g, s.new_context())
    s.insert(f, s.new_context())
    s.wait(SETTLE_CYCLES)
    for key in (f, g):
        s.header(key)
    check_errors()
    s.ring_read(2, s.control)


def stray_updates():
    s = Scenario("stray_updates", 110)
    keys = s.spread_keys(12)
    contexts = fill(s, keys)
    s.mode(ACK_DELAY, (5 << 16) | 5)
    s.tracking = True
    s.expect_requests = True
    s.header(keys[0])
    s.wait(SETTLE_CYCLES)
    s.mark(1)
    s.update(2, contexts[keys[0]])
    s.update(2, contexts[keys[0]])
    s.update(2, 0xABCDE)
    s.update(2, contexts[keys[5]])
    s.wait(SETTLE_CYCLES)
    s.mark(2)
    s.hold_acknowledge(contexts[keys[1]])
    s.header(keys[1])
    s.pause(80)
    s.check_released()
    s.update(2, contexts[keys[1]])
    s.pause(60)
    s.check_released()
    s.release_acknowledge(contexts[keys[1]])
    s.wait(SETTLE_CYCLES)
    s.mark(3)
    s.spurious_acknowledge(0x54321)
    s.spurious_acknowledge(contexts[keys[0]])
    s.wait(SETTLE_CYCLES)
    s.mark(4)
    for operation in (0x0, 0x3, 0x7, 0xF):
        s.update(operation, contexts[keys[2]], keys[2])
    s.wait(SETTLE_CYCLES)
    for key in keys[:4]:
        s.header(key)
    s.wait(SETTLE_CYCLES)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)

    # Every entry of the tracker takes a stray unpin, a repeated acknowledge
    # and an unpin ahead of its acknowledge, since each entry has its own match.
    s.mark(5)
    first = s.spread_keys(model.TRACKER_ENTRIES)
    second = s.spread_keys(model.TRACKER_ENTRIES)
    contexts = fill(s, first + second, contexts)
    s.mode(HOLD_UNPINS, 1)
    for key in first:
        s.header(key)
    s.pause(200)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.wait(SETTLE_CYCLES)
    for key in first:
        s.update(2, contexts[key])
    s.wait(SETTLE_CYCLES)
    for key in reversed(first):
        s.spurious_acknowledge(contexts[key])
    s.wait(SETTLE_CYCLES)
    s.mark(6)
    for key in second:
        s.hold_acknowledge(contexts[key])
    for key in second:
        s.header(key)
    s.pause(200)
    s.check_released()
    for key in second:
        s.update(2, contexts[key])
    s.pause(100)
    s.check_released()
    for key in second:
        s.release_acknowledge(contexts[key])
    s.wait(SETTLE_CYCLES)
    for key in first[::5]:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)

    # An unpin taken at edge n reaches the pin table at n + 3 and an
    # acknowledge carried at edge n + k at n + k + 2. At k = 0 the acknowledge
    # comes first and the early unpin is valid; at k = 1 both meet and the
    # unpin is dropped; at k = 2 the unpin comes first and is dropped.
    s.mark(7)
    meeting = s.spread_keys(3)
    contexts = fill(s, meeting, contexts)
    s.mode(HOLD_UNPINS, 1)
    for key, offset in zip(meeting, (0, 1, 2)):
        s.hold_acknowledge(contexts[key])
        s.header(key)
        s.pause(60)
        s.check_released()
        s.meet(contexts[key], offset)
        s.pause(60)
        s.check_released()
    s.read_dropped()
    s.read_free_entries()
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.wait(SETTLE_CYCLES)
    s.emit(CHECK_REQUESTS_DONE)
    s.read_dropped()
    s.read_free_entries()
    s.read_status()
    s.write()


def count_limit():
    s = Scenario("count_limit", 111)
    keys = s.spread_keys(4)
    fill(s, keys)
    s.mode(HOLD_UNPINS, 1)
    s.tracking = True
    for _ in range(300):
        s.header(keys[0])
    s.pause(900)
    s.check_released()
    s.release_unpins(1)
    s.pause(200)
    s.check_released()
    s.release_unpins(3)
    s.pause(200)
    s.check_released()
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()
    for key in keys:
        s.header(key)
    s.drain()
    s.read_status()
    s.write()


def ring():
    s = Scenario("ring", 112)
    ring_phases(s)
    s.write()


def ring_phases(s):
    s.ring_read(0, model.IDENT)
    s.ring_read(1, model.DEFAULT_SEED)
    s.ring_read(2, 0)
    s.ring_read(3, 0)
    s.ring_read(4, 0)
    s.wait(STATUS_CYCLES)
    s.ring_read(5, 0x01 | (48 << 8), 0x3F03)
    s.ring_write(1, 0xA5C30F17)
    s.ring_read(1, 0xA5C30F17)
    s.ring_write(2, 0xFFFFFFFE)
    s.ring_read(2, s.control)
    s.ring_frame((0b01 << 6) | 0, 0x12345678)
    s.ring_read(0, model.IDENT, flags=NO_GAP)
    for hop in (3, 4, 5):
        s.ring_frame((0b01 << 6) | hop, 0xFFFFFFFF, NO_GAP)
    s.ring_read(3, 0)
    s.ring_read(4, 0)
    s.ring_read(5, 0x01 | (48 << 8), 0x3F03)
    s.ring_read(1, 0xA5C30F17, flags=NO_GAP)
    for hops in (6, 7, 12, 63):
        s.ring_frame((0b00 << 6) | hops, 0xDEAD0000 | hops, NO_GAP)
        s.ring_frame((0b01 << 6) | hops, 0xBEEF0000 | hops)
    for first in (0x80, 0x85, 0xC1, 0xFF):
        s.ring_frame(first, 0x0F0F0000 | first, NO_GAP)
    s.ring_frame((0b01 << 6) | 1, 0x00000001, CUT_SHORT)
    s.ring_read(1, 0xA5C30F17)
    s.ring_write(1, model.DEFAULT_SEED, NO_GAP)
    s.ring_read(1, model.DEFAULT_SEED, NO_GAP)
    s.wait(SETTING_CYCLES)
    s.ring_read(5, 0x01, 0x03)


# ECO2 TRACKER THRESHOLD
# Thresholds of the directed phases and the lines that the cache may then lock
THRESHOLD_STEPPING = 17
THRESHOLD_HIGHEST = 48
STEPPING_LINES = 32
# Headers of the flood that pass a full tracker, and the rate that they must keep
FULL_FLOOD = 1500
FULL_RATE = (998, 1000)


# In eco2 the parity run's all-ones CONTROL write sets the threshold to 63, so
# its last new contexts reuse entries at count 0 while empty ones remain.
def eco2_parity():
    s = Scenario("eco2_parity", 109, "eco2")
    parity_phases(s)
    s.write()


# The eco2 bench runs this case in place of ring, so it starts with that case's
# commands, which leave the threshold at 63 and every entry empty.
def eco2_threshold():
    s = Scenario("eco2_threshold", 112, "eco2")
    ring_phases(s)
    s.mark(10)
    threshold_above_entries(s)
    s.mark(11)
    threshold_zero(s)
    s.mark(12)
    threshold_stepping(s)
    s.mark(14)
    threshold_highest(s)
    s.mark(15)
    threshold_in_traffic(s)
    s.read_status()
    s.write()


def threshold_above_entries(s):
    """At 63 no entry is ever taken, so every hit passes unpinned and no request is sent."""
    s.mode(LOCK_LIMIT, 0)
    keys = s.spread_keys(24)
    fill(s, keys)
    s.tracking = True
    s.expect_requests = True
    for key in keys + keys[:8]:
        s.header(key)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)
    s.tracking = False
    s.expect_requests = False
    s.mode(LOCK_LIMIT, model.TRACKER_ENTRIES)


def threshold_zero(s):
    """Written back to 0, the threshold is off: 48 entries fill and a new context waits."""
    s.ring_write(2, 0)
    s.ring_read(2, 0)
    s.wait(SETTING_CYCLES)
    keys = s.spread_keys(60)
    fill(s, keys)
    s.tracking = True
    s.expect_requests = True
    s.mode(HOLD_UNPINS, 1)
    for key in keys[:48]:
        s.header(key)
    s.pause(300)
    s.emit(CHECK_REQUESTS_DONE)
    s.expect_requests = False
    for number in range(120):
        if number < 20 or s.random.random() < 0.7:
            s.header(s.random.choice(keys[:48]))
        else:
            s.header(s.random.choice(keys[48:]))
    s.pause(800)
    s.check_released()
    s.tracking = False
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()


def threshold_stepping(s):
    """At 17, loaded by a core reset's reload, the cache locks at most 32 lines.

    Pins into the 32 entries that may be taken and then pins behind a release
    come within the pin latency. With every taken entry in use, new contexts
    pass unpinned at one header per cycle. A ring reset alone leaves the
    core's threshold as it is.
    """
    s.ring_write(2, THRESHOLD_STEPPING << model.THRESHOLD_SHIFT)
    s.ring_read(2, THRESHOLD_STEPPING << model.THRESHOLD_SHIFT)
    s.wait(SETTING_CYCLES)
    s.reset_core()
    s.wait(SETTING_CYCLES)
    s.ring_reset()
    s.ring_read(2, 0)
    s.ring_read(1, model.DEFAULT_SEED)
    s.mode(LOCK_LIMIT, STEPPING_LINES)
    lines = model.TRACKER_ENTRIES + 1 - THRESHOLD_STEPPING
    keys = s.spread_keys(100)
    fill(s, keys)
    s.tracking = True
    s.expect_requests = True
    s.emit(LATENCY_START)
    for key in keys[:lines]:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.emit(LATENCY, 0, 0, 12)
    s.emit(LATENCY_START)
    for key in keys[lines:lines + 8]:
        s.header(key)
        s.wait(UNPIN_CYCLES)
    s.emit(LATENCY, BEHIND_RELEASE, 0, 12, 8)
    s.drain()
    s.emit(CHECK_REQUESTS_DONE)
    if s.engine.tracker.taken() != lines:
        raise AssertionError("the stepping phase should take %d entries" % lines)

    s.mark(13)
    pinned = [key for key in keys[:lines + 8] if s.engine.tracker.find(s._peek(key)[1]) is not None]
    fresh = [key for key in keys if key not in pinned]
    s.mode(HOLD_UNPINS, 1)
    for key in pinned:
        s.header(key)
    s.pause(200)
    first = s.headers
    for _ in range(FULL_FLOOD):
        s.header(s.random.choice(pinned if s.random.random() < 0.5 else fresh))
    s.emit(MEASURE, 0, first + 100, s.headers - 1, (FULL_RATE[0] << 16) | FULL_RATE[1])
    s.pause(FULL_FLOOD + 400)
    s.check_released()
    s.emit(CHECK_REQUESTS_DONE)
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()
    s.tracking = False
    s.expect_requests = False


def threshold_highest(s):
    """At 48 one entry is taken; new contexts reuse it at count 0 or else pass unpinned."""
    s.ring_write(2, THRESHOLD_HIGHEST << model.THRESHOLD_SHIFT)
    s.wait(SETTING_CYCLES)
    s.reset_core()
    s.mode(LOCK_LIMIT, model.TRACKER_ENTRIES + 1 - THRESHOLD_HIGHEST)
    keys = s.spread_keys(16)
    fill(s, keys)
    s.mode(UNPIN_DELAY, (20 << 16) | 2)
    for _ in range(800):
        s.header(s.random.choice(keys))
    s.drain()
    s.mode(UNPIN_DELAY, (16 << 16) | 8)


def threshold_in_traffic(s):
    """A threshold written while a new context waits on a full tracker lets it pass, and 0 stops that again."""
    s.ring_write(2, 0)
    s.wait(SETTING_CYCLES)
    s.reset_core()
    s.mode(LOCK_LIMIT, model.TRACKER_ENTRIES)
    keys = s.spread_keys(80)
    fill(s, keys)
    pinned, fresh = keys[:48], keys[48:]
    s.tracking = True
    s.expect_requests = True
    s.mode(HOLD_UNPINS, 1)
    for key in pinned:
        s.header(key)
    s.pause(300)
    s.emit(CHECK_REQUESTS_DONE)
    s.expect_requests = False
    for number in range(300):
        if number < 20 or s.random.random() < 0.7:
            s.header(s.random.choice(pinned))
        else:
            s.header(s.random.choice(fresh))
    s.pause(800)
    s.check_released()
    s.ring_write(2, THRESHOLD_STEPPING << model.THRESHOLD_SHIFT, ANY_TIME)
    s.pause(SETTING_CYCLES)
    s.check_released()
    s.threshold_settled()
    for number in range(300):
        s.header(s.random.choice(pinned))
        if number == 100:
            s.ring_write(2, 0)
    s.pause(SETTING_CYCLES)
    s.threshold_settled()
    for number in range(100):
        s.header(s.random.choice(fresh if number % 10 == 5 else pinned))
    s.pause(800)
    s.check_released()
    s.tracking = False
    s.mode(HOLD_UNPINS, 0)
    s.release_unpins()
    s.drain()


RUNS = [workload, latency, tracker_full, new_contexts, inserts, update_split,
        core_reset, seed_ring_reset, parity, stray_updates, count_limit, ring,
        eco1_aging, eco2_parity, eco2_threshold]


# With --check the cases are generated and compared with tests/cases, which
# must then be regenerated if any differs.
CHECK_ONLY = "--check" in sys.argv[1:]
STALE = []

if __name__ == "__main__":
    for run in RUNS:
        run()
    if STALE:
        print("stale cases, run model/generate_cases.py: " + " ".join(STALE))
        sys.exit(1)
