deliberate test bug: status bit 2 takes status_phase_build, a copy of bit 0, in place of the start phase

--- a/rtl/bfp_output.sv
+++ b/rtl/bfp_output.sv
@@ -173,7 +173,7 @@
     status_word[256 +: COUNT_BITS] = status_builds;
     status_word[320] = status_phase_build;
     status_word[321] = status_mismatch;
-    status_word[322] = status_start_build;
+    status_word[322] = status_phase_build;
     status_word[384 +: 16] = revision;
   end
 
