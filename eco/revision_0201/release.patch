--- a/release/revision.svh
+++ b/release/revision.svh
@@ -1,2 +1,2 @@
 // revision that this release reads in status word 6, major in [15:8] and minor in [7:0]
-`define BFP_RELEASE_REVISION 16'h0200
+`define BFP_RELEASE_REVISION 16'h0201
