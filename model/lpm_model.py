"""Quintanar-LPM reference model"""

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "lpm_pkg.sv"


def package_value(name):
    """A localparam of the RTL package, so that both sides size alike."""
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, PACKAGE.read_text())
    if match is None:
        raise RuntimeError("%s not found in %s" % (name, PACKAGE))
    return int(match.group(1))


# table geometry
RANGE_COUNT = package_value("RANGE_COUNT")
LEVELS = 6
LEVEL_SIZES = (256, 256, 512, 512, 512, 512)
STAGING_WORDS = 512
MAX_DATA_BEATS = 16
STRIDE = 4
LEAF_RUNS = (4, 4, 4, 4, 4, 5)

# host command opcodes
OP_PING = 0x0
OP_STAGE = 0x1
OP_NODE_WRITE = 0x2
OP_MOVE = 0x3
OP_INDEX_WRITE = 0x4
OP_COMMIT = 0x5
OP_RESTART = 0x6

# response status codes
ST_OK = 0x00
ST_BAD_OPCODE = 0x01
ST_BAD_LENGTH = 0x02
ST_BAD_RANGE = 0x03
ST_HALTED = 0x04
ST_ABORTED = 0x05

# data beats of each command
DATA_BEATS = {
    OP_PING: (0,),
    OP_STAGE: tuple(range(1, MAX_DATA_BEATS + 1)),
    OP_NODE_WRITE: (1,),
    OP_MOVE: (0,),
    OP_INDEX_WRITE: (0,),
    OP_COMMIT: (0,),
    OP_RESTART: (0,),
}

MISS = (0, 0)


class TableError(Exception):
    """The route set does not fit the block's table limits."""


@dataclass(frozen=True)
class Route:
    vrf: int
    prefix: int
    length: int
    next_hop: int

    def covers(self, vrf, dest):
        if vrf != self.vrf:
            return False
        shift = 32 - self.length
        return (dest >> shift) == (self.prefix >> shift)


@dataclass
class Table:
    index: list = field(default_factory=lambda: [(0, 0, 0)] * RANGE_COUNT)
    nodes: list = field(default_factory=lambda: [dict() for _ in range(LEVELS)])


def key_of(vrf, dest):
    return (vrf << 32) | dest


def leaf_bits(leaf):
    hit, hop = leaf
    return (hit << 18) | hop


def leaf_value(bits):
    return ((bits >> 18) & 1, bits & 0x3FFFF)


# node words

def encode_node(level, child_bitmap, child_base, runs, leaves):
    if level < LEVELS:
        word = child_bitmap & 0xFFFF
        word |= (child_base & 0x1FF) << 16
        word |= (runs & 0xFFFF) << 25
        offsets = (41, 64, 83, 102)
    else:
        word = runs & 0xFFFF
        offsets = (16, 35, 54, 73, 92)
    if len(leaves) > len(offsets):
        raise ValueError("too many leaves for a level %d node" % level)
    for offset, leaf in zip(offsets, leaves):
        word |= leaf_bits(leaf) << offset
    return word


def decode_node(level, word):
    if level < LEVELS:
        child_bitmap = word & 0xFFFF
        child_base = (word >> 16) & 0x1FF
        runs = (word >> 25) & 0xFFFF
        offsets = (41, 64, 83, 102)
    else:
        child_bitmap = 0
        child_base = 0
        runs = word & 0xFFFF
        offsets = (16, 35, 54, 73, 92)
    leaves = [leaf_value((word >> offset) & 0x7FFFF) for offset in offsets]
    return child_bitmap, child_base, runs, leaves


# lookup

def index_select(index, index_key):
    for entry in range(len(index) - 1, -1, -1):
        boundary, root, valid = index[entry]
        if valid and boundary <= index_key:
            return root
    return None


def walk(nodes, root, key):
    """Walk the six levels from a level 1 address, as the interface states.

    nodes[level - 1] maps an address to a 128-bit word. A walk that reads an
    address with no word raises KeyError.
    """
    address = root
    for level in range(1, LEVELS + 1):
        value = (key >> (20 - STRIDE * (level - 1))) & 0xF
        word = nodes[level - 1][address]
        child_bitmap, child_base, runs, leaves = decode_node(level, word)
        if level < LEVELS and (child_bitmap >> value) & 1:
            below = bin(child_bitmap & ((1 << value) - 1)).count("1")
            address = (child_base + below) % LEVEL_SIZES[level]
            continue
        runs |= 1
        leaf_index = bin(runs & ((2 << value) - 1)).count("1") - 1
        if leaf_index >= LEAF_RUNS[level - 1]:
            return MISS
        hit, hop = leaves[leaf_index]
        return (1, hop) if hit else MISS
    raise AssertionError("walk passed level 6")


