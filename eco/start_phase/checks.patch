--- a/scripts/xcheck_top_tb.sv
+++ b/scripts/xcheck_top_tb.sv
@@ -73,7 +73,7 @@
         if (m_line_tdata[191:128] !== 64'd0) $error("xcheck: %0d survivors of an empty filter", m_line_tdata[191:128]);
         if (m_line_tdata[255:192] !== 64'd0) $error("xcheck: %0d lines from an empty filter", m_line_tdata[255:192]);
         if (m_line_tdata[383:256] !== '0) $error("xcheck: status words 4 and 5 are not 0");
-        if (m_line_tdata[399:384] !== 16'h0102) $error("xcheck: revision %h, not 0102", m_line_tdata[399:384]);
+        if (m_line_tdata[399:384] !== 16'h0103) $error("xcheck: revision %h, not 0103", m_line_tdata[399:384]);
         if (m_line_tdata[511:400] !== '0) $error("xcheck: status words 6 and 7 beyond the revision are not 0");
         if (m_line_tlast !== 1'b1 || m_line_tkeep !== '1) $error("xcheck: status beat without tlast or full tkeep");
       end
