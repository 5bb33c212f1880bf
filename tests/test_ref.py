import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from nae_ref import (Cache, CacheSet, Edge, Memory, Result, Tile, Way, expected_sums,  # noqa: E402
                     memory_byte, signed24, vertex_address)
import gen_cases  # noqa: E402


def full_set(degrees):
    cache_set = CacheSet()
    cache_set.ways = [Way(True, 0x100 + index, degree) for index, degree in enumerate(degrees)]
    return cache_set


def test_edge_word_fields():
    edge = Edge(destination=0x2345678, source=0x1ABCDEF, weight=0x9C, degree=5, last=True)
    word = edge.word()
    assert word >> 63 == 1
    assert (word >> 60) & 7 == 5
    assert (word >> 52) & 0xFF == 0x9C
    assert (word >> 26) & 0x3FFFFFF == 0x1ABCDEF
    assert word & 0x3FFFFFF == 0x2345678
    assert Edge.from_word(word) == edge


def test_memory_hash_known_values():
    # the testbench's memory model must return exactly these bytes
    assert [memory_byte(address) for address in (0, 1, 0x80, 0x12_3456_7880)] == [0x00, 0xA7, 0xDA, 0x9F]


def test_invalid_way_first():
    cache_set = full_set([3, 3, 3, 3])
    cache_set.ways[2].valid = False
    assert cache_set.victim() == 2


def test_plru_order_and_touch():
    cache_set = full_set([1, 1, 1, 1])
    assert cache_set.victim() == 0
    cache_set.touch(0)
    assert (cache_set.root, cache_set.b01) == (1, 1)
    assert cache_set.victim() == 2
    cache_set.touch(2)
    assert (cache_set.root, cache_set.b23) == (0, 1)
    assert cache_set.victim() == 1
    cache_set.touch(1)
    assert cache_set.victim() == 3


def test_lowest_degree_wins_over_plru():
    cache_set = full_set([4, 2, 4, 2])
    assert cache_set.plru_order() == [0, 1, 2, 3]
    assert cache_set.victim() == 1
    cache_set.touch(1)
    assert cache_set.plru_order() == [2, 3, 0, 1]
    assert cache_set.victim() == 3


def test_fill_of_resident_vertex_is_cancelled():
    cache = Cache()
    assert cache.fill(0x1234, 2) == (0, None)
    assert cache.fill(0x1234, 2) == (None, None)
    assert cache.state(0x34) == [0x1234, None, None, None]


def test_merges_give_one_read():
    tile = Tile(fill_delay=100)
    edges = [Edge(1, 0x777, 1, 0, index == 5) for index in range(6)]
    tile.run(edges)
    assert tile.reads == [vertex_address(0, 0x777)]
    assert (tile.misses, tile.merges, tile.hits) == (1, 5, 0)


def test_low_degree_vertex_is_evicted_by_its_neighbour():
    tile = Tile(fill_delay=100)
    residents = [(0x100 + index) << 8 for index in range(4)]
    tile.run([Edge(1, source, 1, 2, index == 3) for index, source in enumerate(residents)])
    first, second = 0x3A0 << 8, 0x3B0 << 8
    tile.run([Edge(2, source, 1, 0, index == 5) for index, source in enumerate([first, second] * 3)])
    assert tile.cache.contains(second) and not tile.cache.contains(first)
    assert len(tile.reads) == 6


def test_sums_wrap_at_24_bits():
    memory = Memory({vertex_address(0, 9): [0x80] * 128})
    edges = [Edge(4, 9, 0x80, 0, False)] * 600 + [Edge(4, 9, 0x80, 0, True)]
    result = Tile(memory).run(edges)[0]
    assert result.sums[0] == signed24(601 * 16384)
    assert result.sums[0] == -6930432


def test_destination_change_closes_row():
    tile = Tile()
    tile.run([Edge(1, 5, 1), Edge(1, 6, 1), Edge(2, 5, 1, last=True)])
    assert [result.destination for result in tile.results] == [1, 2]
    assert tile.protocol_error


def test_tile_matches_direct_sums():
    rng = random.Random(4)
    pool, hot, degrees = gen_cases.random_pool(rng)
    edges = [edge for _, edge in gen_cases.random_edges(rng, 400, 77, pool, hot, degrees)]
    memory = Memory()
    for delay in (0, 5):
        assert Tile(memory, fill_delay=delay).run(edges) == expected_sums(memory, 0, edges)


def test_result_beats_layout():
    result = Result(3, [index - 64 for index in range(128)])
    beats = result.beats()
    assert len(beats) == 12
    assert beats[0] & 0xFFFFFF == (-64) & 0xFFFFFF
    assert (beats[11] >> 232) == 63


def test_antirandom_pairs_complement():
    weights = gen_cases.mcat_sequence(8, 2)
    assert weights[:8] == [0x00, 0xFF, 0x0F, 0xF0, 0x33, 0xCC, 0x55, 0xAA]
    for even, odd in zip(weights[0::2], weights[1::2]):
        assert even ^ odd == 0xFF
    assert gen_cases.tree_traversal_seed([0b0000, 0b1111], 4) == 0b1100


def test_workload_window_inverts_every_cycle():
    segments, memory, _ = gen_cases.workload_case()
    warm, stream = segments
    assert stream.flags & gen_cases.WORKLOAD
    resident = {edge.source for _, edge in warm.edges}
    edges = [edge for _, edge in stream.edges]
    assert all(gap == 0 for gap, _ in stream.edges)
    assert {edge.source for edge in edges} <= resident
    for before, after in zip(edges, edges[1:]):
        features_before = memory.vertex_bytes(vertex_address(0, before.source))
        features_after = memory.vertex_bytes(vertex_address(0, after.source))
        assert all(old ^ new == 0xFF for old, new in zip(features_before, features_after))
        assert before.weight ^ after.weight == 0xFF


def test_deep_case_sets_never_overflow():
    # At most four sources per set, so no fill evicts and the reads follow from the edges alone.
    # The two segments before the last evict on purpose, one edge at a time.
    segments = gen_cases.deep_case()
    sources = {edge.source for segment in segments[:-3] + segments[-1:] for _, edge in segment.edges}
    per_set = {}
    for source in sources:
        per_set.setdefault(source & 0xFF, set()).add(source)
    assert max(len(members) for members in per_set.values()) <= 4


def test_deep_rounds_hold_every_entry():
    segments = gen_cases.deep_case()
    for segment in segments[1:5]:
        first = [edge.source for _, edge in segment.edges[:32]]
        assert len(set(first)) == 32
    for index in range(32):
        ones, zeros = gen_cases.complement_pair(index)
        assert ones ^ zeros == 0x3FFFFFF
        assert ones & 0xE0 == 0xE0
