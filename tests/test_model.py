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


# command path

def started_block():
    block = m.Block()
    assert block.send(m.restart_packet(0)) == [m.response(0, m.OP_RESTART, m.ST_OK)]
    return block


def ping(block, seq=0x77):
    (word,) = block.send(m.ping_packet(seq))
    assert word & 0xFFFF == seq and (word >> 16) & 0xF == m.OP_PING
    assert (word >> 20) & 0xF == 0 and word >> 40 == 0
    return (word >> 24) & 0xFF, (word >> 32) & 0xFF


def commit(block, seq=1):
    return block.send(m.commit_packet(seq))


def test_ping_returns_commit_count():
    block = started_block()
    assert ping(block) == (m.ST_OK, 0)
    for count in range(1, 4):
        assert commit(block, count) == [m.response(count, m.OP_COMMIT, m.ST_OK, count)]
        assert ping(block) == (m.ST_OK, count)
    assert block.send(m.ping_packet(0xBEEF)) == [m.response(0xBEEF, m.OP_PING, m.ST_OK, 3)]


def test_commit_count_wraps():
    block = started_block()
    seen = []
    for count in range(1, 301):
        commit(block, count)
        seen.append(ping(block)[1])
    assert seen[254:257] == [255, 0, 1]
    assert seen[-1] == 300 % 256
    print("300 commits, count %d" % seen[-1])


def test_refused_and_failed_commits_not_counted():
    block = m.Block()
    assert commit(block) == [m.response(1, m.OP_COMMIT, m.ST_HALTED)]
    block.send(m.restart_packet(2))
    assert ping(block) == (m.ST_OK, 0)

    # announce a data beat, or send one unannounced
    bad = [
        m.packet(m.header(m.OP_COMMIT, 1, 3), [0]),
        m.packet(m.header(m.OP_COMMIT, 1, 4)),
        m.packet(m.header(m.OP_COMMIT, 0, 5), [0]),
    ]
    for beats in bad:
        (word,) = block.send(beats)
        assert (word >> 24) & 0xFF == m.ST_BAD_LENGTH
    assert ping(block) == (m.ST_OK, 0)
    commit(block, 6)
    assert ping(block) == (m.ST_OK, 1)


def test_ping_while_halted():
    block = m.Block()
    assert ping(block) == (m.ST_HALTED, 0)
    block = started_block()
    commit(block)
    block.lookup_reset()
    assert ping(block) == (m.ST_HALTED, 0)
    assert commit(block) == [m.response(1, m.OP_COMMIT, m.ST_HALTED)]
    assert ping(block) == (m.ST_HALTED, 0)


def test_ping_after_restart():
    block = started_block()
    commit(block)
    block.lookup_reset()
    block.send(m.restart_packet(9))
    assert ping(block) == (m.ST_OK, 0)
    commit(block)
    assert ping(block) == (m.ST_OK, 1)


def test_ping_bad_length():
    block = started_block()
    commit(block)
    cases = {
        "field 1, tlast on header": m.packet(m.header(m.OP_PING, 1, 7)),
        "field 1, one data beat": m.packet(m.header(m.OP_PING, 1, 7), [0]),
        "field 16, 16 data beats": m.packet(m.header(m.OP_PING, 16, 7), [0] * 16),
        "field 0, tlast late": m.packet(m.header(m.OP_PING, 0, 7), [0]),
        "field 0, 20 beats": m.packet(m.header(m.OP_PING, 0, 7), [0] * 19),
    }
    for name, beats in cases.items():
        assert block.send(beats) == [m.response(7, m.OP_PING, m.ST_BAD_LENGTH)], name
        print("%s: bad length" % name)
    assert ping(block) == (m.ST_OK, 1)


def test_ping_cut_by_lookup_reset():
    block = started_block()
    commit(block)
    beats = m.packet(m.header(m.OP_PING, 0, 0x31), [0, 0])
    assert block.beat(*beats[0]) is None
    block.lookup_reset()
    assert block.send(beats[1:]) == [m.response(0x31, m.OP_PING, m.ST_ABORTED)]
    assert ping(block) == (m.ST_HALTED, 0)


def test_host_reset_keeps_count():
    block = started_block()
    for seq in range(5):
        commit(block, seq)

    # drop an open packet without response
    beats = m.packet(m.header(m.OP_PING, 0, 0x40), [0])
    assert block.beat(*beats[0]) is None
    block.host_reset()
    assert ping(block) == (m.ST_OK, 5)

    block.lookup_reset()
    block.host_reset()
    assert ping(block) == (m.ST_HALTED, 0)


def test_lookup_reset_clears_count():
    block = started_block()
    for seq in range(5):
        commit(block, seq)
    block.lookup_reset()
    block.send(m.restart_packet(1))
    assert ping(block) == (m.ST_OK, 0)


def test_other_responses_keep_high_bits_zero():
    block = started_block()
    for seq in range(3):
        commit(block, seq)
    packets = [
        m.stage_packet(1, 0, [1, 2]),
        m.stage_packet(2, 511, [1, 2]),
        m.packet(m.header(m.OP_STAGE, 0, 3)),
        m.node_write_packet(4, 3, 511, 5),
        m.node_write_packet(5, 7, 0, 5),
        m.move_packet(6, 6, 0, 0, 2),
        m.move_packet(7, 1, 255, 0, 2),
        m.index_write_packet(8, 0, 0x10, 1, 1),
        m.index_write_packet(9, m.RANGE_COUNT, 0x10, 1, 1),
        m.restart_packet(11),
        m.packet(m.header(0x9, 0, 12)),
    ]
    statuses = set()
    for beats in packets:
        (word,) = block.send(beats)
        statuses.add((word >> 24) & 0xFF)
        assert word >> 32 == 0 and (word >> 20) & 0xF == 0, hex(word)

    # halted and aborted
    block.lookup_reset()
    (word,) = block.send(m.commit_packet(13))
    statuses.add((word >> 24) & 0xFF)
    assert word >> 32 == 0
    beats = m.stage_packet(14, 0, [1, 2])
    block.beat(*beats[0])
    block.lookup_reset()
    (word,) = block.send(beats[1:])
    statuses.add((word >> 24) & 0xFF)
    assert word >> 32 == 0
    assert statuses == {m.ST_OK, m.ST_BAD_OPCODE, m.ST_BAD_LENGTH, m.ST_BAD_RANGE,
                        m.ST_HALTED, m.ST_ABORTED}