def lookup(table, key):
    root = index_select(table.index, (key >> 24) & 0xFFFFFF)
    if root is None:
        return MISS
    return walk(table.nodes, root, key & 0xFFFFFF)


def brute_force(routes, key):
    routes = normalize(routes)
    vrf = key >> 32
    dest = key & 0xFFFFFFFF
    best = None
    for route in routes:
        if route.covers(vrf, dest) and (best is None or route.length > best.length):
            best = route
    return MISS if best is None else (1, best.next_hop)


# route compiler

def normalize(routes):
    """Routes with host bits cleared. A later route replaces an equal prefix."""
    table = {}
    for route in routes:
        if not 0 <= route.length <= 32:
            raise TableError("prefix length %d" % route.length)
        if not 0 <= route.next_hop < (1 << 18):
            raise TableError("next hop %d" % route.next_hop)
        mask = ((1 << route.length) - 1) << (32 - route.length)
        clean = Route(route.vrf, route.prefix & mask, route.length, route.next_hop)
        table[(clean.vrf, clean.prefix, clean.length)] = clean
    return list(table.values())


def _runs(values):
    """Leaf runs of 16 values, with None for a child position."""
    runs = []
    for position, value in enumerate(values):
        if value is None:
            continue
        if not runs:
            runs.append([0, value, [position]])
        elif runs[-1][1] != value:
            runs.append([position, value, [position]])
        else:
            runs[-1][2].append(position)
    if not runs:
        runs.append([0, MISS, []])
    return runs


def _push_down(values, limit):
    """Pick positions to turn into children until at most limit runs remain."""
    values = list(values)
    pushed = set()
    while len(_runs(values)) > limit:
        best = None
        for candidate in _runs(values):
            trial = [None if p in candidate[2] else v for p, v in enumerate(values)]
            gain = len(_runs(values)) - len(_runs(trial))
            cost = len(candidate[2])
            score = (gain / cost, -cost)
            if best is None or score > best[0]:
                best = (score, candidate[2])
        for position in best[1]:
            values[position] = None
            pushed.add(position)
    return pushed


class Compiler:
    """Leaf-pushed tries and range index for a route set.

    first_free and end_free bound the node addresses that it may use on each
    level, so that other words can share the memories.
    """

    def __init__(self, range_count=RANGE_COUNT, first_free=None, end_free=None):
        self.range_count = range_count
        self.table = Table(index=[(0, 0, 0)] * range_count)
        self.next_free = list(first_free or [0] * LEVELS)
        self.end_free = list(end_free or LEVEL_SIZES)

    def allocate(self, level, count):
        address = self.next_free[level - 1]
        if address + count > self.end_free[level - 1]:
            raise TableError("level %d needs more than %d nodes" % (level, self.end_free[level - 1]))
        self.next_free[level - 1] += count
        return address

    def build(self, level, address, space, routes):
        """Write the node for a 24-bit suffix space.

        space is the value of the fixed top bits, left aligned in 24 bits, with
        4 * (level - 1) bits fixed. routes hold (value, length, leaf) within the
        24-bit suffix, and a length of 0 stands for the inherited default.
        """
        fixed = STRIDE * (level - 1)
        values = []
        deeper = []
        for value in range(16):
            child_space = space | (value << (20 - fixed))
            child_bits = fixed + STRIDE
            best = None
            inside = []
            for route in routes:
                route_value, length, leaf = route
                if length <= child_bits:
                    shift = 24 - length
                    if (route_value >> shift) == (child_space >> shift):
                        if best is None or length > best[1]:
                            best = route
                else:
                    shift = 24 - child_bits
                    if (route_value >> shift) == (child_space >> shift):
                        inside.append(route)
            values.append(MISS if best is None else best[2])
            deeper.append((child_space, best, inside))

        children = set()
        if level < LEVELS:
            children = {value for value in range(16) if deeper[value][2]}
            leaf_values = [None if v in children else values[v] for v in range(16)]
            children |= _push_down(leaf_values, LEAF_RUNS[level - 1])
        leaf_values = [None if v in children else values[v] for v in range(16)]
        runs = _runs(leaf_values)
        if len(runs) > LEAF_RUNS[level - 1]:
            raise TableError("a level %d node needs %d leaf runs" % (level, len(runs)))

        child_bitmap = 0
        for value in children:
            child_bitmap |= 1 << value
        child_base = 0
        if children:
            child_base = self.allocate(level + 1, len(children))
        run_bitmap = 0
        for run in runs:
            run_bitmap |= 1 << run[0]
        word = encode_node(level, child_bitmap, child_base, run_bitmap, [run[1] for run in runs])
        self.table.nodes[level - 1][address] = word

        for offset, value in enumerate(sorted(children)):
            child_space, best, inside = deeper[value]
            child_routes = list(inside)
            if best is not None:
                child_routes.append(best)
            self.build(level + 1, child_base + offset, child_space, child_routes)

    def compile(self, routes):
        routes = normalize(routes)
        by_vrf = {}
        for route in routes:
            by_vrf.setdefault(route.vrf, []).append(route)

        # subtrie signature of every index key that has routes
        regions = []
        for vrf in sorted(by_vrf):
            for top in range(256):
                short = None
                longer = []
                for route in by_vrf[vrf]:
                    if route.length <= 8:
                        if (top >> (8 - route.length)) == (route.prefix >> (32 - route.length)):
                            if short is None or route.length > short.length:
                                short = route
                    elif (route.prefix >> 24) == top:
                        suffix = route.prefix & 0xFFFFFF
                        longer.append((suffix, route.length - 8, (1, route.next_hop)))
                signature = [] if short is None else [(0, 0, (1, short.next_hop))]
                signature = tuple(sorted(signature + longer))
                regions.append(((vrf << 8) | top, signature))

        # merge neighbours with equal subtries, with miss regions between VRFs
        ranges = []
        expected_next = 0
        for index_key, signature in regions:
            if index_key != expected_next and (not ranges or ranges[-1][1] != ()):
                ranges.append((expected_next, ()))
            if not ranges or ranges[-1][1] != signature:
                ranges.append((index_key, signature))
            expected_next = index_key + 1
        if expected_next < (1 << 24) and ranges and ranges[-1][1] != ():
            ranges.append((expected_next, ()))
        if ranges and ranges[0] == (0, ()):
            ranges.pop(0)
        if len(ranges) > self.range_count:
            raise TableError("%d ranges, the index holds %d" % (len(ranges), self.range_count))

        roots = {}
        index = []
        for boundary, signature in ranges:
            if signature not in roots:
                roots[signature] = self.allocate(1, 1)
                self.build(1, roots[signature], 0, list(signature))
            index.append((boundary, roots[signature], 1))
        index += [(0, 0, 0)] * (self.range_count - len(index))
        self.table.index = index
        return self.table


