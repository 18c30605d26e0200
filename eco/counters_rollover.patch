diff --git a/model/tcx_model_pkg.sv b/model/tcx_model_pkg.sv
index af7a234..964f15f 100644
--- a/model/tcx_model_pkg.sv
+++ b/model/tcx_model_pkg.sv
@@ -176,6 +176,41 @@ package tcx_model_pkg;
     return crc;
   endfunction
 
+  // counter registers
+
+  function automatic string counter_name(input int word);
+    case (word)
+      RX_BLOCKS: return "RX_BLOCKS";
+      TX_BLOCKS: return "TX_BLOCKS";
+      DROPPED_WORDS: return "DROPPED_WORDS";
+      HEADER_ERRORS: return "HEADER_ERRORS";
+      TYPE_ERRORS: return "TYPE_ERRORS";
+      LANE_ERRORS: return "LANE_ERRORS";
+      default: return $sformatf("counter %0d", word);
+    endcase
+  endfunction
+
+  function automatic logic counter_rolls_over(input int word);
+    return word == RX_BLOCKS || word == TX_BLOCKS;
+  endfunction
+
+  // register value after a number of events: the block counts roll over, the error counts stop at all ones
+  function automatic logic [31:0] counter_register(input int word, input longint events);
+    if (counter_rolls_over(word) || events <= longint'(32'hFFFF_FFFF)) return 32'(events);
+    return 32'hFFFF_FFFF;
+  endfunction
+
+  // a read against a range of event counts
+  function automatic logic counter_matches(input int word, input logic [31:0] value, input longint low,
+                                           input longint high);
+    logic [31:0] offset;
+    if (high < low) return 1'b0;
+    if (!counter_rolls_over(word))
+      return value >= counter_register(word, low) && value <= counter_register(word, high);
+    offset = value - counter_register(word, low);
+    return longint'(offset) <= high - low;
+  endfunction
+
   // register map
 
   function automatic logic [15:0] client_config_address(input int client);
