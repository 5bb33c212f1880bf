from dataclasses import dataclass, field

LANES = 16
SLICES = 8
FEATURES = LANES * SLICES
SETS = 256
WAYS = 4
ENTRIES = 32
RESULT_BEATS = 3 * LANES // 4
ACCUMULATOR_BITS = 24
ACCUMULATOR_MASK = (1 << ACCUMULATOR_BITS) - 1
WORD_MASK = 0xFFFFFFFF


def mix32(value):
    value = ((value ^ (value >> 16)) * 0x045D9F3B) & WORD_MASK
    value = ((value ^ (value >> 16)) * 0x045D9F3B) & WORD_MASK
    return value ^ (value >> 16)


def memory_byte(address):
    """Byte of the memory model at a 40-bit byte address (the testbench computes the same)."""
    low = address & WORD_MASK
    high = (address >> 32) & 0xFF
    return mix32(low ^ ((high * 0x27D4EB2D) & WORD_MASK)) & 0xFF


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed24(value):
    value &= ACCUMULATOR_MASK
    return value - (1 << 24) if value & 0x800000 else value


@dataclass
class Edge:
    destination: int
    source: int
    weight: int
    degree: int = 0
    last: bool = False

    def word(self):
        return ((int(self.last) << 63) | ((self.degree & 7) << 60) | ((self.weight & 0xFF) << 52)
                | ((self.source & 0x3FFFFFF) << 26) | (self.destination & 0x3FFFFFF))

    @classmethod
    def from_word(cls, word):
        return cls(destination=word & 0x3FFFFFF, source=(word >> 26) & 0x3FFFFFF,
                   weight=(word >> 52) & 0xFF, degree=(word >> 60) & 7, last=bool(word >> 63))


class Memory:
    """Feature memory seen through the AXI4 read port."""

    def __init__(self, overrides=None):
        # vertex address -> 128 feature bytes, for the peak workload's patterns
        self.overrides = dict(overrides or {})

    def vertex_bytes(self, address):
        if address in self.overrides:
            return list(self.overrides[address])
        return [memory_byte(address + offset) for offset in range(FEATURES)]

    def features(self, base, vertex):
        return [signed8(byte) for byte in self.vertex_bytes(vertex_address(base, vertex))]


def vertex_address(base, vertex):
    return (base + vertex * FEATURES) & ((1 << 40) - 1)


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    degree: int = 0


@dataclass
class CacheSet:
    ways: list = field(default_factory=lambda: [Way() for _ in range(WAYS)])
    root: int = 0
    b01: int = 0
    b23: int = 0

    def find(self, tag):
        for index, way in enumerate(self.ways):
            if way.valid and way.tag == tag:
                return index
        return None

    def touch(self, way):
        self.root = int(way < 2)
        if way < 2:
            self.b01 = int(way == 0)
        else:
            self.b23 = int(way == 2)

    def plru_order(self):
        first_pair = (0, 1) if self.root == 0 else (2, 3)
        second_pair = (2, 3) if self.root == 0 else (0, 1)
        order = []
        for pair in (first_pair, second_pair):
            bit = self.b01 if pair[0] == 0 else self.b23
            order += [pair[bit], pair[1 - bit]]
        return order

    def victim(self):
        for index, way in enumerate(self.ways):
            if not way.valid:
                return index
        lowest = min(way.degree for way in self.ways)
        for index in self.plru_order():
            if self.ways[index].degree == lowest:
                return index
        raise AssertionError("no victim")


class Cache:
    def __init__(self):
        self.sets = [CacheSet() for _ in range(SETS)]

    @staticmethod
    def split(source):
        return source & 0xFF, (source >> 8) & 0x3FFFF

    def lookup(self, source):
        """Returns the way of a hit, and updates the pseudo-LRU bits, or None on a miss."""
        set_index, tag = self.split(source)
        way = self.sets[set_index].find(tag)
        if way is not None:
            self.sets[set_index].touch(way)
        return way

    def contains(self, source):
        set_index, tag = self.split(source)
        return self.sets[set_index].find(tag) is not None

    def fill(self, source, degree):
        """Fill-read and fill-write of one vertex; returns (way, evicted source or None)."""
        set_index, tag = self.split(source)
        cache_set = self.sets[set_index]
        if cache_set.find(tag) is not None:
            return None, None
        way = cache_set.victim()
        old = cache_set.ways[way]
        evicted = (old.tag << 8) | set_index if old.valid else None
        cache_set.ways[way] = Way(valid=True, tag=tag, degree=degree & 7)
        cache_set.touch(way)
        return way, evicted

    def state(self, set_index):
        cache_set = self.sets[set_index]
        return [((way.tag << 8) | set_index) if way.valid else None for way in cache_set.ways]


