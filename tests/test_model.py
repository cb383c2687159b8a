# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import lpm_model as m  # noqa: E402


def ip(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def random_routes(rng, count):
    vrfs = rng.sample(range(1, 40), 3)
    routes = []
    for _ in range(count):
        vrf = rng.choice(vrfs)
        length = rng.choice([0, 4, 8, 8, 12, 16, 16, 20, 24, 24, 26, 28, 30, 32, 32])
        # keep routes close together so that tries get deep and wide
        prefix = (rng.choice([10, 11, 172, 192]) << 24) | (rng.randrange(4) << 16)
        prefix |= rng.randrange(4) << 8 | rng.randrange(256)
        routes.append(m.Route(vrf, prefix, length, rng.randrange(1, 1 << 18)))
    return routes


def probe_keys(rng, routes, count):
    keys = []
    for route in routes:
        span = 1 << (32 - route.length)
        start = route.prefix & ~(span - 1) & 0xFFFFFFFF
        for dest in (start, start + span - 1, start + rng.randrange(span), start - 1, start + span):
            keys.append(m.key_of(route.vrf, dest & 0xFFFFFFFF))
    for _ in range(count):
        keys.append(rng.randrange(1 << 48))
    return keys


@pytest.mark.parametrize("seed", range(12))
def test_compiler_matches_brute_force(seed):
    rng = random.Random(seed)
    routes = random_routes(rng, 60)
    table = m.compile_routes(routes)
    checked = 0
    for key in probe_keys(rng, routes, 300):
        assert m.lookup(table, key) == m.brute_force(routes, key), hex(key)
        checked += 1
    print("seed %d: %d keys checked" % (seed, checked))


def test_nodes_stay_within_run_limits():
    rng = random.Random(99)
    table = m.compile_routes(random_routes(rng, 80))
    for level in range(1, m.LEVELS + 1):
        for word in table.nodes[level - 1].values():
            child_bitmap, _, runs, _ = m.decode_node(level, word)
            assert bin(runs | 1).count("1") <= m.LEAF_RUNS[level - 1]
            assert word >> 121 == 0
            if level < m.LEVELS:
                assert (word >> 60) & 0xF == 0


def test_push_down_keeps_four_runs():
    # six /8 routes in one /4 give six runs on level 1 before push-down
    routes = [m.Route(1, (16 + 2 * i) << 24, 8, 100 + i) for i in range(6)]
    routes.append(m.Route(1, 0, 0, 7))
    table = m.compile_routes(routes)
    for key in range(0, 1 << 32, 1 << 20):
        assert m.lookup(table, m.key_of(1, key)) == m.brute_force(routes, m.key_of(1, key))


def r2_routes():
    return [
        m.Route(10, ip("10.1.2.0"), 24, 40),
        m.Route(10, ip("10.1.2.1"), 32, 41),
        m.Route(10, ip("10.1.2.2"), 32, 42),
        m.Route(10, ip("10.1.2.3"), 32, 43),
    ]


def test_r2_host_routes_compile():
    routes = r2_routes()
    table = m.compile_routes(routes)
    assert m.lookup(table, m.key_of(10, ip("10.1.2.4"))) == (1, 40)
    assert m.lookup(table, m.key_of(10, ip("10.1.2.3"))) == (1, 43)
    five_runs = [w for w in table.nodes[5].values() if bin((w & 0xFFFF) | 1).count("1") == 5]
    assert len(five_runs) == 1
    for last in range(256):
        key = m.key_of(10, ip("10.1.2.0") + last)
        assert m.lookup(table, key) == m.brute_force(routes, key)


def test_six_runs_on_level_6_rejected():
    routes = r2_routes()[:3] + [m.Route(10, ip("10.1.2.4"), 32, 44)]
    with pytest.raises(m.TableError):
        m.compile_routes(routes)


def test_too_many_ranges_rejected():
    routes = [m.Route(1, i << 25, 8, i + 1) for i in range(40)]
    with pytest.raises(m.TableError):
        m.compile_routes(routes, range_count=8)


def test_walk_on_raw_words():
    nodes = [dict() for _ in range(m.LEVELS)]
    # child at value 15 wraps from base 511 to address 0 of level 3
    nodes[0][0] = m.encode_node(1, 0x8001, 256 + 7, 0, [(1, 1)])
    nodes[1][7] = m.encode_node(2, 0x8002, 511, 0x0004, [(1, 2), (0, 3)])
    nodes[1][8] = m.encode_node(2, 0, 0, 0, [(1, 9)])
    nodes[2][0] = m.encode_node(3, 0x0001, 100, 0x1248, [(1, 4), (1, 5), (1, 6), (1, 7)])
    nodes[2][511] = m.encode_node(3, 0, 0, 0, [(0, 8)])
    nodes[3][100] = m.encode_node(4, 0x0001, 200, 0, [(1, 11)])
    nodes[4][200] = m.encode_node(5, 0x0001, 300, 0, [(1, 12)])
    # level 6: six runs, the sixth is past the last leaf
    nodes[5][300] = m.encode_node(6, 0, 0, 0x003F, [(1, 20 + i) for i in range(5)])
    assert m.walk(nodes, 0, 0x000000) == (1, 2)
    assert m.walk(nodes, 0, 0x020000) == m.MISS
    assert m.walk(nodes, 0, 0x010000) == m.MISS
    assert m.walk(nodes, 0, 0x030000) == m.MISS
    assert m.walk(nodes, 0, 0xF00000) == (1, 9)
    assert m.walk(nodes, 0, 0x0F0000) == (1, 20)
    assert m.walk(nodes, 0, 0x0F1000) == (1, 4)
    assert m.walk(nodes, 0, 0x0F3000) == (1, 5)
    assert m.walk(nodes, 0, 0x0F6000) == (1, 6)
    assert m.walk(nodes, 0, 0x0FB000) == (1, 7)
    assert m.walk(nodes, 0, 0x0FC000) == m.MISS
    assert m.walk(nodes, 0, 0x0F0004) == (1, 24)
    assert m.walk(nodes, 0, 0x0F0005) == m.MISS
    assert m.walk(nodes, 0, 0x0F000F) == m.MISS


def test_packet_fields():
    head = m.header(m.OP_MOVE, 0, 0x1234, level=5, address=0x1AB, source=0x0CD, count=512)
    assert head & 0xF == 3
    assert (head >> 16) & 0xFFFF == 0x1234
    assert (head >> 32) & 7 == 5
    assert (head >> 48) & 0x1FF == 0x1AB
    assert (head >> 64) & 0x1FF == 0x0CD
    assert (head >> 80) & 0x3FF == 512
    head = m.header(m.OP_INDEX_WRITE, 0, 1, address=63, valid=1, boundary=0xABCDEF, root=0x5A)
    assert head >> 95 == (0x5A << 25) | (0xABCDEF << 1) | 1
    beats = m.stage_packet(3, 10, [1, 2, 3])
    assert [last for _, last in beats] == [False, False, False, True]
    assert (beats[0][0] >> 4) & 0x1F == 3


def test_load_packets_rebuild_table():
    rng = random.Random(5)
    routes = random_routes(rng, 30)
    table = m.compile_routes(routes)
    staging = {}
    nodes = [dict() for _ in range(m.LEVELS)]
    index = [(0, 0, 0)] * m.RANGE_COUNT
    for beats in m.load_packets(table, stage_levels=(3, 6)):
        head = beats[0][0]
        opcode = head & 0xF
        address = (head >> 48) & 0x1FF
        level = (head >> 32) & 7
        if opcode == m.OP_STAGE:
            for offset, (word, _) in enumerate(beats[1:]):
                staging[address + offset] = word
        elif opcode == m.OP_MOVE:
            source = (head >> 64) & 0x1FF
            for offset in range((head >> 80) & 0x3FF):
                nodes[level - 1][address + offset] = staging[source + offset]
        elif opcode == m.OP_NODE_WRITE:
            nodes[level - 1][address] = beats[1][0]
        elif opcode == m.OP_INDEX_WRITE:
            index[address] = ((head >> 96) & 0xFFFFFF, head >> 120, (head >> 95) & 1)
    assert nodes == table.nodes
    assert index == table.index
