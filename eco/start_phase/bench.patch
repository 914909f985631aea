--- a/tb/bfp_top_tb.sv
+++ b/tb/bfp_top_tb.sv
@@ -8,7 +8,7 @@
   localparam int RESET_OPTIONS = 3;
 
   // revision in status word 6, major in [15:8] and minor in [7:0]
-  localparam logic [15:0] EXPECTED_REVISION = 16'h0102;
+  localparam logic [15:0] EXPECTED_REVISION = 16'h0103;
 
   typedef logic [63:0] key_queue_t[$];
 
@@ -112,6 +112,7 @@
   // generated program, per batch
   int gen_batch = 0;
   bit gen_build = 1'b0;
+  bit gen_start = 1'b0;
   bit gen_mismatch = 1'b0;
   int gen_probes = 0;
   int gen_survivors = 0;
@@ -119,7 +120,7 @@
   int record_probes [MAX_BATCHES];
   int record_survivors [MAX_BATCHES];
   int record_builds [MAX_BATCHES];
-  logic [1:0] record_flags [MAX_BATCHES];
+  logic [2:0] record_flags [MAX_BATCHES];
 
   // delivered
   int out_batch = 0;
@@ -127,11 +128,14 @@
   int partial_lines [PARTITIONS];
   int lines_total = 0;
   int statuses_total = 0;
+  int phase_cases [4];
 
   // port counts
   longint accepted_lanes = 0;
   int accepted_beats [2];
   int control_beats [2];
+  int control_edges [2][$];
+  logic [3:0] control_opcodes [2][$];
 
   // core reset as the synchronizer sees it
   logic core_sync1 = 1'b1;
@@ -173,6 +177,7 @@
     presenting[1] = 1'b0;
     gen_batch = 0;
     gen_build = 1'b0;
+    gen_start = 1'b0;
     gen_mismatch = 1'b0;
     gen_probes = 0;
     gen_survivors = 0;
@@ -182,7 +187,7 @@
       record_probes[b] = 0;
       record_survivors[b] = 0;
       record_builds[b] = 0;
-      record_flags[b] = 2'b00;
+      record_flags[b] = 3'b000;
       lines_seen[b] = 0;
     end
     for (int p = 0; p < PARTITIONS; p++) partial_lines[p] = 0;
@@ -220,7 +225,8 @@
         record_probes[gen_batch] = gen_probes;
         record_survivors[gen_batch] = gen_survivors;
         record_builds[gen_batch] = gen_builds;
-        record_flags[gen_batch] = {gen_mismatch, gen_build};
+        record_flags[gen_batch] = {gen_start, gen_mismatch, gen_build};
+        gen_start = gen_build;
         gen_batch++;
         gen_mismatch = 1'b0;
         gen_probes = 0;