@dataclass
class Result:
    destination: int
    sums: list

    def bits(self):
        value = 0
        for index, total in enumerate(self.sums):
            value |= (total & ACCUMULATOR_MASK) << (ACCUMULATOR_BITS * index)
        return value

    def beats(self):
        value = self.bits()
        return [(value >> (256 * beat)) & ((1 << 256) - 1) for beat in range(RESULT_BEATS)]


@dataclass
class Entry:
    source: int
    degree: int
    parked: list
    due: int


class Tile:
    """Edge-level tile.

    fill_delay is the number of later edges that pass before a read returns. With
    0 every miss fills at once. A larger delay lets later misses to the same
    source merge into the entry, as they do while a read is in flight.
    """

    def __init__(self, memory=None, base=0, fill_delay=0):
        self.memory = memory or Memory()
        self.base = base
        self.fill_delay = fill_delay
        self.cache = Cache()
        self.entries = []
        self.reads = []
        self.results = []
        self.hits = 0
        self.misses = 0
        self.merges = 0
        self.edge_count = 0
        self.protocol_error = False
        self.open_destination = None
        self.open_sums = None
        self.clock = 0

    def set_base(self, base):
        self.base = base

    def flush(self):
        """Waits for every read, then invalidates every way and loads the base."""
        self.drain_fills()
        self.cache = Cache()

    def reset(self, base=0):
        self.cache = Cache()
        self.entries = []
        self.open_destination = None
        self.open_sums = None
        self.base = base

    def accumulate(self, edge):
        features = self.memory.features(self.base, edge.source)
        weight = signed8(edge.weight)
        for index in range(FEATURES):
            self.open_sums[index] = signed24(self.open_sums[index] + features[index] * weight)

    def close(self):
        self.results.append(Result(self.open_destination, list(self.open_sums)))
        self.open_destination = None
        self.open_sums = None

    def complete_fill(self, entry):
        self.cache.fill(entry.source, entry.degree)
        for edge in entry.parked:
            self.cache.lookup(edge.source)

    def retire_due(self):
        while self.entries and self.entries[0].due <= self.clock:
            self.complete_fill(self.entries.pop(0))

    def drain_fills(self):
        while self.entries:
            self.complete_fill(self.entries.pop(0))

    def edge(self, edge):
        self.edge_count += 1
        self.clock += 1
        self.retire_due()

        if self.open_destination is not None and edge.destination != self.open_destination:
            self.protocol_error = True
            self.close()
        if self.open_destination is None:
            self.open_destination = edge.destination
            self.open_sums = [0] * FEATURES

        if self.cache.lookup(edge.source) is not None:
            self.hits += 1
        else:
            entry = next((item for item in self.entries if item.source == edge.source), None)
            if entry is not None:
                self.merges += 1
                entry.parked.append(edge)
            else:
                if len(self.entries) == ENTRIES:
                    self.complete_fill(self.entries.pop(0))
                self.misses += 1
                self.reads.append(vertex_address(self.base, edge.source))
                entry = Entry(edge.source, edge.degree, [edge], self.clock + self.fill_delay)
                self.entries.append(entry)
                if self.fill_delay == 0:
                    self.retire_due()

        self.accumulate(edge)
        if edge.last:
            self.close()

    def run(self, edges):
        for edge in edges:
            self.edge(edge)
        self.drain_fills()
        return self.results


def expected_sums(memory, base, edges):
    """Direct sums, independent of the cache, for cross-checking the tile model."""
    results = []
    destination = None
    sums = None
    for edge in edges:
        if destination is not None and edge.destination != destination:
            results.append(Result(destination, sums))
            destination = None
        if destination is None:
            destination = edge.destination
            sums = [0] * FEATURES
        features = memory.features(base, edge.source)
        for index in range(FEATURES):
            sums[index] = signed24(sums[index] + features[index] * signed8(edge.weight))
        if edge.last:
            results.append(Result(destination, sums))
            destination = None
    return results
