POLYNOMIAL = 0x04C11DB7
DEFAULT_SEED = 0xFFFFFFFF
KEY_BITS = 320
WAYS = 2
TRACKER_ENTRIES = 48
COUNT_LIMIT = 255
WINDOW_SLOTS = 128
REQUEST_CREDITS = 8

PIN = 0b01
RELEASE = 0b10

IDENT = 0x46435001


# HASH

def crc(key, seed, bits=KEY_BITS):
    value = seed & 0xFFFFFFFF
    for i in range(bits - 1, -1, -1):
        feedback = ((value >> 31) ^ (key >> i)) & 1
        value = (value << 1) & 0xFFFFFFFF
        if feedback:
            value ^= POLYNOMIAL
    return value


def bank_and_set(key, seed):
    value = crc(key, seed)
    return value & 0x3, (value >> 2) & 0xFF


# TABLE

class Way:
    def __init__(self):
        self.valid = False
        self.key = 0
        self.context = 0
        self.bad_parity = False

    def usable(self):
        return self.valid and not self.bad_parity


class Table:
    """Four banks of 256 sets with two ways and one LRU bit per set."""

    def __init__(self):
        self.clear()
        self.parity_errors = 0

    def clear(self):
        self.sets = {}
        self.least_recent = {}

    def _ways(self, index):
        if index not in self.sets:
            self.sets[index] = [Way() for _ in range(WAYS)]
            self.least_recent[index] = 0
        return self.sets[index]

    def _count_parity(self, ways):
        for way in ways:
            if way.valid and way.bad_parity:
                self.parity_errors = (self.parity_errors + 1) & 0xFFFF

    def _touch(self, index, way_number):
        self.least_recent[index] = 1 - way_number

    def lookup(self, key, seed):
        index = bank_and_set(key, seed)
        ways = self._ways(index)
        self._count_parity(ways)
        for number, way in enumerate(ways):
            if way.usable() and way.key == key:
                self._touch(index, number)
                return True, way.context
        return False, 0

    def victim(self, key, seed):
        """Way that an insert of key would write: match, empty, bad parity, LRU."""
        index = bank_and_set(key, seed)
        ways = self._ways(index)
        for number, way in enumerate(ways):
            if way.usable() and way.key == key:
                return number
        for number, way in enumerate(ways):
            if not way.valid:
                return number
        for number, way in enumerate(ways):
            if way.bad_parity:
                return number
        return self.least_recent[index]

    def insert(self, key, context, seed, bad_parity=False):
        index = bank_and_set(key, seed)
        ways = self._ways(index)
        self._count_parity(ways)
        number = self.victim(key, seed)
        evicted = ways[number].key if ways[number].usable() and ways[number].key != key else None
        way = ways[number]
        way.valid = True
        way.key = key
        way.context = context
        way.bad_parity = bad_parity
        self._touch(index, number)
        return evicted


# PIN TRACKER

class Entry:
    def __init__(self):
        self.used = False
        self.context = 0
        self.count = 0
        self.acknowledged = False