def compile_routes(routes, range_count=RANGE_COUNT, first_free=None, end_free=None):
    return Compiler(range_count, first_free, end_free).compile(routes)


# packets

def header(opcode, beats, seq, level=0, address=0, source=0, count=0, valid=0, boundary=0, root=0):
    word = opcode & 0xF
    word |= (beats & 0x1F) << 4
    word |= (seq & 0xFFFF) << 16
    word |= (level & 0x7) << 32
    word |= (address & 0x1FF) << 48
    word |= (source & 0x1FF) << 64
    word |= (count & 0x3FF) << 80
    word |= (valid & 1) << 95
    word |= (boundary & 0xFFFFFF) << 96
    word |= (root & 0xFF) << 120
    return word


def packet(head, data=()):
    """Beats of one packet as (data, last) pairs."""
    beats = [head] + list(data)
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def stage_packet(seq, address, words):
    return packet(header(OP_STAGE, len(words), seq, address=address), words)


def node_write_packet(seq, level, address, word):
    return packet(header(OP_NODE_WRITE, 1, seq, level=level, address=address), [word])


def move_packet(seq, level, address, source, count):
    return packet(header(OP_MOVE, 0, seq, level=level, address=address, source=source, count=count))


def index_write_packet(seq, entry, boundary, root, valid):
    return packet(header(OP_INDEX_WRITE, 0, seq, address=entry, valid=valid, boundary=boundary, root=root))


def commit_packet(seq):
    return packet(header(OP_COMMIT, 0, seq))


def restart_packet(seq):
    return packet(header(OP_RESTART, 0, seq))


def ping_packet(seq):
    return packet(header(OP_PING, 0, seq))


def response(seq, opcode, status, commits=0):
    word = (seq & 0xFFFF) | ((opcode & 0xF) << 16) | ((status & 0xFF) << 24)
    return word | ((commits & 0xFF) << 32)


def load_packets(table, seq=0, stage_levels=(), staging_base=0):
    """Packets that write a table's nodes and shadow index.

    Levels in stage_levels are written by stage and move packets, the others
    by node writes. Only valid index entries are written.
    """
    packets = []
    for level in range(1, LEVELS + 1):
        words = table.nodes[level - 1]
        if level in stage_levels:
            for first, run in _address_runs(words):
                for start in range(0, len(run), MAX_DATA_BEATS):
                    chunk = run[start:start + MAX_DATA_BEATS]
                    packets.append(stage_packet(seq, staging_base + start, chunk))
                    seq += 1
                packets.append(move_packet(seq, level, first, staging_base, len(run)))
                seq += 1
        else:
            for address in sorted(words):
                packets.append(node_write_packet(seq, level, address, words[address]))
                seq += 1
    for entry, (boundary, root, valid) in enumerate(table.index):
        if valid:
            packets.append(index_write_packet(seq, entry, boundary, root, 1))
            seq += 1
    return packets