@@ -349,11 +355,15 @@
     if (data[319:256] !== 64'(record_builds[out_batch])) begin
       fail($sformatf("batch %0d status: %0d build keys, expected %0d", out_batch, data[319:256], record_builds[out_batch]));
     end
-    if (data[383:320] !== {62'd0, record_flags[out_batch]}) begin
+    if (data[322] !== record_flags[out_batch][2]) begin
+      fail($sformatf("batch %0d status: start phase bit %b, expected %b", out_batch, data[322], record_flags[out_batch][2]));
+    end
+    if (data[383:320] !== {61'd0, record_flags[out_batch]}) begin
       fail($sformatf("batch %0d status: flags %h, expected %b", out_batch, data[383:320], record_flags[out_batch]));
     end
+    phase_cases[{record_flags[out_batch][2], record_flags[out_batch][0]}]++;
     $display("status of batch %0d: %0d probes, %0d survivors, %0d lines, %0d builds, flags %b, revision %h", out_batch,
-             data[127:64], data[191:128], data[255:192], data[319:256], data[321:320], data[399:384]);
+             data[127:64], data[191:128], data[255:192], data[319:256], data[322:320], data[399:384]);
     for (int p = 0; p < PARTITIONS; p++) partial_lines[p] = 0;
     out_batch++;
   endtask
@@ -447,6 +457,8 @@
     accepted_beats[stream]++;
     if (beat.user) begin
       control_beats[stream]++;
+      control_edges[stream].push_back(edge_count);
+      control_opcodes[stream].push_back(beat.data[3:0]);
       return;
     end
     for (int lane = 0; lane < 4; lane++) begin
@@ -1080,6 +1092,140 @@
     gen_control(OP_FLUSH, OP_FLUSH);
     drain();
     if (statuses_total != 10) fail($sformatf("%0d status beats, expected 10", statuses_total));
+    start_phase_cases();
+  endtask
+
+  // a flush pair, then a phase pair on the next cycle at the dispatcher
+  // The bench cannot see the dispatcher, so it checks the ports: both streams must take the flush, the phase pair
+  // and two NOP pairs on four edges in a row. A beat is taken while another waits in the entry register only if the
+  // holding register frees in that cycle, so the third beat shows that the flush pair was dispatched the cycle after
+  // it was taken, and the fourth that the phase pair followed on the next cycle.
+  int phase_pairs_landed = 0;
+
+  task automatic flush_then_phase(input logic [3:0] opcode);
+    int first [2];
+    int edge0;
+    bit landed;
+    // A flush pair waits while an earlier status beat is pending, and a pair waits for tiles low on credits, so
+    // the quartet starts with the output empty and the tiles idle.
+    wait_sent();
+    while (out_batch != gen_batch || m_line_tvalid === 1'b1) step();
+    run(20);
+    first[0] = control_edges[0].size();
+    first[1] = control_edges[1].size();
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_control(opcode, opcode);
+    gen_control(OP_NOP, OP_NOP);
+    gen_control(OP_NOP, OP_NOP);
+    wait_sent();
+    edge0 = control_edges[0][first[0]];
+    landed = 1'b1;
+    for (int stream = 0; stream < 2; stream++) begin
+      for (int k = 0; k < 4; k++) begin
+        if (control_edges[stream][first[stream] + k] != edge0 + k) landed = 1'b0;
+      end
+      if (control_opcodes[stream][first[stream]] != OP_FLUSH || control_opcodes[stream][first[stream] + 1] != opcode) begin
+        landed = 1'b0;
+      end
+    end
+    if (landed) phase_pairs_landed++;
+    else begin
+      fail($sformatf("pair %h not taken on the cycle after the flush pair: edges %0d %0d %0d %0d and %0d %0d %0d %0d", opcode,
+                     control_edges[0][first[0]], control_edges[0][first[0] + 1], control_edges[0][first[0] + 2],
+                     control_edges[0][first[0] + 3], control_edges[1][first[1]], control_edges[1][first[1] + 1],
+                     control_edges[1][first[1] + 2], control_edges[1][first[1] + 3]));
+    end
+  endtask
+
+  // status bit 2, the phase in which each batch began
+  task automatic start_phase_cases();
+    int cases_before [4];
+    int landed_before;
+    int start_wipes;
+    string names [4] = '{"PROBE to PROBE", "PROBE to BUILD", "BUILD to PROBE", "BUILD to BUILD"};
+    for (int i = 0; i < 4; i++) cases_before[i] = phase_cases[i];
+    landed_before = phase_pairs_landed;
+    start_wipes = wipes;
+    core_reset(4);
+    while (wipes == start_wipes) step();
+    wait_ready();
+    ready_percent = 100;
+    valid_percent = 100;
+    lane_percent = 100;
+    stream_mode = 0;
+
+    // first batch after reset, PROBE to BUILD, then BUILD to PROBE
+    gen_tuples(40, 0);
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_tuples(32, 0);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(32, 0);
+    gen_control(OP_PROBE, OP_PROBE);
+    gen_tuples(120, 60);
+    gen_control(OP_FLUSH, OP_FLUSH);
+
+    // PROBE throughout, then PROBE to BUILD and back (R23)
+    gen_tuples(80, 50);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(40, 50);
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_tuples(24, 0);
+    gen_control(OP_PROBE, OP_PROBE);
+    gen_tuples(40, 50);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    if (record_probes[gen_batch - 1] != 80 || record_builds[gen_batch - 1] != 24) fail("R23 batch without both kinds of tuple");
+
+    // batches with no tuples, then BUILD throughout, BUILD to PROBE and back, and a mismatched phase pair
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(24, 0);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(16, 0);
+    gen_control(OP_PROBE, OP_PROBE);
+    gen_tuples(40, 50);
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_tuples(16, 0);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_control(OP_PROBE, OP_BUILD);
+    gen_tuples(40, 50);
+    gen_control(OP_FLUSH, OP_FLUSH);
+
+    // R19: a BUILD pair right after a flush in PROBE, then a PROBE pair right after a flush in BUILD
+    gen_tuples(40, 50);
+    flush_then_phase(OP_BUILD);
+    gen_tuples(24, 0);
+    flush_then_phase(OP_PROBE);
+    gen_tuples(60, 50);
+    gen_control(OP_FLUSH, OP_FLUSH);
+
+    // core reset in a batch that began in BUILD, then a first batch that begins in PROBE
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(400, 0);
+    while (out_batch != gen_batch) step();
+    if (streams_idle() || !gen_start) fail("the reset case found no open batch that began in BUILD");
+    start_wipes = wipes;
+    core_reset(5);
+    while (wipes == start_wipes) step();
+    wait_ready();
+    gen_tuples(40, 0);
+    gen_control(OP_BUILD, OP_BUILD);
+    gen_tuples(16, 0);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    gen_tuples(16, 0);
+    gen_control(OP_FLUSH, OP_FLUSH);
+    drain();
+
+    for (int i = 0; i < 4; i++) begin
+      if (phase_cases[i] == cases_before[i]) fail($sformatf("no status beat of a batch from %s", names[i]));
+    end
+    if (phase_pairs_landed - landed_before != 2) fail("a phase pair missed the cycle after its flush pair");
+  endtask
+
+  task automatic test_start_phase();
+    start_run();
+    start_phase_cases();
   endtask
 
   // One batch long enough that every tile's survivor count and the block's status counts carry into their
@@ -1204,6 +1350,7 @@
       "resets_min": test_resets_min();
       "feedthrough": test_feedthrough();
       "status": test_status();
+      "start_phase": test_start_phase();
       "mixed": test_mixed();
       "dense": test_dense();
       "buffers": test_buffers();