def test_high_opcodes_are_bad():
    block = started_block()
    commit(block)
    for opcode in range(0x7, 0x10):
        assert block.send(m.packet(m.header(opcode, 0, opcode))) == [
            m.response(opcode, opcode, m.ST_BAD_OPCODE)]
    assert ping(block) == (m.ST_OK, 1)


def test_block_loads_table():
    rng = random.Random(6)
    routes = random_routes(rng, 30)
    table = m.compile_routes(routes)
    block = started_block()
    packets = m.load_packets(table, seq=1, stage_levels=(2, 6)) + [m.commit_packet(0xFFFF)]
    for beats in packets:
        (word,) = block.send(beats)
        assert (word >> 24) & 0xFF == m.ST_OK, hex(word)
    assert block.table.nodes == table.nodes
    assert block.table.index == table.index
    for key in probe_keys(rng, routes, 100):
        assert m.lookup(block.table, key) == m.brute_force(routes, key), hex(key)
    print("%d packets loaded" % len(packets))


# commit count in the commit's response (release 1.4)

def commit_count(block, seq=1):
    (word,) = commit(block, seq)
    assert word & 0xFFFF == seq and (word >> 16) & 0xF == m.OP_COMMIT
    assert (word >> 20) & 0xF == 0 and word >> 40 == 0
    return (word >> 24) & 0xFF, (word >> 32) & 0xFF


def test_commit_returns_count():
    block = started_block()
    for count in range(1, 6):
        assert commit_count(block, count) == (m.ST_OK, count)
    assert commit(block, 0x1234) == [m.response(0x1234, m.OP_COMMIT, m.ST_OK, 6)]


def test_ping_after_commit_matches_it():
    block = started_block()
    for seq in range(20):
        status, count = commit_count(block, seq)
        assert status == m.ST_OK
        assert ping(block) == (m.ST_OK, count)


def test_commit_count_wraps_in_response():
    block = started_block()
    seen = [commit_count(block, seq)[1] for seq in range(1, 301)]
    assert seen[254:257] == [255, 0, 1]
    assert seen[-1] == 300 % 256
    assert ping(block) == (m.ST_OK, 300 % 256)
    print("256th commit answered count %d" % seen[255])


def test_wrap_counts_from_lookup_reset():
    block = started_block()
    for seq in range(100):
        commit(block, seq)
    block.lookup_reset()
    block.send(m.restart_packet(1))
    seen = [commit_count(block, seq)[1] for seq in range(256)]
    assert seen[0] == 1
    assert seen[255] == 0


def test_halted_commit_has_no_count():
    block = m.Block()
    assert commit(block, 3) == [m.response(3, m.OP_COMMIT, m.ST_HALTED)]
    block.send(m.restart_packet(4))
    for seq in range(3):
        commit(block, seq)
    block.lookup_reset()
    (word,) = commit(block, 5)
    assert word == m.response(5, m.OP_COMMIT, m.ST_HALTED)
    assert word >> 32 == 0
    block.send(m.restart_packet(6))
    assert commit_count(block, 7) == (m.ST_OK, 1)


def test_failed_commits_have_no_count():
    block = started_block()
    for seq in range(4):
        commit(block, seq)
    bad = {
        "field 1, one data beat": m.packet(m.header(m.OP_COMMIT, 1, 8), [0]),
        "field 1, tlast on header": m.packet(m.header(m.OP_COMMIT, 1, 8)),
        "field 0, tlast late": m.packet(m.header(m.OP_COMMIT, 0, 8), [0]),
        "field 16, 16 data beats": m.packet(m.header(m.OP_COMMIT, 16, 8), [0] * 16),
    }
    for name, beats in bad.items():
        (word,) = block.send(beats)
        assert word == m.response(8, m.OP_COMMIT, m.ST_BAD_LENGTH), name
        assert word >> 32 == 0, name
        print("%s: bad length, no count" % name)
    assert commit_count(block, 9) == (m.ST_OK, 5)


def test_commit_cut_by_lookup_reset():
    block = started_block()
    for seq in range(3):
        commit(block, seq)
    beats = m.packet(m.header(m.OP_COMMIT, 0, 0x52), [0, 0])
    assert block.beat(*beats[0]) is None
    block.lookup_reset()
    (word,) = block.send(beats[1:])
    assert word == m.response(0x52, m.OP_COMMIT, m.ST_ABORTED)
    assert word >> 32 == 0
    block.send(m.restart_packet(0x53))
    assert commit_count(block, 0x54) == (m.ST_OK, 1)


def test_commit_after_dropped_response():
    block = started_block()
    assert commit_count(block, 1) == (m.ST_OK, 1)

    # the host reset drops the second commit's response, which still counted
    commit(block, 2)
    block.host_reset()
    assert commit_count(block, 3) == (m.ST_OK, 3)
    commit(block, 4)
    block.host_reset()
    assert ping(block) == (m.ST_OK, 4)
