--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -25,6 +25,7 @@
 LEAF_RUNS = (4, 4, 4, 4, 4, 5)
 
 # host command opcodes
+OP_PING = 0x0
 OP_STAGE = 0x1
 OP_NODE_WRITE = 0x2
 OP_MOVE = 0x3
@@ -40,6 +41,17 @@
 ST_HALTED = 0x04
 ST_ABORTED = 0x05
 
+# data beats of each command
+DATA_BEATS = {
+    OP_PING: (0,),
+    OP_STAGE: tuple(range(1, MAX_DATA_BEATS + 1)),
+    OP_NODE_WRITE: (1,),
+    OP_MOVE: (0,),
+    OP_INDEX_WRITE: (0,),
+    OP_COMMIT: (0,),
+    OP_RESTART: (0,),
+}
+
 MISS = (0, 0)
 
 
@@ -397,8 +409,13 @@
     return packet(header(OP_RESTART, 0, seq))
 
 
-def response(seq, opcode, status):
-    return (seq & 0xFFFF) | ((opcode & 0xF) << 16) | ((status & 0xFF) << 24)
+def ping_packet(seq):
+    return packet(header(OP_PING, 0, seq))
+
+
+def response(seq, opcode, status, commits=0):
+    word = (seq & 0xFFFF) | ((opcode & 0xF) << 16) | ((status & 0xFF) << 24)
+    return word | ((commits & 0xFF) << 32)
 
 
 def load_packets(table, seq=0, stage_levels=(), staging_base=0):
@@ -437,3 +454,114 @@
         else:
             runs.append((address, [words[address]]))
     return runs
+
+
+# command path
+
+def in_range(head, data_beats):
+    opcode = head & 0xF
+    level = (head >> 32) & 0x7
+    address = (head >> 48) & 0x1FF
+    source = (head >> 64) & 0x1FF
+    count = (head >> 80) & 0x3FF
+    size = LEVEL_SIZES[level - 1] if 1 <= level <= LEVELS else 0
+    if opcode == OP_STAGE:
+        return address + data_beats <= STAGING_WORDS
+    if opcode == OP_NODE_WRITE:
+        return address < size
+    if opcode == OP_MOVE:
+        return 1 <= count <= STAGING_WORDS and source + count <= STAGING_WORDS and address + count <= size
+    if opcode == OP_INDEX_WRITE:
+        return address < RANGE_COUNT
+    return True
+
+
+class Block:
+    """Decoder and update engine, one packet and its response at a time.
+
+    Each command completes before the next beat arrives, so both FIFOs are
+    empty at every reset and no queued command or response is dropped.
+    """
+
+    def __init__(self):
+        self.table = Table()
+        self.shadow = [(0, 0, 0)] * RANGE_COUNT
+        self.staging = {}
+        self.halted = True
+        self.commits = 0
+        self.open_beats = []
+        self.cut = False
+
+    def lookup_reset(self):
+        self.table.index = [(0, 0, 0)] * RANGE_COUNT
+        self.shadow = [(0, 0, 0)] * RANGE_COUNT
+        self.halted = True
+        self.commits = 0
+        if self.open_beats:
+            self.cut = True
+
+    def host_reset(self):
+        self.open_beats = []
+        self.cut = False
+
+    def beat(self, data, last):
+        """Take one request beat, and return the response at its tlast."""
+        self.open_beats.append(data)
+        if not last:
+            return None
+        beats, self.open_beats = self.open_beats, []
+        cut, self.cut = self.cut, False
+        head = beats[0]
+        opcode = head & 0xF
+        seq = (head >> 16) & 0xFFFF
+        field = (head >> 4) & 0x1F
+
+        # checks in the decoder's order
+        if cut:
+            status = ST_ABORTED
+        elif opcode not in DATA_BEATS:
+            status = ST_BAD_OPCODE
+        elif field not in DATA_BEATS[opcode] or field != len(beats) - 1:
+            status = ST_BAD_LENGTH
+        elif not in_range(head, field):
+            status = ST_BAD_RANGE
+        elif self.halted and opcode != OP_RESTART:
+            status = ST_HALTED
+        else:
+            status = ST_OK
+            self.execute(head, beats[1:])
+
+        if opcode == OP_PING and status in (ST_OK, ST_HALTED):
+            return response(seq, opcode, status, self.commits)
+        return response(seq, opcode, status)
+
+    def send(self, beats):
+        responses = [self.beat(data, last) for data, last in beats]
+        return [word for word in responses if word is not None]
+
+    def execute(self, head, data):
+        opcode = head & 0xF
+        level = (head >> 32) & 0x7
+        address = (head >> 48) & 0x1FF
+        if opcode == OP_STAGE:
+            for offset, word in enumerate(data):
+                self.staging[address + offset] = word
+        elif opcode == OP_NODE_WRITE:
+            self.table.nodes[level - 1][address] = data[0]
+        elif opcode == OP_MOVE:
+            # Drop the node word of a staging word never written. The buffer is
+            # not reset, so the model cannot know what the move copies.
+            nodes = self.table.nodes[level - 1]
+            source = (head >> 64) & 0x1FF
+            for offset in range((head >> 80) & 0x3FF):
+                if source + offset in self.staging:
+                    nodes[address + offset] = self.staging[source + offset]
+                else:
+                    nodes.pop(address + offset, None)
+        elif opcode == OP_INDEX_WRITE:
+            self.shadow[address] = ((head >> 96) & 0xFFFFFF, head >> 120, (head >> 95) & 1)
+        elif opcode == OP_COMMIT:
+            self.table.index = list(self.shadow)
+            self.commits = (self.commits + 1) % 256
+        elif opcode == OP_RESTART:
+            self.halted = False
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -175,3 +175,198 @@
             index[address] = ((head >> 96) & 0xFFFFFF, head >> 120, (head >> 95) & 1)
     assert nodes == table.nodes
     assert index == table.index
