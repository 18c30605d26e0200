deliberate test bug: no read clears UNPROVISIONED_WORDS, as in release 2.0

--- a/rtl/tcx_counters.sv
+++ b/rtl/tcx_counters.sv
@@ -301,7 +301,7 @@
 
   // engine-wide counter
   assign unprovisioned_word = event_valid & event_unprovisioned;
-  assign unprovisioned_enable = rst | unprovisioned_clear | unprovisioned_word;
+  assign unprovisioned_enable = rst | unprovisioned_word;
 
   tcx_clock_gate u_unprovisioned_gate (
     .clk       (clk_root),
@@ -313,8 +313,6 @@
   always_ff @(posedge unprovisioned_clk) begin
     if (rst) begin
       unprovisioned_words <= 16'd0;
-    end else if (unprovisioned_clear) begin
-      unprovisioned_words <= 16'(unprovisioned_word);
     end else if (unprovisioned_words != 16'hffff) begin
       unprovisioned_words <= unprovisioned_words + 16'd1;
     end
