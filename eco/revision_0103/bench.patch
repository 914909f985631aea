--- a/model/bfp_model.py
+++ b/model/bfp_model.py
@@ -30,7 +30,7 @@
 MARKER_USER = 0x80
 
 # release 1.2, major in [15:8] and minor in [7:0] of status word 6
-REVISION = 0x0102
+REVISION = 0x0103
 
 
 def make_tuple(key, payload):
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
--- a/tb/bfp_top_tb.sv
+++ b/tb/bfp_top_tb.sv
@@ -8,7 +8,7 @@
   localparam int RESET_OPTIONS = 3;
 
   // revision in status word 6, major in [15:8] and minor in [7:0]
-  localparam logic [15:0] EXPECTED_REVISION = 16'h0102;
+  localparam logic [15:0] EXPECTED_REVISION = 16'h0103;
 
   typedef logic [63:0] key_queue_t[$];
 