+
+
+# command path
+
+def started_block():
+    block = m.Block()
+    assert block.send(m.restart_packet(0)) == [m.response(0, m.OP_RESTART, m.ST_OK)]
+    return block
+
+
+def ping(block, seq=0x77):
+    (word,) = block.send(m.ping_packet(seq))
+    assert word & 0xFFFF == seq and (word >> 16) & 0xF == m.OP_PING
+    assert (word >> 20) & 0xF == 0 and word >> 40 == 0
+    return (word >> 24) & 0xFF, (word >> 32) & 0xFF
+
+
+def commit(block, seq=1):
+    return block.send(m.commit_packet(seq))
+
+
+def test_ping_returns_commit_count():
+    block = started_block()
+    assert ping(block) == (m.ST_OK, 0)
+    for count in range(1, 4):
+        assert commit(block, count) == [m.response(count, m.OP_COMMIT, m.ST_OK)]
+        assert ping(block) == (m.ST_OK, count)
+    assert block.send(m.ping_packet(0xBEEF)) == [m.response(0xBEEF, m.OP_PING, m.ST_OK, 3)]
+
+
+def test_commit_count_wraps():
+    block = started_block()
+    seen = []
+    for count in range(1, 301):
+        commit(block, count)
+        seen.append(ping(block)[1])
+    assert seen[254:257] == [255, 0, 1]
+    assert seen[-1] == 300 % 256
+    print("300 commits, count %d" % seen[-1])
+
+
+def test_refused_and_failed_commits_not_counted():
+    block = m.Block()
+    assert commit(block) == [m.response(1, m.OP_COMMIT, m.ST_HALTED)]
+    block.send(m.restart_packet(2))
+    assert ping(block) == (m.ST_OK, 0)
+
+    # announce a data beat, or send one unannounced
+    bad = [
+        m.packet(m.header(m.OP_COMMIT, 1, 3), [0]),
+        m.packet(m.header(m.OP_COMMIT, 1, 4)),
+        m.packet(m.header(m.OP_COMMIT, 0, 5), [0]),
+    ]
+    for beats in bad:
+        (word,) = block.send(beats)
+        assert (word >> 24) & 0xFF == m.ST_BAD_LENGTH
+    assert ping(block) == (m.ST_OK, 0)
+    commit(block, 6)
+    assert ping(block) == (m.ST_OK, 1)
+
+
+def test_ping_while_halted():
+    block = m.Block()
+    assert ping(block) == (m.ST_HALTED, 0)
+    block = started_block()
+    commit(block)
+    block.lookup_reset()
+    assert ping(block) == (m.ST_HALTED, 0)
+    assert commit(block) == [m.response(1, m.OP_COMMIT, m.ST_HALTED)]
+    assert ping(block) == (m.ST_HALTED, 0)
+
+
+def test_ping_after_restart():
+    block = started_block()
+    commit(block)
+    block.lookup_reset()
+    block.send(m.restart_packet(9))
+    assert ping(block) == (m.ST_OK, 0)
+    commit(block)
+    assert ping(block) == (m.ST_OK, 1)
+
+
+def test_ping_bad_length():
+    block = started_block()
+    commit(block)
+    cases = {
+        "field 1, tlast on header": m.packet(m.header(m.OP_PING, 1, 7)),
+        "field 1, one data beat": m.packet(m.header(m.OP_PING, 1, 7), [0]),
+        "field 16, 16 data beats": m.packet(m.header(m.OP_PING, 16, 7), [0] * 16),
+        "field 0, tlast late": m.packet(m.header(m.OP_PING, 0, 7), [0]),
+        "field 0, 20 beats": m.packet(m.header(m.OP_PING, 0, 7), [0] * 19),
+    }
+    for name, beats in cases.items():
+        assert block.send(beats) == [m.response(7, m.OP_PING, m.ST_BAD_LENGTH)], name
+        print("%s: bad length" % name)
+    assert ping(block) == (m.ST_OK, 1)
+
+
+def test_ping_cut_by_lookup_reset():
+    block = started_block()
+    commit(block)
+    beats = m.packet(m.header(m.OP_PING, 0, 0x31), [0, 0])
+    assert block.beat(*beats[0]) is None
+    block.lookup_reset()
+    assert block.send(beats[1:]) == [m.response(0x31, m.OP_PING, m.ST_ABORTED)]
+    assert ping(block) == (m.ST_HALTED, 0)
+
+
+def test_host_reset_keeps_count():
+    block = started_block()
+    for seq in range(5):
+        commit(block, seq)
+
+    # drop an open packet without response
+    beats = m.packet(m.header(m.OP_PING, 0, 0x40), [0])
+    assert block.beat(*beats[0]) is None
+    block.host_reset()
+    assert ping(block) == (m.ST_OK, 5)
+
+    block.lookup_reset()
+    block.host_reset()
+    assert ping(block) == (m.ST_HALTED, 0)
+
+
+def test_lookup_reset_clears_count():
+    block = started_block()
+    for seq in range(5):
+        commit(block, seq)
+    block.lookup_reset()
+    block.send(m.restart_packet(1))
+    assert ping(block) == (m.ST_OK, 0)
+
+
+def test_other_responses_keep_high_bits_zero():
+    block = started_block()
+    for seq in range(3):
+        commit(block, seq)
+    packets = [
+        m.stage_packet(1, 0, [1, 2]),
+        m.stage_packet(2, 511, [1, 2]),
+        m.packet(m.header(m.OP_STAGE, 0, 3)),
+        m.node_write_packet(4, 3, 511, 5),
+        m.node_write_packet(5, 7, 0, 5),
+        m.move_packet(6, 6, 0, 0, 2),
+        m.move_packet(7, 1, 255, 0, 2),
+        m.index_write_packet(8, 0, 0x10, 1, 1),
+        m.index_write_packet(9, m.RANGE_COUNT, 0x10, 1, 1),
+        m.commit_packet(10),
+        m.restart_packet(11),
+        m.packet(m.header(0x9, 0, 12)),
+    ]
+    statuses = set()
+    for beats in packets:
+        (word,) = block.send(beats)
+        statuses.add((word >> 24) & 0xFF)
+        assert word >> 32 == 0 and (word >> 20) & 0xF == 0, hex(word)
+
+    # halted and aborted
+    block.lookup_reset()
+    (word,) = block.send(m.commit_packet(13))
+    statuses.add((word >> 24) & 0xFF)
+    assert word >> 32 == 0
+    beats = m.stage_packet(14, 0, [1, 2])
+    block.beat(*beats[0])
+    block.lookup_reset()
+    (word,) = block.send(beats[1:])
+    statuses.add((word >> 24) & 0xFF)
+    assert word >> 32 == 0
+    assert statuses == {m.ST_OK, m.ST_BAD_OPCODE, m.ST_BAD_LENGTH, m.ST_BAD_RANGE,
+                        m.ST_HALTED, m.ST_ABORTED}
+
+
+def test_high_opcodes_are_bad():
+    block = started_block()
+    commit(block)
+    for opcode in range(0x7, 0x10):
+        assert block.send(m.packet(m.header(opcode, 0, opcode))) == [
+            m.response(opcode, opcode, m.ST_BAD_OPCODE)]
+    assert ping(block) == (m.ST_OK, 1)
+
+
+def test_block_loads_table():
+    rng = random.Random(6)
+    routes = random_routes(rng, 30)
+    table = m.compile_routes(routes)
+    block = started_block()
+    packets = m.load_packets(table, seq=1, stage_levels=(2, 6)) + [m.commit_packet(0xFFFF)]
+    for beats in packets:
+        (word,) = block.send(beats)
+        assert (word >> 24) & 0xFF == m.ST_OK, hex(word)
+    assert block.table.nodes == table.nodes
+    assert block.table.index == table.index
+    for key in probe_keys(rng, routes, 100):
+        assert m.lookup(block.table, key) == m.brute_force(routes, key), hex(key)
+    print("%d packets loaded" % len(packets))
