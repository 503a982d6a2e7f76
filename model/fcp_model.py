import collections
import functools
import math
import random

POLYNOMIAL = 0x04C11DB7
DEFAULT_SEED = 0x00200000
KEY_BITS = 320
CRC_BITS = 22
HASH_BITS = 10
WAYS = 2
TRACKER_ENTRIES = 48
COUNT_LIMIT = 255
WINDOW_SLOTS = 128
REQUEST_CREDITS = 8

# An insert into an otherwise idle bank takes effect within this many cycles of
# the edge that accepts it.
INSERT_EFFECT_CYCLES = 16
# An insert writes its way this many slots after its read, once the compare is done.
WRITE_AFTER_READ = 3
# Wait at the head of the insert queue after which the eco1 arbiter grants the insert.
AGING_CYCLES = 16
# CONTROL.PIN_THRESHOLD of the eco2 revision
THRESHOLD_SHIFT = 8
THRESHOLD_MASK = 0x3F

PIN = 0b01
RELEASE = 0b10

IDENT = 0x46435001


# HASH

def crc(key, bits=KEY_BITS, start=0):
    value = start
    for i in range(bits - 1, -1, -1):
        feedback = ((value >> 31) ^ (key >> i)) & 1
        value = (value << 1) & 0xFFFFFFFF
        if feedback:
            value ^= POLYNOMIAL
    return value


@functools.lru_cache(maxsize=64)
def seed_matrix(seed):
    """Rows of T(seed) as 22-bit masks: row r, column c holds seed[r - c + 21]."""
    rows = []
    for r in range(HASH_BITS):
        row = 0
        for c in range(CRC_BITS):
            row |= ((seed >> (r - c + CRC_BITS - 1)) & 1) << c
        rows.append(row)
    return tuple(rows)


def rank(rows):
    """Rank over GF(2) of a matrix given as row masks."""
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                break
            row ^= pivots[top]
    return len(pivots)


def keyed_hash(value, seed):
    """T(seed) times the low 22 bits of a CRC value."""
    value &= (1 << CRC_BITS) - 1
    result = 0
    for r, row in enumerate(seed_matrix(seed)):
        result |= (bin(row & value).count("1") & 1) << r
    return result


def hash_value(key, seed):
    return keyed_hash(crc(key), seed)


def bank_and_set(key, seed):
    value = hash_value(key, seed)
    return value & 0x3, (value >> 2) & 0xFF


def frozen_bank_and_set(key, seed):
    """The frozen design's hash, a CRC that starts from the seed."""
    value = crc(key, start=seed)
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


# BANK ARBITER

class Arbiter:
    """Memory slots of one bank as the insert at the head of its queue sees them.

    With aging=None lookups win every slot they ask for, as in the base
    revision. With aging=N (eco1) the insert's wait count starts at 0 in its
    first cycle at the head and the insert takes the next slot for its read
    and then for its write once the count has reached N. The count clears
    only at the write grant.
    """

    def __init__(self, aging=None):
        self.aging = aging

    def insert_grants(self, lookup_wants, limit=1000):
        """Read and write cycles counted from the first cycle at the head, or None within limit."""
        read = None
        for cycle in range(limit):
            aged = self.aging is not None and cycle >= self.aging
            free = aged or not lookup_wants(cycle)
            if read is None:
                if free:
                    read = cycle
            elif cycle >= read + WRITE_AFTER_READ and free:
                return read, cycle
        return None

    def flood_effect_cycles(self):
        """Cycles from an insert's acceptance to the first header that must see it, with every slot asked for.

        A flood delays the write by the difference between its grants with
        lookups in every cycle and with none, and a header accepted later
        reaches its bank at least that much later too. None when the flood
        holds the insert for as long as it lasts.
        """
        idle = self.insert_grants(lambda cycle: False)
        flood = self.insert_grants(lambda cycle: True)
        if flood is None:
            return None
        return INSERT_EFFECT_CYCLES + flood[1] - idle[1]


# PIN TRACKER

class Entry:
    def __init__(self):
        self.used = False
        self.context = 0
        self.count = 0
        self.acknowledged = False


