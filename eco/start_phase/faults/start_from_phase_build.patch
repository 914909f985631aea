deliberate test bug: the start phase register is loaded from the dispatcher's phase_build in place of phase_seen, so a phase pair on the beat after a flush pair gives the next batch the new phase

--- a/rtl/bfp_status.sv
+++ b/rtl/bfp_status.sv
@@ -175,7 +175,7 @@
       start_build <= 1'b0;
       status_start_build <= 1'b0;
     end else if (flush_seen) begin
-      start_build <= phase_seen;
+      start_build <= phase_build;
       status_start_build <= start_build;
     end
   end
