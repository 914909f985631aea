--- a/rtl/bfp_output.sv
+++ b/rtl/bfp_output.sv
@@ -18,6 +18,7 @@
   input  logic [COUNT_BITS-1:0]  status_probes,
   input  logic [COUNT_BITS-1:0]  status_builds,
   input  logic                   status_phase_build,
+  input  logic                   status_start_build,
   input  logic                   status_mismatch,
   output logic                   status_done,
 
@@ -172,6 +173,7 @@
     status_word[256 +: COUNT_BITS] = status_builds;
     status_word[320] = status_phase_build;
     status_word[321] = status_mismatch;
+    status_word[322] = status_start_build;
     status_word[384 +: 16] = revision;
   end
 
--- a/rtl/bfp_revision_pkg.sv
+++ b/rtl/bfp_revision_pkg.sv
@@ -1,6 +1,6 @@
 package bfp_revision_pkg;
 
   // major in [15:8], minor in [7:0]
-  localparam logic [15:0] REVISION = 16'h0102;
+  localparam logic [15:0] REVISION = 16'h0103;
 
 endpackage
--- a/rtl/bfp_status.sv
+++ b/rtl/bfp_status.sv
@@ -19,6 +19,7 @@
   output logic [COUNT_BITS-1:0] status_probes,
   output logic [COUNT_BITS-1:0] status_builds,
   output logic                  status_phase_build,
+  output logic                  status_start_build,
   output logic                  status_mismatch
 );
 
@@ -163,6 +164,22 @@
     status_builds_high <= build_high;
   end
 
+  // phase in which the open batch began, and that of the ended batch for its status beat
+  // Both take phase_seen, the sample that status_phase_build takes: the dispatcher's phase_build may already
+  // have been changed by a control pair on the beat after the flush. The ended batch's register is on the
+  // ungated clock with a load enable, as on the spare flip-flop that carries it in the layout.
+  logic start_build;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_build <= 1'b0;
+      status_start_build <= 1'b0;
+    end else if (flush_seen) begin
+      start_build <= phase_seen;
+      status_start_build <= start_build;
+    end
+  end
+
   assign status_batch = {status_batch_high, status_batch_low};
   assign status_probes = {status_probes_high, status_probes_low};
   assign status_builds = {status_builds_high, status_builds_low};
--- a/rtl/bfp_top.sv
+++ b/rtl/bfp_top.sv
@@ -375,6 +375,7 @@
   logic [COUNT_BITS-1:0] status_probes;
   logic [COUNT_BITS-1:0] status_builds;
   logic                  status_phase_build;
+  logic                  status_start_build;
   logic                  status_mismatch;
   logic                  status_done;
 
@@ -393,6 +394,7 @@
     .status_probes      (status_probes),
     .status_builds      (status_builds),
     .status_phase_build (status_phase_build),
+    .status_start_build (status_start_build),
     .status_mismatch    (status_mismatch)
   );
 
@@ -413,6 +415,7 @@
     .status_probes      (status_probes),
     .status_builds      (status_builds),
     .status_phase_build (status_phase_build),
+    .status_start_build (status_start_build),
     .status_mismatch    (status_mismatch),
     .status_done        (status_done),
     .m_line_tdata       (m_line_tdata),