class Tracker:
    """Pinned contexts with counts, empty entries first, then lazy release.

    With threshold=None the tracker is the base revision's. With a threshold
    T (eco2) a new context takes an empty entry only while at least T entries
    are empty, else an entry at count 0, and with neither it passes unpinned
    when T is above 0: it takes no entry and costs no request. T = 0 behaves
    as the base revision.
    """

    def __init__(self, threshold=None):
        self.threshold = threshold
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

    def taken(self):
        """Entries taken since the last reset, which is the most lines the cache locks."""
        return sum(1 for entry in self.entries if entry.used)

    def hit(self, context):
        """Requests for a hit, or None when the hit has to wait.

        A hit that passes unpinned returns no requests and leaves its context
        without an entry.
        """
        number = self.find(context)
        if number is not None:
            entry = self.entries[number]
            if entry.count == COUNT_LIMIT:
                return None
            entry.count += 1
            return []
        threshold = self.threshold or 0
        empty = [n for n, e in enumerate(self.entries) if not e.used]
        zero = [n for n, e in enumerate(self.entries) if e.used and e.count == 0]
        requests = []
        if empty and len(empty) >= threshold:
            number = empty[0]
        elif zero:
            number = zero[0]
            requests.append((RELEASE, self.entries[number].context))
        elif threshold:
            return []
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
    A hit that has to wait (no entry to take at threshold 0, or its count at
    the limit) holds back every later descriptor until an unpin frees it. The
    context cache takes every request at once and acknowledges every pin
    unless the caller holds that acknowledge back.
    """

    def __init__(self, threshold=None):
        self.seed = DEFAULT_SEED
        self.table = Table()
        self.tracker = Tracker(threshold)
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

    def write_control(self, value):
        """CONTROL as it reaches the core: a parity injection, and the threshold in eco2."""
        if value & 1:
            self.inject_parity = True
        if self.tracker.threshold is not None:
            self.tracker.threshold = (value >> THRESHOLD_SHIFT) & THRESHOLD_MASK
        self.advance()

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
                slot["pinned"] = self.tracker.find(slot["context"]) is not None
            slot["tracked"] = True

    def _release_head(self):
        released = False
        while self.window and self.window[0]["tracked"]:
            head = self.window[0]
            if head["hit"] and head["pinned"]:
                entry = self.tracker.entries[self.tracker.find(head["context"])]
                if not entry.acknowledged:
                    break
                self.descriptors.append((head["descriptor"], True, head["context"], True))
            elif head["hit"]:
                self.descriptors.append((head["descriptor"], True, head["context"], False))
            else:
                self.descriptors.append((head["descriptor"], False, 0, False))
            self.window.pop(0)
            released = True
        return released and bool(self.waiting)

    def dropped(self):
        return (self.unknown_operations << 24) | (self.tracker.ignored_acknowledges << 16) | self.tracker.dropped_unpins


# SELF TEST

def self_test():
    # With start value 0 this is CRC-32/CKSUM before its final inversion, and
    # from all ones it is CRC-32/MPEG-2. Both catalogue check values hold.
    message = int.from_bytes(b"123456789", "big")
    assert crc(message, 72) ^ 0xFFFFFFFF == 0x765E7680
    assert crc(message, 72, start=0xFFFFFFFF) == 0x0376E6E7
    key = 0x1234_5678_9ABC_DEF0 << 200 | 0x55
    other = 0x0FED_CBA9 << 100 | 0xAA
    assert crc(key ^ other) == crc(key) ^ crc(other)
    assert hash_value(key ^ other, 0x1EDC6F41) == hash_value(key, 0x1EDC6F41) ^ hash_value(other, 0x1EDC6F41)

    # The reset seed is the identity, and crowding seeds have low rank.
    assert hash_value(key, DEFAULT_SEED) == crc(key) & 0x3FF
    assert rank(seed_matrix(DEFAULT_SEED)) == HASH_BITS
    assert [rank(seed_matrix(seed)) for seed in (0, 0xFFFFFFFF, 0xAAAAAAAA, 0xCCCCCCCC)] == [0, 1, 2, 3]
    values = {bank_and_set(key * 7919 + n, 0xFFFFFFFF) for n in range(64)}
    assert values == {(0, 0), (3, 255)}
    assert {bank_and_set(key + n, 0) for n in range(64)} == {(0, 0)}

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

    # Threshold: 49 - T entries at most, then reuse at count 0, then unpinned.
    for threshold, taken in ((0, 48), (1, 48), (17, 32), (48, 1), (49, 0), (63, 0)):
        tracker = Tracker(threshold)
        for context in range(1, 60):
            tracker.hit(context)
        assert tracker.taken() == taken
        assert tracker.find(59) is None
    tracker = Tracker(17)
    for context in range(1, 33):
        assert tracker.hit(context) == [(PIN, context)] and tracker.acknowledge(context)
    assert tracker.hit(33) == [] and tracker.find(33) is None
    assert tracker.unpin(20) and tracker.unpin(5)
    assert tracker.hit(34) == [(RELEASE, 5), (PIN, 34)]
    assert tracker.hit(35) == [(RELEASE, 20), (PIN, 35)]
    assert tracker.hit(36) == [] and tracker.taken() == 32
    tracker.threshold = 0
    assert tracker.hit(36) == [(PIN, 36)] and tracker.taken() == 33
    assert Tracker(0).hit(1) == Tracker().hit(1)
    engine = Engine(threshold=0)
    engine.write_control(17 << THRESHOLD_SHIFT)
    assert engine.tracker.threshold == 17 and not engine.inject_parity
    engine.write_control(0xFFFFFFFF)
    assert engine.tracker.threshold == 63 and engine.inject_parity
    engine.track(True, 7, 0)
    assert engine.requests == [] and engine.descriptors == [(0, True, 7, False)]
    engine = Engine()
    engine.write_control(0xFFFFFFFE)
    assert engine.tracker.threshold is None

    table = Table()
    first, second, third = _keys_in_one_set(3)
    table.insert(first, 1, DEFAULT_SEED)
    table.insert(second, 2, DEFAULT_SEED)
    assert table.lookup(first, DEFAULT_SEED) == (True, 1)
    assert table.insert(third, 3, DEFAULT_SEED) == second
    assert table.lookup(second, DEFAULT_SEED) == (False, 0)
    # Aging: with lookups in every slot the read comes at 16 and the write at
    # 19, and the base arbiter holds the insert for the whole flood.
    flood = lambda cycle: True
    assert Arbiter().insert_grants(lambda cycle: False) == (0, 3)
    assert Arbiter().insert_grants(flood) is None
    assert Arbiter(AGING_CYCLES).insert_grants(flood) == (16, 19)
    assert Arbiter(AGING_CYCLES).insert_grants(lambda cycle: cycle != 5) == (5, 16)
    assert Arbiter(AGING_CYCLES).flood_effect_cycles() == 32
    assert Arbiter().flood_effect_cycles() is None
    print("model self-test passed")


def _keys_in_one_set(count):
    keys = []
    target = bank_and_set(1, DEFAULT_SEED)
    key = 1
    while len(keys) < count:
        if bank_and_set(key, DEFAULT_SEED) == target:
            keys.append(key)
        key += 1
    return keys


# COLLISION TEST

COLLISION_KEYS = 4096
SPREAD_KEYS = 16384
DEVIATIONS = 6


def _colliding_pairs(indices):
    return sum(n * (n - 1) // 2 for n in collections.Counter(indices).values())


def collision_test(frozen=False):
    """Colliding pairs that two random seeds share, and the reset seed's spread.

    A pair of keys whose crc[21:0] differ by d != 0 collides under a random
    seed with chance 2^-10, and a pair with d = 0 under every seed. Of the
    pairs that collide under the first seed, n_d with difference d, a random
    second seed therefore shares on average
        expected = n_0 + (pairs - n_0) * 2^-10.
    Pairs with one difference collide together, so counting the differences
    as independent gives the variance 2^-10 * (1 - 2^-10) * sum(n_d^2, d != 0).
    The test allows the expected count plus six such standard deviations.

    The Toeplitz matrix also ties differences that are shifts of each other,
    so the true spread is wider. With these keys and first seed, 400 random
    second seeds of full rank shared 10.6 pairs on average, with a standard
    deviation of 6.2, and two of them exceeded the bound of 40.
    """
    index_of = frozen_bank_and_set if frozen else bank_and_set
    generator = random.Random(6)
    keys = [generator.getrandbits(KEY_BITS) for _ in range(COLLISION_KEYS)]
    seeds = []
    while len(seeds) < 2:
        seed = generator.getrandbits(32)
        if rank(seed_matrix(seed)) == HASH_BITS and seed not in seeds:
            seeds.append(seed)
    first = [index_of(key, seeds[0]) for key in keys]
    second = [index_of(key, seeds[1]) for key in keys]
    pairs = _colliding_pairs(first)
    shared = _colliding_pairs(list(zip(first, second)))

    mask = (1 << CRC_BITS) - 1
    buckets = collections.defaultdict(list)
    for key, index in zip(keys, first):
        buckets[index].append(crc(key) & mask)
    differences = collections.Counter()
    for values in buckets.values():
        for i in range(len(values)):
            for j in range(i + 1, len(values)):
                differences[values[i] ^ values[j]] += 1
    chance = 2.0 ** -HASH_BITS
    same = differences[0]
    expected = same + (pairs - same) * chance
    deviation = math.sqrt(chance * (1 - chance) * sum(n * n for d, n in differences.items() if d))
    bound = expected + DEVIATIONS * deviation
    joint = rank(seed_matrix(seeds[0]) + seed_matrix(seeds[1]))
    shared_ok = shared <= bound

    spread_keys = [generator.getrandbits(KEY_BITS) for _ in range(SPREAD_KEYS)]
    reached = len({index_of(key, DEFAULT_SEED) for key in spread_keys})
    spread_ok = reached == 4 * 256

    name = "frozen hash (CRC from the seed)" if frozen else "keyed hash"
    print(f"{name}: {COLLISION_KEYS} keys, seeds 0x{seeds[0]:08X} and 0x{seeds[1]:08X}, joint rank {joint} of 20")
    print(f"{name}: {pairs} pairs collide under the first seed, {same} of them with equal crc[21:0]")
    print(f"{name}: shared pairs {shared}, expected {expected:.1f}, standard deviation {deviation:.1f}, "
          f"bound {bound:.1f}: {'pass' if shared_ok else 'FAIL'}")
    print(f"{name}: reset seed 0x{DEFAULT_SEED:08X} reaches {reached} of 1024 bank-and-set values "
          f"with {SPREAD_KEYS} keys: {'pass' if spread_ok else 'FAIL'}")
    passed = shared_ok and spread_ok
    print("COLLISIONS PASS" if passed else "COLLISIONS FAIL")
    return passed


if __name__ == "__main__":
    import sys
    if "--self-test" in sys.argv[1:]:
        self_test()
    if "--collisions" in sys.argv[1:]:
        if not collision_test(frozen="--frozen" in sys.argv[1:]):
            sys.exit(1)
