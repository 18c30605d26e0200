deliberate test bug: the block counts stop at 0xFFFFFFFF, as in release 1.0

diff --git a/build/eco1/src/rtl/tcx_counters.sv b/build/eco1/src/rtl/tcx_counters.sv
index d4074f9..58a188f 100644
--- a/build/eco1/src/rtl/tcx_counters.sv
+++ b/build/eco1/src/rtl/tcx_counters.sv
@@ -243,10 +243,7 @@ module tcx_counters (
     modify_data <= read_data;
   end
 
-  // modify and write back, the upper 24 bits as a carry select; the block
-  // counts roll over and the error counts stop at all ones
-  localparam int TX_WORD = 1;
-
+  // modify and write back, the upper 24 bits as a carry select
   assign modify_added = {7'(modify_accumulated.lane), modify_accumulated.type_errors, modify_accumulated.header,
                          7'(modify_accumulated.dropped), 7'(modify_accumulated.tx), modify_accumulated.rx};
 
@@ -262,7 +259,7 @@ module tcx_counters (
         counters_next[w] = 32'(modify_added[w]);
       end else if (!low_sum[8]) begin
         counters_next[w] = {stored[31:8], low_sum[7:0]};
-      end else if (&stored[31:8] && w > TX_WORD) begin
+      end else if (&stored[31:8]) begin
         counters_next[w] = 32'hffff_ffff;
       end else begin
         counters_next[w] = {upper_incremented, low_sum[7:0]};