class Tracker:
    """Pinned contexts with counts, empty entries first, then lazy release."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [Entry() for _ in range(TRACKER_ENTRIES)]
        self.dropped_unpins = 0
        self.ignored_acknowledges = 0

    def find(self, context):
        for number, entry in enumerate(self.entries):
            if entry.used and entry.context == context:
                return number
        return None

    def hit(self, context):
        """Requests for a hit, or None when the hit has to wait."""
        number = self.find(context)
        if number is not None:
            entry = self.entries[number]
            if entry.count == COUNT_LIMIT:
                return None
            entry.count += 1
            return []
        empty = [n for n, e in enumerate(self.entries) if not e.used]
        zero = [n for n, e in enumerate(self.entries) if e.used and e.count == 0]
        requests = []
        if empty:
            number = empty[0]
        elif zero:
            number = zero[0]
            requests.append((RELEASE, self.entries[number].context))
        else:
            return None
        entry = self.entries[number]
        entry.used = True
        entry.context = context
        entry.count = 1
        entry.acknowledged = False
        requests.append((PIN, context))
        return requests

    def acknowledge(self, context):
        number = self.find(context)
        if number is None or self.entries[number].acknowledged:
            self.ignored_acknowledges = (self.ignored_acknowledges + 1) & 0xFF
            return False
        self.entries[number].acknowledged = True
        return True

    def unpin(self, context):
        number = self.find(context)
        if number is None or not self.entries[number].acknowledged or self.entries[number].count == 0:
            self.dropped_unpins = (self.dropped_unpins + 1) & 0xFFFF
            return False
        self.entries[number].count -= 1
        return True


# REQUEST CREDITS

class Credits:
    def __init__(self):
        self.reset()

    def reset(self):
        self.available = REQUEST_CREDITS

    def send(self):
        if self.available == 0:
            raise AssertionError("request sent without a credit")
        self.available -= 1

    def give(self):
        if self.available == REQUEST_CREDITS:
            raise AssertionError("credit above eight")
        self.available += 1


# ENGINE

class Engine:
    """Port-level behaviour with every queue settled between calls.

    Lookups are tracked in arrival order and descriptors leave in that order.
    A hit that has to wait (no entry empty or at count 0, or its count at the
    limit) holds back every later descriptor until an unpin frees it. The
    context cache takes every request at once and acknowledges every pin
    unless the caller holds that acknowledge back.
    """

    def __init__(self):
        self.seed = DEFAULT_SEED
        self.table = Table()
        self.tracker = Tracker()
        self.credits = Credits()
        self.window = []
        self.waiting = []
        self.requests = []
        self.descriptors = []
        self.unknown_operations = 0
        self.inject_parity = False
        self.held_acknowledges = set()

    def core_reset(self):
        self.table = Table()
        self.tracker.reset()
        self.credits.reset()
        self.window = []
        self.waiting = []
        self.unknown_operations = 0
        self.inject_parity = False
        self.held_acknowledges = set()

    def write_seed(self, seed):
        """A new seed flushes the table; the old table is returned."""
        old = self.table
        if seed != self.seed:
            self.table = Table()
            self.table.parity_errors = old.parity_errors
            self.seed = seed
        return old

    def lookup(self, key):
        return self.table.lookup(key, self.seed)

    def insert(self, key, context):
        self.table.insert(key, context, self.seed, self.inject_parity)
        self.inject_parity = False

    def track(self, hit, context, descriptor):
        """A header with its lookup result; it waits at the port while the window is full."""
        self.waiting.append({"descriptor": descriptor, "hit": hit, "context": context, "tracked": False})
        self.advance()

    def update(self, operation, context, key=0):
        if operation == 1:
            self.insert(key, context)
        elif operation == 2:
            self.tracker.unpin(context)
            self.advance()
        else:
            self.unknown_operations = (self.unknown_operations + 1) & 0xFF

    def acknowledge(self, context):
        self.held_acknowledges.discard(context)
        self.tracker.acknowledge(context)
        self.advance()

    def advance(self):
        moved = True
        while moved:
            while self.waiting and len(self.window) < WINDOW_SLOTS:
                self.window.append(self.waiting.pop(0))
            self._track_window()
            moved = self._release_head()

    def _track_window(self):
        for slot in self.window:
            if slot["tracked"]:
                continue
            if slot["hit"]:
                requests = self.tracker.hit(slot["context"])
                if requests is None:
                    return
                for operation, context in requests:
                    self.credits.send()
                    self.requests.append((operation, context))
                    self.credits.give()
                    if operation == PIN and context not in self.held_acknowledges:
                        self.tracker.acknowledge(context)
            slot["tracked"] = True

    def _release_head(self):
        released = False
        while self.window and self.window[0]["tracked"]:
            head = self.window[0]
            if head["hit"]:
                entry = self.tracker.entries[self.tracker.find(head["context"])]
                if not entry.acknowledged:
                    break
                self.descriptors.append((head["descriptor"], True, head["context"], True))
            else:
                self.descriptors.append((head["descriptor"], False, 0, False))
            self.window.pop(0)
            released = True
        return released and bool(self.waiting)

    def dropped(self):
        return (self.unknown_operations << 24) | (self.tracker.ignored_acknowledges << 16) | self.tracker.dropped_unpins


# SELF TEST

def self_test():
    # The hash is CRC-32/MPEG-2 over the key, whose check value is 0x0376E6E7.
    assert crc(int.from_bytes(b"123456789", "big"), 0xFFFFFFFF, 72) == 0x0376E6E7
    key = 0x1234_5678_9ABC_DEF0 << 200 | 0x55
    assert crc(key, DEFAULT_SEED) == crc(key, 0) ^ crc(0, DEFAULT_SEED)

    tracker = Tracker()
    for context in range(1, TRACKER_ENTRIES + 1):
        assert tracker.hit(context) == [(PIN, context)]
        assert tracker.acknowledge(context)
    assert tracker.unpin(30) and tracker.unpin(7)
    assert tracker.hit(100) == [(RELEASE, 7), (PIN, 100)]
    assert tracker.hit(101) == [(RELEASE, 30), (PIN, 101)]
    assert tracker.hit(102) is None
    assert not tracker.unpin(101) and tracker.dropped_unpins == 1

    tracker = Tracker()
    assert tracker.hit(1) == [(PIN, 1)] and tracker.acknowledge(1) and tracker.unpin(1)
    assert tracker.hit(2) == [(PIN, 2)] and tracker.find(2) == 1

    table = Table()
    first, second, third = _keys_in_one_set(3)
    table.insert(first, 1, 0)
    table.insert(second, 2, 0)
    assert table.lookup(first, 0) == (True, 1)
    assert table.insert(third, 3, 0) == second
    assert table.lookup(second, 0) == (False, 0)
    print("model self-test passed")


def _keys_in_one_set(count):
    keys = []
    target = bank_and_set(1, 0)
    key = 1
    while len(keys) < count:
        if bank_and_set(key, 0) == target:
            keys.append(key)
        key += 1
    return keys


if __name__ == "__main__":
    import sys
    if "--self-test" in sys.argv[1:]:
        self_test()