diff --git a/rtl/macros/fakeregfile_64x64.sv b/rtl/macros/fakeregfile_64x64.sv
index f92c62a..cb82051 100644
--- a/rtl/macros/fakeregfile_64x64.sv
+++ b/rtl/macros/fakeregfile_64x64.sv
@@ -12,10 +12,40 @@ module fakeregfile_64x64 (
 
   logic [63:0] memory [64];
 
+  // test preset, +regfile_preset=<part of the instance path>,<time in ns>,<address>,<hex word>
+  logic        preset_wanted = 1'b0;
+  logic        preset_done = 1'b0;
+  realtime     preset_time;
+  logic [5:0]  preset_address;
+  logic [63:0] preset_data;
+
+  initial begin
+    string text;
+    string part;
+    string path;
+    int    ns;
+    int    address;
+    path = $sformatf("%m");
+    if ($value$plusargs("regfile_preset=%s", text)) begin
+      for (int i = 0; i < text.len(); i++) if (text[i] == ",") text[i] = " ";
+      if ($sscanf(text, "%s %d %d %h", part, ns, address, preset_data) == 4) begin
+        for (int i = 0; i + part.len() <= path.len(); i++)
+          if (path.substr(i, i + part.len() - 1) == part) preset_wanted = 1'b1;
+        preset_time = ns * 1ns;
+        preset_address = 6'(address);
+      end
+    end
+  end
+
   always_ff @(posedge wclk) begin
     if (wen_in) begin
       memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
     end
+    if (preset_wanted && !preset_done && $realtime >= preset_time) begin
+      memory[preset_address] <= preset_data;
+      preset_done <= 1'b1;
+      $display("%m: word %0d preset to %h", preset_address, preset_data);
+    end
   end
 
   // both ports share one clock in this design, so a write to the read
diff --git a/rtl/tcx_counters.sv b/rtl/tcx_counters.sv
index 58a188f..d4074f9 100644
--- a/rtl/tcx_counters.sv
+++ b/rtl/tcx_counters.sv
@@ -243,7 +243,10 @@ module tcx_counters (
     modify_data <= read_data;
   end
 
-  // modify and write back, the upper 24 bits as a carry select
+  // modify and write back, the upper 24 bits as a carry select; the block
+  // counts roll over and the error counts stop at all ones
+  localparam int TX_WORD = 1;
+
   assign modify_added = {7'(modify_accumulated.lane), modify_accumulated.type_errors, modify_accumulated.header,
                          7'(modify_accumulated.dropped), 7'(modify_accumulated.tx), modify_accumulated.rx};
 
@@ -259,7 +262,7 @@ module tcx_counters (
         counters_next[w] = 32'(modify_added[w]);
       end else if (!low_sum[8]) begin
         counters_next[w] = {stored[31:8], low_sum[7:0]};
-      end else if (&stored[31:8]) begin
+      end else if (&stored[31:8] && w > TX_WORD) begin
         counters_next[w] = 32'hffff_ffff;
       end else begin
         counters_next[w] = {upper_incremented, low_sum[7:0]};
diff --git a/tb/tcx_tb.sv b/tb/tcx_tb.sv
index 999a987..376db0e 100644
--- a/tb/tcx_tb.sv
+++ b/tb/tcx_tb.sv
@@ -13,6 +13,12 @@ module tcx_tb;
   logic trace_ingress = 1'b0;
   logic trace_bytes = 1'b0;
 
+  // counter preset that the register files take from the same plusarg
+  logic preset_given = 1'b0;
+  longint preset_ns = 0;
+  int preset_client = 0;
+  logic [63:0] preset_value = '0;
+
   // ports
 
   logic clk = 1'b0;
@@ -382,6 +388,16 @@ module tcx_tb;
     end
   endfunction
 
+  // the preset replaces the client's counts, and its history with them
+  function automatic void preset_counters(input int client, input logic [63:0] value);
+    for (int w = 0; w < NUM_COUNTERS; w++) begin
+      counter_value[client][w] = value[32 * (w % 2) +: 32];
+      counter_loss[client][w] = 0;
+      counter_extra[client][w] = 0;
+      for (int h = 0; h < HISTORY; h++) history_low[h][client][w] = counter_value[client][w];
+    end
+  endfunction
+
   function automatic void record_history();
     int slot;
     slot = int'((cycle / HISTORY_STEP) % HISTORY);
@@ -672,6 +688,18 @@ module tcx_tb;
     for (int c = 0; c < NUM_CLIENTS; c++) timed_words[c].delete();
   endfunction
 
+  // +regfile_preset=<part of the instance path>,<time in ns>,<address>,<hex word>
+  function automatic void read_preset();
+    string text;
+    string part;
+    int ns;
+    if (!$value$plusargs("regfile_preset=%s", text)) return;
+    for (int i = 0; i < text.len(); i++) if (text[i] == ",") text[i] = " ";
+    preset_given = $sscanf(text, "%s %d %d %h", part, ns, preset_client, preset_value) == 4;
+    preset_ns = ns;
+    if (!preset_given) fail($sformatf("bench: +regfile_preset=%s not understood", text));
+  endfunction
+
   // clocks
 
   initial begin
@@ -681,6 +709,7 @@ module tcx_tb;
     trace_ring = $test$plusargs("trace_ring");
     trace_ingress = $test$plusargs("trace_ingress");
     trace_bytes = $test$plusargs("trace_bytes");
+    read_preset();
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
     for (int i = 0; i < 8; i++) void'(rand32());
     fork
@@ -1384,11 +1413,20 @@ module tcx_tb;
           fail($sformatf("counter %0d of client %0d: status %s", w, client, status_name(status)));
           continue;
         end
-        if (longint'(data) < low[w] || longint'(data) > high[w])
-          fail($sformatf("counter %0d of client %0d reads %0d, expected %0d to %0d", w, client, data, low[w], high[w]));
+        if (!counter_matches(w, data, low[w], high[w])) counter_mismatch(client, w, data, low[w], high[w]);
       end
     endtask
 
+    static function automatic void counter_mismatch(input int client, input int word, input logic [31:0] data,
+                                                    input longint low, input longint high);
+      string expected;
+      expected = $sformatf("0x%h", counter_register(word, low));
+      if (high != low) expected = $sformatf("%s to 0x%h", expected, counter_register(word, high));
+      if (counter_rolls_over(word) && data == 32'hFFFF_FFFF && high > longint'(32'hFFFF_FFFF))
+        expected = {expected, ", stopped at 0xffffffff instead of rolling over"};
+      fail($sformatf("%s of client %0d reads 0x%h, expected %s", counter_name(word), client, data, expected));
+    endfunction
+
     static task automatic counters_exact(input int client, input int words = NUM_COUNTERS);
       for (int w = 0; w < NUM_COUNTERS; w++)
         if (counter_loss[client][w] != 0 || counter_extra[client][w] != 0)
@@ -3009,6 +3047,95 @@ module tcx_tb;
       for (int c = 1; c <= 4; c++) counters_exact(c);
       unprovisioned_expect();
       reg_expect(REG_CREDIT_COUNT, 32'd9);
+
+      counter_rollover();
+    endtask
+
+    // counters preset just below 2^32, then driven across it
+    static task automatic counter_rollover();
+      word_t words[$];
+      longint block_cycles[$];
+      longint seen;
+      int client;
+      int errors_before;
+      errors_before = errors;
+      if (!preset_given) begin
+        fail("bench: the errors run needs +regfile_preset=<path part>,<time in ns>,<client>,<hex word>");
+        return;
+      end
+      client = preset_client;
+      if (client < 0 || client >= NUM_CLIENTS || (client >= 1 && client <= 4)) begin
+        fail($sformatf("bench: preset of client %0d, which the roll-over case cannot use", client));
+        return;
+      end
+
+      // the client on every other entry, clients 1 to 4 under load
+      configure_client(client, 1'b1, 96, 32);
+      plan_length = 8;
+      for (int e = 0; e < plan_length; e++) begin
+        plan_client[e] = (e % 2 == 0) ? client : 1 + e / 2;
+        plan_dedicated[e] = 1'b1;
+      end
+      write_plan();
+      switch_bank();
+      for (int c = 1; c <= 4; c++) feed_backlog(c, 12, 50);
+      feed_noise_percent = 0;
+      feed_enable = 1'b1;
+
+      // the preset lands while the client is quiet, because an update read before it and written after it
+      // would undo it
+      note($sformatf("roll-over case ready at %0.0f ns, counters of client %0d preset at %0d ns", $realtime, client,
+                     preset_ns));
+      if ($realtime + 200.0 * period_ns > real'(preset_ns)) begin
+        fail($sformatf("bench: roll-over case ready at %0.0f ns, less than 200 cycles before the preset at %0d ns",
+                       $realtime, preset_ns));
+        return;
+      end
+      while ($realtime < real'(preset_ns)) @(negedge clk);
+      preset_counters(client, preset_value);
+      wait_cycles(40);
+      counters_expect(client);
+
+      // back-to-back words across the boundary, then header, type and lane errors
+      for (int i = 0; i < 17; i++) words.push_back(stimulus::make_word(client, 4));
+      for (int i = 0; i < 2; i++) words.push_back(stimulus::make_word(client, 4, 25, 100, 0));
+      for (int i = 0; i < 3; i++) words.push_back(stimulus::make_word(client, 4, 25, 0, 100));
+      for (int i = 0; i < 3; i++) words.push_back(stimulus::make_raw_word(client, 4'b0101));
+      seen = blocks_out[client];
+      fork
+        send_words(words);
+        for (int i = 0; i < 200 && block_cycles.size() < 3; i++) begin
+          @(negedge clk);
+          if (blocks_out[client] != seen) block_cycles.push_back(client_block_cycle[client]);
+          seen = blocks_out[client];
+        end
+      join
+      words.delete();
+
+      // three blocks within 20 cycles put two of them into one turn across the boundary
+      if (block_cycles.size() < 3)
+        fail($sformatf("bench: client %0d sent %0d blocks after the preset, expected 3", client, block_cycles.size()));
+      else if (block_cycles[2] - block_cycles[0] >= 20)
+        fail($sformatf("bench: first blocks of client %0d after the preset span %0d cycles, more than a turn", client,
+                       block_cycles[2] - block_cycles[0] + 1));
+      else
+        note($sformatf("client %0d: first blocks after the preset in cycles %0d, %0d and %0d", client, block_cycles[0],
+                       block_cycles[1], block_cycles[2]));
+
+      wait_cycles(200);
+      stop_traffic();
+      drain();
+      expect_drained();
+      for (int w = RX_BLOCKS; w <= TX_BLOCKS; w++)
+        if (counter_value[client][w] <= longint'(32'hFFFF_FFFF))
+          fail($sformatf("bench: %s of client %0d never passed 0xffffffff, the preset is too low", counter_name(w),
+                         client));
+      if (counter_value[client][HEADER_ERRORS] <= longint'(32'hFFFF_FFFF) &&
+          counter_value[client][TYPE_ERRORS] <= longint'(32'hFFFF_FFFF))
+        fail($sformatf("bench: no error counter of client %0d passed 0xffffffff, the preset is too low", client));
+      counters_exact(client);
+      for (int c = 1; c <= 4; c++) counters_exact(c);
+      check_result("counter roll-over", errors_before);
     endtask
 
     // ring