def _address_runs(words):
    runs = []
    for address in sorted(words):
        if runs and address == runs[-1][0] + len(runs[-1][1]) and len(runs[-1][1]) < STAGING_WORDS:
            runs[-1][1].append(words[address])
        else:
            runs.append((address, [words[address]]))
    return runs


# command path

def in_range(head, data_beats):
    opcode = head & 0xF
    level = (head >> 32) & 0x7
    address = (head >> 48) & 0x1FF
    source = (head >> 64) & 0x1FF
    count = (head >> 80) & 0x3FF
    size = LEVEL_SIZES[level - 1] if 1 <= level <= LEVELS else 0
    if opcode == OP_STAGE:
        return address + data_beats <= STAGING_WORDS
    if opcode == OP_NODE_WRITE:
        return address < size
    if opcode == OP_MOVE:
        return 1 <= count <= STAGING_WORDS and source + count <= STAGING_WORDS and address + count <= size
    if opcode == OP_INDEX_WRITE:
        return address < RANGE_COUNT
    return True


class Block:
    """Decoder and update engine, one packet and its response at a time.

    Each command completes before the next beat arrives, so both FIFOs are
    empty at every reset and no queued command or response is dropped.
    """

    def __init__(self):
        self.table = Table()
        self.shadow = [(0, 0, 0)] * RANGE_COUNT
        self.staging = {}
        self.halted = True
        self.commits = 0
        self.open_beats = []
        self.cut = False

    def lookup_reset(self):
        self.table.index = [(0, 0, 0)] * RANGE_COUNT
        self.shadow = [(0, 0, 0)] * RANGE_COUNT
        self.halted = True
        self.commits = 0
        if self.open_beats:
            self.cut = True

    def host_reset(self):
        self.open_beats = []
        self.cut = False

    def beat(self, data, last):
        """Take one request beat, and return the response at its tlast."""
        self.open_beats.append(data)
        if not last:
            return None
        beats, self.open_beats = self.open_beats, []
        cut, self.cut = self.cut, False
        head = beats[0]
        opcode = head & 0xF
        seq = (head >> 16) & 0xFFFF
        field = (head >> 4) & 0x1F

        # checks in the decoder's order
        if cut:
            status = ST_ABORTED
        elif opcode not in DATA_BEATS:
            status = ST_BAD_OPCODE
        elif field not in DATA_BEATS[opcode] or field != len(beats) - 1:
            status = ST_BAD_LENGTH
        elif not in_range(head, field):
            status = ST_BAD_RANGE
        elif self.halted and opcode != OP_RESTART:
            status = ST_HALTED
        else:
            status = ST_OK
            self.execute(head, beats[1:])

        # a ping answers the count, and from release 1.4 an executed commit
        # the count with itself included
        if opcode == OP_PING and status in (ST_OK, ST_HALTED):
            return response(seq, opcode, status, self.commits)
        if opcode == OP_COMMIT and status == ST_OK:
            return response(seq, opcode, status, self.commits)
        return response(seq, opcode, status)

    def send(self, beats):
        responses = [self.beat(data, last) for data, last in beats]
        return [word for word in responses if word is not None]

    def execute(self, head, data):
        opcode = head & 0xF
        level = (head >> 32) & 0x7
        address = (head >> 48) & 0x1FF
        if opcode == OP_STAGE:
            for offset, word in enumerate(data):
                self.staging[address + offset] = word
        elif opcode == OP_NODE_WRITE:
            self.table.nodes[level - 1][address] = data[0]
        elif opcode == OP_MOVE:
            # Drop the node word of a staging word never written. The buffer is
            # not reset, so the model cannot know what the move copies.
            nodes = self.table.nodes[level - 1]
            source = (head >> 64) & 0x1FF
            for offset in range((head >> 80) & 0x3FF):
                if source + offset in self.staging:
                    nodes[address + offset] = self.staging[source + offset]
                else:
                    nodes.pop(address + offset, None)
        elif opcode == OP_INDEX_WRITE:
            self.shadow[address] = ((head >> 96) & 0xFFFFFF, head >> 120, (head >> 95) & 1)
        elif opcode == OP_COMMIT:
            self.table.index = list(self.shadow)
            self.commits = (self.commits + 1) % 256
        elif opcode == OP_RESTART:
            self.halted = False
