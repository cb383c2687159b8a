--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -531,8 +531,12 @@
             status = ST_OK
             self.execute(head, beats[1:])
 
+        # a ping answers the count, and from release 1.4 an executed commit
+        # the count with itself included
         if opcode == OP_PING and status in (ST_OK, ST_HALTED):
             return response(seq, opcode, status, self.commits)
+        if opcode == OP_COMMIT and status == ST_OK:
+            return response(seq, opcode, status, self.commits)
         return response(seq, opcode, status)
 
     def send(self, beats):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -200,7 +200,7 @@
     block = started_block()
     assert ping(block) == (m.ST_OK, 0)
     for count in range(1, 4):
-        assert commit(block, count) == [m.response(count, m.OP_COMMIT, m.ST_OK)]
+        assert commit(block, count) == [m.response(count, m.OP_COMMIT, m.ST_OK, count)]
         assert ping(block) == (m.ST_OK, count)
     assert block.send(m.ping_packet(0xBEEF)) == [m.response(0xBEEF, m.OP_PING, m.ST_OK, 3)]
 
@@ -322,7 +322,6 @@
         m.move_packet(7, 1, 255, 0, 2),
         m.index_write_packet(8, 0, 0x10, 1, 1),
         m.index_write_packet(9, m.RANGE_COUNT, 0x10, 1, 1),
-        m.commit_packet(10),
         m.restart_packet(11),
         m.packet(m.header(0x9, 0, 12)),
     ]
@@ -370,3 +369,106 @@
     for key in probe_keys(rng, routes, 100):
         assert m.lookup(block.table, key) == m.brute_force(routes, key), hex(key)
     print("%d packets loaded" % len(packets))
+
+
+# commit count in the commit's response (release 1.4)
+
+def commit_count(block, seq=1):
+    (word,) = commit(block, seq)
+    assert word & 0xFFFF == seq and (word >> 16) & 0xF == m.OP_COMMIT
+    assert (word >> 20) & 0xF == 0 and word >> 40 == 0
+    return (word >> 24) & 0xFF, (word >> 32) & 0xFF
+
+
+def test_commit_returns_count():
+    block = started_block()
+    for count in range(1, 6):
+        assert commit_count(block, count) == (m.ST_OK, count)
+    assert commit(block, 0x1234) == [m.response(0x1234, m.OP_COMMIT, m.ST_OK, 6)]
+
+
+def test_ping_after_commit_matches_it():
+    block = started_block()
+    for seq in range(20):
+        status, count = commit_count(block, seq)
+        assert status == m.ST_OK
+        assert ping(block) == (m.ST_OK, count)
+
+
+def test_commit_count_wraps_in_response():
+    block = started_block()
+    seen = [commit_count(block, seq)[1] for seq in range(1, 301)]
+    assert seen[254:257] == [255, 0, 1]
+    assert seen[-1] == 300 % 256
+    assert ping(block) == (m.ST_OK, 300 % 256)
+    print("256th commit answered count %d" % seen[255])
+
+
+def test_wrap_counts_from_lookup_reset():
+    block = started_block()
+    for seq in range(100):
+        commit(block, seq)
+    block.lookup_reset()
+    block.send(m.restart_packet(1))
+    seen = [commit_count(block, seq)[1] for seq in range(256)]
+    assert seen[0] == 1
+    assert seen[255] == 0
+
+
+def test_halted_commit_has_no_count():
+    block = m.Block()
+    assert commit(block, 3) == [m.response(3, m.OP_COMMIT, m.ST_HALTED)]
+    block.send(m.restart_packet(4))
+    for seq in range(3):
+        commit(block, seq)
+    block.lookup_reset()
+    (word,) = commit(block, 5)
+    assert word == m.response(5, m.OP_COMMIT, m.ST_HALTED)
+    assert word >> 32 == 0
+    block.send(m.restart_packet(6))
+    assert commit_count(block, 7) == (m.ST_OK, 1)
+
+
+def test_failed_commits_have_no_count():
+    block = started_block()
+    for seq in range(4):
+        commit(block, seq)
+    bad = {
+        "field 1, one data beat": m.packet(m.header(m.OP_COMMIT, 1, 8), [0]),
+        "field 1, tlast on header": m.packet(m.header(m.OP_COMMIT, 1, 8)),
+        "field 0, tlast late": m.packet(m.header(m.OP_COMMIT, 0, 8), [0]),
+        "field 16, 16 data beats": m.packet(m.header(m.OP_COMMIT, 16, 8), [0] * 16),
+    }
+    for name, beats in bad.items():
+        (word,) = block.send(beats)
+        assert word == m.response(8, m.OP_COMMIT, m.ST_BAD_LENGTH), name
+        assert word >> 32 == 0, name
+        print("%s: bad length, no count" % name)
+    assert commit_count(block, 9) == (m.ST_OK, 5)
+
+
+def test_commit_cut_by_lookup_reset():
+    block = started_block()
+    for seq in range(3):
+        commit(block, seq)
+    beats = m.packet(m.header(m.OP_COMMIT, 0, 0x52), [0, 0])
+    assert block.beat(*beats[0]) is None
+    block.lookup_reset()
+    (word,) = block.send(beats[1:])
+    assert word == m.response(0x52, m.OP_COMMIT, m.ST_ABORTED)
+    assert word >> 32 == 0
+    block.send(m.restart_packet(0x53))
+    assert commit_count(block, 0x54) == (m.ST_OK, 1)
+
+
+def test_commit_after_dropped_response():
+    block = started_block()
+    assert commit_count(block, 1) == (m.ST_OK, 1)
+
+    # the host reset drops the second commit's response, which still counted
+    commit(block, 2)
+    block.host_reset()
+    assert commit_count(block, 3) == (m.ST_OK, 3)
+    commit(block, 4)
+    block.host_reset()
+    assert ping(block) == (m.ST_OK, 4)
