--- a/model/bfp_model.py
+++ b/model/bfp_model.py
@@ -29,8 +29,8 @@
 STATUS_USER = 0x10
 MARKER_USER = 0x80
 
-# release 1.2, major in [15:8] and minor in [7:0] of status word 6
-REVISION = 0x0102
+# release 1.3, major in [15:8] and minor in [7:0] of status word 6
+REVISION = 0x0103
 
 
 def make_tuple(key, payload):
@@ -81,12 +81,13 @@
 
 
 class Batch:
-    def __init__(self, number, tiles):
+    def __init__(self, number, tiles, start_build=False):
         self.number = number
         self.tiles = tiles
         self.probes = 0
         self.builds = 0
         self.mismatch = False
+        self.start_build = start_build
         self.build_phase = False
         self.closed = False
         self.survivors = {p: [] for p in range(PARTITIONS)}
@@ -127,7 +128,7 @@
     def status_words(self, lines_sent=None):
         if lines_sent is None and self.tiles == 1:
             lines_sent = len(self.lines)
-        flags = int(self.build_phase) | (int(self.mismatch) << 1)
+        flags = int(self.build_phase) | (int(self.mismatch) << 1) | (int(self.start_build) << 2)
         return [
             self.number & MASK32,
             self.probes & MASK32,
@@ -202,7 +203,8 @@
         elif opcode == FLUSH:
             self.batch.close(build_phase)
             self.batches.append(self.batch)
-            self.batch = Batch(self.batch.number + 1, self.tiles)
+            # the next batch begins in the phase that the flush found
+            self.batch = Batch(self.batch.number + 1, self.tiles, build_phase)
 
 
 class TileModel(_Engine):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 
 SEEDS = [0x4246503000000000, 0x4246503100000000, 0x4246503200000000]
 RADIX_SEED = 0x4246505200000000
-REVISION = 0x0102
+REVISION = 0x0103
 
 
 def splitmix_rows(seed, count):
@@ -130,7 +130,7 @@
     tdata, tkeep, tuser, tlast = bm.status_beat(batch.status_words(0))
     assert (tdata >> 384) & 0xFFFF == REVISION
     assert (tdata >> 392) & 0xFF == 1
-    assert (tdata >> 384) & 0xFF == 2
+    assert (tdata >> 384) & 0xFF == 3
     assert tdata >> 400 == 0
     assert (tuser, tlast) == (0x10, 1)
     assert bm.parse_line_beat(tdata, tkeep, tuser)[6] == REVISION
@@ -144,6 +144,123 @@
     assert batch.check([], words)
 
 
+def push_pair(model, opcode, other=None):
+    for stream, value in ((0, opcode), (1, opcode if other is None else other)):
+        tdata, tkeep = bm.control_beat(value)
+        model.push(stream, tdata, tkeep, 1)
+
+
+def push_tuples(model, keys):
+    for index in range(0, len(keys), bm.LANES):
+        tdata, tkeep = bm.data_beat([bm.make_tuple(key, key) for key in keys[index:index + bm.LANES]])
+        model.push(index // bm.LANES % 2, tdata, tkeep, 0)
+
+
+def batch_flags(model):
+    return [batch.status_words(0)[5] for batch in model.batches]
+
+
+def test_status_bit_2_is_the_phase_at_the_batch_start():
+    model = bm.BlockModel()
+    keys = random_keys(16, 7)
+
+    # first batch after reset, PROBE to BUILD, then BUILD to PROBE, PROBE and BUILD throughout
+    push_tuples(model, keys[:8])
+    push_pair(model, bm.BUILD)
+    push_tuples(model, keys)
+    push_pair(model, bm.FLUSH)
+    push_tuples(model, keys[:4])
+    push_pair(model, bm.PROBE)
+    push_tuples(model, keys)
+    push_pair(model, bm.FLUSH)
+    push_tuples(model, keys)
+    push_pair(model, bm.FLUSH)
+    push_pair(model, bm.BUILD)
+    push_pair(model, bm.FLUSH)
+    push_tuples(model, keys[:4])
+    push_pair(model, bm.FLUSH)
+    assert batch_flags(model) == [0b001, 0b100, 0b000, 0b001, 0b101]
+
+    # batches with no tuples, and a mismatched phase pair in a batch that began in BUILD
+    push_pair(model, bm.FLUSH)
+    push_pair(model, bm.PROBE, bm.BUILD)
+    push_pair(model, bm.FLUSH)
+    push_pair(model, bm.FLUSH)
+    assert batch_flags(model)[5:] == [0b101, 0b110, 0b000]
+
+    # bit 2 of the beat itself, and a status beat with it wrong is rejected
+    batch = model.batches[1]
+    words = batch.status_words(len(batch.lines))
+    tdata = bm.status_beat(words)[0]
+    assert (tdata >> 320) & 0x7 == 0b100
+    assert batch.check(batch.lines, words) == []
+    words[5] ^= 0b100
+    assert batch.check(batch.lines, words)
+
+
+def test_batch_that_changes_phase_and_goes_back():
+    # PROBE to BUILD and back to PROBE, then BUILD to PROBE and back to BUILD (R23)
+    model = bm.BlockModel()
+    keys = random_keys(8, 8)
+    push_tuples(model, keys[:4])
+    push_pair(model, bm.BUILD)
+    push_tuples(model, keys)
+    push_pair(model, bm.PROBE)
+    push_tuples(model, keys)
+    push_pair(model, bm.FLUSH)
+    push_pair(model, bm.BUILD)
+    push_pair(model, bm.FLUSH)
+    push_tuples(model, keys)
+    push_pair(model, bm.PROBE)
+    push_tuples(model, keys[:4])
+    push_pair(model, bm.BUILD)
+    push_tuples(model, keys[:4])
+    push_pair(model, bm.FLUSH)
+    first, _, last = model.batches
+    assert first.status_words(0)[5] == 0b000
+    assert (first.probes, first.builds) == (12, 8)
+    assert last.status_words(0)[5] == 0b101
+    assert (last.probes, last.builds) == (4, 12)
+
+
+def test_phase_pair_right_after_a_flush_pair():
+    # R19: the pair after the flush pair belongs to the next batch, which begins in the phase that the flush found
+    for opcode, flags in ((bm.BUILD, [0b000, 0b001]), (bm.PROBE, [0b001, 0b100])):
+        model = bm.BlockModel()
+        if opcode == bm.PROBE:
+            push_pair(model, bm.BUILD)
+        push_pair(model, bm.FLUSH)
+        push_pair(model, opcode)
+        push_pair(model, bm.FLUSH)
+        assert batch_flags(model) == flags
+
+    # the same with stream 0 ahead by both beats
+    model = bm.BlockModel()
+    for opcode in (bm.FLUSH, bm.BUILD):
+        tdata, tkeep = bm.control_beat(opcode)
+        model.push(0, tdata, tkeep, 1)
+    assert not model.build_phase
+    for opcode in (bm.FLUSH, bm.BUILD):
+        tdata, tkeep = bm.control_beat(opcode)
+        model.push(1, tdata, tkeep, 1)
+    assert model.build_phase
+    assert model.batch.start_build is False
+    push_pair(model, bm.FLUSH)
+    assert batch_flags(model) == [0b000, 0b001]
+
+
+def test_core_reset_in_a_batch_that_began_in_build():
+    model = bm.BlockModel()
+    push_pair(model, bm.BUILD)
+    push_pair(model, bm.FLUSH)
+    push_tuples(model, random_keys(8, 9))
+    assert model.batch.start_build
+    model.reset()
+    push_pair(model, bm.BUILD)
+    push_pair(model, bm.FLUSH)
+    assert batch_flags(model) == [0b001]
+
+
 def test_no_false_positive_at_design_load():
     model = bm.TileModel()
     for key in random_keys(64, 4):
