diff --git a/rtl/tcx.sv b/rtl/tcx.sv
index c468cb9..346b17f 100644
--- a/rtl/tcx.sv
+++ b/rtl/tcx.sv
@@ -134,6 +134,7 @@ module tcx #(
   logic [4:0]              snapshot_client;
   logic [5:0][31:0]        snapshot_counters;
   logic [15:0]             unprovisioned_words;
+  logic                    unprovisioned_clear;
   logic                    counters_busy;
 
   // register access across the clocks
@@ -410,6 +411,7 @@ module tcx #(
     .snapshot_valid      (snapshot_valid),
     .snapshot_client     (snapshot_client),
     .snapshot_counters   (snapshot_counters),
+    .unprovisioned_clear (unprovisioned_clear),
     .unprovisioned_words (unprovisioned_words),
     .counters_busy       (counters_busy)
   );
@@ -457,6 +459,7 @@ module tcx #(
     .snapshot_valid       (snapshot_valid),
     .snapshot_client      (snapshot_client),
     .snapshot_counters    (snapshot_counters),
+    .unprovisioned_clear  (unprovisioned_clear),
     .unprovisioned_words  (unprovisioned_words)
   );
 
diff --git a/rtl/tcx_counters.sv b/rtl/tcx_counters.sv
index d4074f9..ba735e0 100644
--- a/rtl/tcx_counters.sv
+++ b/rtl/tcx_counters.sv
@@ -16,6 +16,7 @@ module tcx_counters (
   input  logic [19:0]      restart_onehot,
 
   input  logic [19:0]      snapshot_request,
+  input  logic             unprovisioned_clear,
   output logic             snapshot_done,
   output logic             snapshot_valid,
   output logic [4:0]       snapshot_client,
@@ -73,6 +74,7 @@ module tcx_counters (
   logic [5:0][31:0]  counters_next;
   logic              snapshot_enable;
   logic              snapshot_clk;
+  logic              unprovisioned_word;
   logic              unprovisioned_enable;
   logic              unprovisioned_clk;
 
@@ -298,7 +300,8 @@ module tcx_counters (
   end
 
   // engine-wide counter
-  assign unprovisioned_enable = rst | (event_valid & event_unprovisioned);
+  assign unprovisioned_word = event_valid & event_unprovisioned;
+  assign unprovisioned_enable = rst | unprovisioned_clear | unprovisioned_word;
 
   tcx_clock_gate u_unprovisioned_gate (
     .clk       (clk_root),
@@ -310,6 +313,8 @@ module tcx_counters (
   always_ff @(posedge unprovisioned_clk) begin
     if (rst) begin
       unprovisioned_words <= 16'd0;
+    end else if (unprovisioned_clear) begin
+      unprovisioned_words <= 16'(unprovisioned_word);
     end else if (unprovisioned_words != 16'hffff) begin
       unprovisioned_words <= unprovisioned_words + 16'd1;
     end
diff --git a/rtl/tcx_regs.sv b/rtl/tcx_regs.sv
index 533f45f..76238de 100644
--- a/rtl/tcx_regs.sv
+++ b/rtl/tcx_regs.sv
@@ -48,6 +48,7 @@ module tcx_regs #(
   input  logic                    snapshot_valid,
   input  logic [4:0]              snapshot_client,
   input  logic [5:0][31:0]        snapshot_counters,
+  output logic                    unprovisioned_clear,
   input  logic [15:0]             unprovisioned_words
 );
 
@@ -124,6 +125,7 @@ module tcx_regs #(
 
   // strobes, read data and completion
   assign read_now = access_start & ~access_write;
+  assign unprovisioned_clear = read_now & engine_page & (access_address[7:0] == 8'h05);
   assign pulse_active = cal_switch_write | cal_length_write | cal_entry_write | credit_load_valid
                       | restart_valid | (|snapshot_request) | access_done;
   assign register_enable = rst | access_start | pulse_active | waiting;
