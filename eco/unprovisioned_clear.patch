--- a/rtl/tcx.sv
+++ b/rtl/tcx.sv
@@ -134,6 +134,7 @@
   logic [4:0]              snapshot_client;
   logic [5:0][31:0]        snapshot_counters;
   logic [15:0]             unprovisioned_words;
+  logic                    unprovisioned_clear;
   logic                    counters_busy;
 
   // register access across the clocks
@@ -410,6 +411,7 @@
     .snapshot_valid      (snapshot_valid),
     .snapshot_client     (snapshot_client),
     .snapshot_counters   (snapshot_counters),
+    .unprovisioned_clear (unprovisioned_clear),
     .unprovisioned_words (unprovisioned_words),
     .counters_busy       (counters_busy)
   );
@@ -457,6 +459,7 @@
     .snapshot_valid       (snapshot_valid),
     .snapshot_client      (snapshot_client),
     .snapshot_counters    (snapshot_counters),
+    .unprovisioned_clear  (unprovisioned_clear),
     .unprovisioned_words  (unprovisioned_words)
   );
 
--- a/rtl/tcx_counters.sv
+++ b/rtl/tcx_counters.sv
@@ -16,6 +16,7 @@
   input  logic [19:0]      restart_onehot,
 
   input  logic [19:0]      snapshot_request,
+  input  logic             unprovisioned_clear,
   output logic             snapshot_done,
   output logic             snapshot_valid,
   output logic [4:0]       snapshot_client,
@@ -73,6 +74,7 @@
   logic [5:0][31:0]  counters_next;
   logic              snapshot_enable;
   logic              snapshot_clk;
+  logic              unprovisioned_word;
   logic              unprovisioned_enable;
   logic              unprovisioned_clk;
 
@@ -298,7 +300,8 @@
   end
 
   // engine-wide counter
-  assign unprovisioned_enable = rst | (event_valid & event_unprovisioned);
+  assign unprovisioned_word = event_valid & event_unprovisioned;
+  assign unprovisioned_enable = rst | unprovisioned_clear | unprovisioned_word;
 
   tcx_clock_gate u_unprovisioned_gate (
     .clk       (clk_root),
@@ -310,6 +313,8 @@
   always_ff @(posedge unprovisioned_clk) begin
     if (rst) begin
       unprovisioned_words <= 16'd0;
+    end else if (unprovisioned_clear) begin
+      unprovisioned_words <= 16'(unprovisioned_word);
     end else if (unprovisioned_words != 16'hffff) begin
       unprovisioned_words <= unprovisioned_words + 16'd1;
     end
--- a/rtl/tcx_regs.sv
+++ b/rtl/tcx_regs.sv
@@ -48,6 +48,7 @@
   input  logic                    snapshot_valid,
   input  logic [4:0]              snapshot_client,
   input  logic [5:0][31:0]        snapshot_counters,
+  output logic                    unprovisioned_clear,
   input  logic [15:0]             unprovisioned_words
 );
 
@@ -124,6 +125,7 @@
 
   // strobes, read data and completion
   assign read_now = access_start & ~access_write;
+  assign unprovisioned_clear = read_now & engine_page & (access_address[7:0] == 8'h05);
   assign pulse_active = cal_switch_write | cal_length_write | cal_entry_write | credit_load_valid
                       | restart_valid | (|snapshot_request) | access_done;
   assign register_enable = rst | access_start | pulse_active | waiting;
--- a/model/tcx_model_pkg.sv
+++ b/model/tcx_model_pkg.sv
@@ -211,6 +211,43 @@
     return longint'(offset) <= high - low;
   endfunction
 
+  // UNPROVISIONED_WORDS, which stops at all ones and is cleared by its reads
+
+  function automatic logic read_clears(input logic [15:0] address);
+    return address == REG_UNPROVISIONED_WORDS;
+  endfunction
+
+  function automatic logic [31:0] unprovisioned_register(input longint words);
+    if (words <= 0) return 32'h0;
+    return (words >= 65535) ? 32'h0000_FFFF : 32'(words);
+  endfunction
+
+  // Words are kept as a running total. The last clear fell after before_low to before_high words and this one
+  // falls after window_low to window_high; the value read narrows where it fell. The word of the clearing cycle
+  // counts after the clear.
+  function automatic logic [31:0] unprovisioned_lowest(input longint before_high, input longint window_low);
+    return unprovisioned_register(window_low - before_high);
+  endfunction
+
+  function automatic logic [31:0] unprovisioned_highest(input longint before_low, input longint window_high);
+    return unprovisioned_register(window_high - before_low);
+  endfunction
+
+  function automatic logic unprovisioned_cleared(input logic [31:0] value, inout longint before_low,
+                                                 inout longint before_high, input longint window_low,
+                                                 input longint window_high);
+    longint low;
+    longint high;
+    low = before_low + longint'(value);
+    high = (value == 32'h0000_FFFF) ? window_high : before_high + longint'(value);
+    if (low < window_low) low = window_low;
+    if (high > window_high) high = window_high;
+    if (low > high) return 1'b0;
+    before_low = low;
+    before_high = high;
+    return 1'b1;
+  endfunction
+
   // register map
 
   function automatic logic [15:0] client_config_address(input int client);
--- a/tb/tcx_tb.sv
+++ b/tb/tcx_tb.sv
@@ -173,13 +173,24 @@
   longint counter_value[NUM_CLIENTS][NUM_COUNTERS];
   longint counter_loss[NUM_CLIENTS][NUM_COUNTERS];
   longint counter_extra[NUM_CLIENTS][NUM_COUNTERS];
+
+  // UNPROVISIONED_WORDS as a running total of the words counted, logged by sample cycle
+  // a clear takes the words sampled up to a cycle from CLEAR_EARLY before to CLEAR_LATE after its read's status
+  // byte is seen, the early side for the 48 cycles that an event may take to reach the counters
+  localparam int UNPROVISIONED_LOG = 4096;
+  localparam int CLEAR_EARLY = 60;
+  localparam int CLEAR_LATE = 8;
   longint unprovisioned = 0;
+  longint unprovisioned_log[UNPROVISIONED_LOG];
+  longint cleared_low = 0;
+  longint cleared_high = 0;
+  logic clear_posted = 1'b0;
+  longint clear_posted_cycle = 0;
 
   localparam int HISTORY = 32;
   localparam int HISTORY_STEP = 16;
   longint history_cycle[HISTORY];
   longint history_low[HISTORY][NUM_CLIENTS][NUM_COUNTERS];
-  longint history_unprovisioned[HISTORY];
 
   // egress outputs
   logic egress_seen = 1'b0;
@@ -315,11 +326,11 @@
     end
     for (int h = 0; h < HISTORY; h++) begin
       history_cycle[h] = -1000;
-      history_unprovisioned[h] = 0;
       for (int c = 0; c < NUM_CLIENTS; c++)
         for (int w = 0; w < NUM_COUNTERS; w++) history_low[h][c][w] = 0;
     end
     for (int i = 0; i < 64; i++) returned_by_cycle[i] = 0;
+    for (int i = 0; i < UNPROVISIONED_LOG; i++) unprovisioned_log[i] = 0;
     for (int e = 0; e < CAL_DEPTH; e++) begin
       timed_client[e] = 0;
       timed_dedicated[e] = 1'b0;
@@ -402,7 +413,6 @@
     int slot;
     slot = int'((cycle / HISTORY_STEP) % HISTORY);
     history_cycle[slot] = cycle;
-    history_unprovisioned[slot] = unprovisioned;
     for (int c = 0; c < NUM_CLIENTS; c++)
       for (int w = 0; w < NUM_COUNTERS; w++)
         history_low[slot][c][w] = counter_value[c][w] - counter_loss[c][w];
@@ -417,6 +427,59 @@
     return best;
   endfunction
 
+  // clear on read of UNPROVISIONED_WORDS
+
+  function automatic longint unprovisioned_at(input longint when);
+    if (when >= cycle) return unprovisioned;
+    if (cycle - when >= UNPROVISIONED_LOG) begin
+      fail($sformatf("bench: UNPROVISIONED_WORDS log no longer holds cycle %0d", when));
+      return unprovisioned;
+    end
+    return unprovisioned_log[int'(when % UNPROVISIONED_LOG)];
+  endfunction
+
+  // a read whose data is lost still cleared, if it started
+  function automatic void clear_posted_lost(input logic started);
+    longint window_low;
+    longint window_high;
+    if (!clear_posted) return;
+    clear_posted = 1'b0;
+    window_low = unprovisioned_at(clear_posted_cycle - CLEAR_EARLY);
+    window_high = unprovisioned_at(clear_posted_cycle + CLEAR_LATE);
+    if (started && window_low > cleared_low) cleared_low = window_low;
+    if (window_high > cleared_high) cleared_high = window_high;
+  endfunction
+
+  // a read accepted while the core is in reset never starts
+  function automatic void clear_post(input logic [15:0] address, input longint done_cycle);
+    clear_posted_lost(1'b1);
+    clear_posted = read_clears(address) && !core_in_reset;
+    clear_posted_cycle = done_cycle;
+  endfunction
+
+  function automatic void clear_collected(input logic [7:0] status, input logic [31:0] data);
+    longint window_low;
+    longint window_high;
+    logic [31:0] lowest;
+    logic [31:0] highest;
+    if (!clear_posted) return;
+    if (status != ST_OK) begin
+      clear_posted_lost(1'b0);
+      return;
+    end
+    clear_posted = 1'b0;
+    window_low = unprovisioned_at(clear_posted_cycle - CLEAR_EARLY);
+    window_high = unprovisioned_at(clear_posted_cycle + CLEAR_LATE);
+    lowest = unprovisioned_lowest(cleared_high, window_low);
+    highest = unprovisioned_highest(cleared_low, window_high);
+    if (!unprovisioned_cleared(data, cleared_low, cleared_high, window_low, window_high)) begin
+      if (lowest == highest) fail($sformatf("UNPROVISIONED_WORDS reads %0d, expected %0d", data, lowest));
+      else fail($sformatf("UNPROVISIONED_WORDS reads %0d, expected %0d to %0d", data, lowest, highest));
+      cleared_low = window_low;
+      cleared_high = window_high;
+    end
+  endfunction
+
   // ingress model
 
   // no more words than this in the client's queue; once a restart is done only words sent after its
@@ -465,11 +528,11 @@
       if (client < NUM_CLIENTS && client_enabled[client]) begin
         count_event(client, LANE_ERRORS);
         last_ingress_cycle[client] = cycle;
-      end else if (unprovisioned < 65535) unprovisioned++;
+      end else unprovisioned++;
       return;
     end
     if (client >= NUM_CLIENTS || !client_enabled[client]) begin
-      if (unprovisioned < 65535) unprovisioned++;
+      unprovisioned++;
       return;
     end
     if (queue_upper(client) >= client_size[client]) begin
@@ -740,7 +803,9 @@
       for (int w = 0; w < NUM_COUNTERS; w++)
         counter_loss[c][w] = (slot < 0) ? counter_value[c][w] : counter_value[c][w] - history_low[slot][c][w];
     end
-    unprovisioned = 0;
+    cleared_low = unprovisioned;
+    cleared_high = unprovisioned;
+    clear_posted = 1'b0;
     if (mapper_keeps_old) mapper_old += credit_due.size() + mapper_owed;
     credit_due.delete();
     mapper_owed = 0;
@@ -876,6 +941,7 @@
     if (sample_cycle == figure_start) figure_start_ns = $realtime;
     if (sample_cycle == figure_end) figure_end_ns = $realtime;
     if (cycle % HISTORY_STEP == 0) record_history();
+    unprovisioned_log[int'(cycle % UNPROVISIONED_LOG)] = unprovisioned;
     if (cycle >= watchdog_cycles) begin
       fail($sformatf("watchdog: run longer than %0d clk cycles", watchdog_cycles));
       finish_bench();
@@ -1032,6 +1098,7 @@
   realtime result_status_in[int];
   realtime result_status_out[int];
   realtime frame_start_time[int];
+  longint frame_start_cycle[int];
   logic [31:0] collect_bytes[int];
 
   function automatic void lose_frame(input logic [31:0] id);
@@ -1052,6 +1119,7 @@
     foreach (ring_queue[i]) lose_frame(ring_queue[i].id);
     lose_frame(ring_driven.id);
     ring_queue.delete();
+    clear_posted_lost(1'b0);
   endfunction
 
   // expected output two edges on
@@ -1072,7 +1140,10 @@
       frame_id = sampled.id;
       frame_op = 8'h00;
       entry.data = sampled.data - 8'd1;
-      if (sampled.id != 0) frame_start_time[int'(sampled.id)] = $realtime;
+      if (sampled.id != 0) begin
+        frame_start_time[int'(sampled.id)] = $realtime;
+        frame_start_cycle[int'(sampled.id)] = cycle;
+      end
     end else if (frame_open) begin
       frame_position++;
       entry.id = frame_id;
@@ -1198,6 +1269,12 @@
   int plan_length = 0;
   real ring_period_ns = 4.0;
 
+  // clearing reads from an empty ring: the first word that a read leaves in the count is sampled clear_offset
+  // cycles after its frame starts, and clear_base words had been counted before the last clear
+  int clear_offset = -1;
+  int frame_lead = -1;
+  longint clear_base = 0;
+
   // tasks that wait sit in classes: a simulator then compiles each once instead of at every call
   class sequences;
 
@@ -1331,6 +1408,7 @@
     endtask
 
     static function automatic void mark_posted(input logic [15:0] address, input int id, input longint done_cycle);
+      clear_post(address, done_cycle);
       read_posted = 1'b1;
       read_posted_cycle = done_cycle;
       read_posted_time = result_status_out[id];
@@ -1353,6 +1431,7 @@
         fail($sformatf("collect with no read posted: status %s, expected NOTHING", status_name(status)));
       if (read_posted && status != ST_OK && status != ST_ADDRESS_ERROR && status != ST_NOT_READY)
         fail($sformatf("collect: status %s", status_name(status)));
+      if (status != ST_PENDING) clear_collected(status, data);
       if (status != ST_PENDING) read_posted = 1'b0;
     endtask
 
@@ -1436,19 +1515,14 @@
       counters_expect(client, words);
     endtask
 
+    // the value itself is checked by collect
     static task automatic unprovisioned_expect();
       logic [31:0] data;
       logic [7:0] status;
-      longint low;
-      int slot;
       post_read(REG_UNPROVISIONED_WORDS, status);
       if (status != ST_OK) fail($sformatf("read of UNPROVISIONED_WORDS: status %s", status_name(status)));
-      slot = history_at(read_posted_cycle - 12 - 48);
-      low = (slot < 0 || history_cycle[slot] < t0_cycle) ? 0 : history_unprovisioned[slot];
       collect(status, data);
       if (status != ST_OK) fail($sformatf("collect of UNPROVISIONED_WORDS: status %s", status_name(status)));
-      if (longint'(data) < low || longint'(data) > unprovisioned)
-        fail($sformatf("UNPROVISIONED_WORDS reads %0d, expected %0d to %0d", data, low, unprovisioned));
     endtask
 
     // common steps
@@ -3607,6 +3681,356 @@
       unprovisioned_expect();
     endtask
 
+    // clear on read of UNPROVISIONED_WORDS
+
+    // with start_at given, the frame starts in exactly that cycle
+    static task automatic queue_clearing_read(output int id, output longint start, input longint start_at = -1);
+      longint queued;
+      wait (ring_queue.size() == 0);
+      @(negedge ring_clk);
+      if (start_at >= 0) begin
+        if (frame_lead < 0) fail("bench: frame start not yet measured");
+        while (cycle + frame_lead < start_at) @(negedge ring_clk);
+      end
+      ring_sequence++;
+      id = ring_sequence;
+      queued = cycle;
+      queue_frame(8'h00, OP_READ, REG_UNPROVISIONED_WORDS, rand32(), 8'(rand32()), id);
+      wait (frame_start_cycle.exists(id));
+      start = frame_start_cycle[id];
+      frame_lead = int'(start - queued);
+      if (start_at >= 0 && start != start_at)
+        fail($sformatf("bench: read frame starts in cycle %0d, expected %0d", start, start_at));
+    endtask
+
+    static task automatic finish_clearing_read(input int id, output logic [7:0] status);
+      longint start_cycle;
+      start_cycle = ring_cycle;
+      while (!result_done.exists(id)) begin
+        @(negedge ring_clk);
+        if (ring_cycle - start_cycle > 300) begin
+          fail($sformatf("ring frame %0d never passed", id));
+          lose_frame(id);
+        end
+      end
+      status = result_status[id];
+      if (status == ST_OK) mark_posted(REG_UNPROVISIONED_WORDS, id, result_cycle[id]);
+      result_done.delete(id);
+      result_status.delete(id);
+      result_data.delete(id);
+      result_cycle.delete(id);
+    endtask
+
+    // the frame start is taken before the wait: the frame id did not survive it in one simulator
+    static task automatic post_clearing_read(output longint point, input logic while_not_ready = 1'b0);
+      logic [7:0] status;
+      longint start;
+      int id;
+      for (int attempt = 0; attempt < 40; attempt++) begin
+        queue_clearing_read(id, start);
+        point = start + clear_offset;
+        finish_clearing_read(id, status);
+        if (status != ST_BUSY && !(while_not_ready && status == ST_NOT_READY)) break;
+      end
+      if (status != ST_OK) fail($sformatf("read of UNPROVISIONED_WORDS: status %s", status_name(status)));
+    endtask
+
+    static function automatic void clear_expect(input string name, input logic [31:0] data, input longint point);
+      logic [31:0] expected;
+      expected = unprovisioned_register(unprovisioned_at(point - 1) - clear_base);
+      if (data !== expected) fail($sformatf("%s: UNPROVISIONED_WORDS reads %0d, expected %0d", name, data, expected));
+      clear_base = unprovisioned_at(point - 1);
+    endfunction
+
+    static task automatic clearing_read(input string name, output logic [31:0] data, output longint point);
+      logic [7:0] status;
+      post_clearing_read(point);
+      collect(status, data);
+      if (status != ST_OK) fail($sformatf("%s: collect of UNPROVISIONED_WORDS: status %s", name, status_name(status)));
+      clear_expect(name, data, point);
+    endtask
+
+    static function automatic void word_at_clear(input string name, input longint point);
+      if (unprovisioned_at(point) - unprovisioned_at(point - 1) != 1)
+        fail($sformatf("bench: %s: no word in the clearing cycle", name));
+    endfunction
+
+    // one word at each offset from the start of a read frame, and a second read once it is counted
+    static task automatic find_clear_offset(input int first, input int last);
+      logic [31:0] data;
+      logic [31:0] after;
+      logic [7:0] status;
+      longint start;
+      longint point;
+      int counted[$];
+      int id;
+      int errors_before;
+      errors_before = errors;
+      // no traffic around the second read of each pair, so its point can be the frame start
+      clear_offset = 0;
+      for (int offset = first; offset <= last; offset++) begin
+        queue_clearing_read(id, start);
+        // element k goes out at the next clk edge and is sampled at the one after
+        for (int k = 0; k < offset - 2; k++) directed_words.push_back('0);
+        directed_words.push_back(stimulus::make_raw_word(NUM_CLIENTS + urand(12), lanes_valid(1 + urand(4))));
+        finish_clearing_read(id, status);
+        if (status != ST_OK) fail($sformatf("read of UNPROVISIONED_WORDS: status %s", status_name(status)));
+        collect(status, data);
+        if (status != ST_OK) fail($sformatf("collect of UNPROVISIONED_WORDS: status %s", status_name(status)));
+        if (unprovisioned_at(start + offset) - unprovisioned_at(start + offset - 1) != 1)
+          fail($sformatf("bench: word not sampled %0d cycles after the frame start", offset));
+        post_clearing_read(point);
+        collect(status, after);
+        if (status != ST_OK) fail($sformatf("collect of UNPROVISIONED_WORDS: status %s", status_name(status)));
+        clear_base = unprovisioned_at(point - 1);
+        if (data + after != 1)
+          fail($sformatf("word %0d cycles after the frame start: reads %0d and %0d, expected 1 in all", offset, data,
+                         after));
+        counted.push_back(int'(data));
+      end
+
+      clear_offset = -1;
+      foreach (counted[i]) if (clear_offset < 0 && counted[i] == 0) clear_offset = first + i;
+      if (clear_offset <= first) fail($sformatf("bench: clear not inside offsets %0d to %0d", first, last));
+      else
+        foreach (counted[i])
+          if (counted[i] != int'(first + i < clear_offset))
+            fail($sformatf("word %0d cycles after the frame start counted %0s a clear at offset %0d", first + i,
+                           counted[i] == 1 ? "before" : "after", clear_offset));
+      note($sformatf("clearing read: words from %0d cycles after the frame start stay in the count", clear_offset));
+      check_result("a word at each cycle around the clear", errors_before);
+    endtask
+
+    // core reset from TA = read start + shift, and the first read after T0 with its status shortly after T0 + ready
+    static task automatic clear_against_reset(input int shift, input int ready_margin, output logic taken_by_reset,
+                                              output longint first_start);
+      logic [7:0] status;
+      logic [7:0] collect_status;
+      logic [31:0] data;
+      longint point;
+      longint read_start;
+      longint release_cycle;
+      int id;
+      string outcome;
+      longint start;
+      queue_clearing_read(id, start);
+      point = start + clear_offset;
+      // the event register holds a word's events in cycle p + 3, so the read starts at edge point + 2
+      read_start = point + 2;
+      fork
+        finish_clearing_read(id, status);
+        begin
+          while (cycle < read_start + shift - 2) @(negedge clk);
+          reset_word = noise_word();
+          reset_credit = 1'b0;
+          hold_reset_inputs = 1'b1;
+          rst_n = 1'b0;
+        end
+      join
+      wait (core_in_reset == 1'b1);
+      if (ta_cycle != read_start + shift)
+        fail($sformatf("bench: TA at edge %0d, expected %0d", ta_cycle, read_start + shift));
+
+      collect_status = ST_NOTHING;
+      if (status == ST_OK) begin
+        collect(collect_status, data);
+        if (collect_status == ST_OK) clear_expect("read completed before a core reset", data, point);
+        else if (collect_status != ST_NOT_READY)
+          fail($sformatf("collect of a read cut by a core reset: %s", status_name(collect_status)));
+      end else if (status != ST_NOT_READY) fail($sformatf("read before a core reset: status %s", status_name(status)));
+      if (shift <= 0 && collect_status == ST_OK) fail("read that starts in or after the TA cycle completed");
+      taken_by_reset = (shift > 0 && collect_status == ST_NOT_READY);
+      outcome = (collect_status == ST_OK) ? "read completed" : (shift > 0) ? "cleared, data lost" : "not started";
+      note($sformatf("core reset with TA %0d cycles from the read start: read %s, collect %s, %s", shift,
+                     status_name(status), status_name(collect_status), outcome));
+
+      // the first read after the reset, its status byte ready_margin cycles after T0
+      queue_clearing_read(id, start);
+      point = start + clear_offset;
+      // the status byte is sampled 32 cycles after the frame start, and T0 is two edges after the release
+      release_cycle = start + 30 - ready_margin;
+      if (release_cycle + 2 - ta_cycle < 16) fail("bench: core reset shorter than 16 cycles");
+      fork
+        finish_clearing_read(id, status);
+        begin
+          while (cycle < release_cycle) @(negedge clk);
+          rst_n = 1'b1;
+        end
+      join
+      wait (core_in_reset == 1'b0);
+      clear_base = unprovisioned_at(t0_cycle - 1);
+      if (status == ST_OK) begin
+        collect(status, data);
+        if (status != ST_OK) fail($sformatf("collect of the first read after T0: status %s", status_name(status)));
+      end else begin
+        if (status != ST_NOT_READY) fail($sformatf("first read after T0: status %s", status_name(status)));
+        post_clearing_read(point, 1'b1);
+        collect(status, data);
+        if (status != ST_OK) fail($sformatf("collect of the first read after T0: status %s", status_name(status)));
+      end
+      first_start = point + 2 - t0_cycle;
+      clear_expect("first read after a core reset", data, point);
+      note($sformatf("first read after T0 starts %0d cycles after T0, reads %0d", first_start, data));
+    endtask
+
+    static function automatic longint sum_of(input logic [31:0] values[$]);
+      longint sum;
+      sum = 0;
+      foreach (values[i]) sum += longint'(values[i]);
+      return sum;
+    endfunction
+
+    static task automatic run_unprovisioned_clear();
+      logic [31:0] values[$];
+      logic [31:0] data;
+      logic [7:0] status;
+      longint point;
+      longint lost_point;
+      longint base;
+      longint lost;
+      longint start;
+      longint first_start;
+      longint earliest;
+      longint held_point;
+      logic taken;
+      int id;
+      int taken_count;
+      int errors_before;
+      watchdog_cycles = cycle + 170000;
+      start_bench();
+      find_clear_offset(28, 46);
+
+      // words in every cycle, all of them for no client
+      errors_before = errors;
+      feed_noise_percent = 100;
+      feed_enable = 1'b1;
+      wait_cycles(200);
+      base = clear_base;
+      clearing_read("read under traffic", data, point);
+      values.push_back(data);
+      word_at_clear("read under traffic", point);
+      wait_cycles(150);
+      clearing_read("second read under traffic", data, point);
+      values.push_back(data);
+      word_at_clear("second read under traffic", point);
+      stop_traffic();
+      wait_cycles(20);
+      clearing_read("read after traffic", data, point);
+      values.push_back(data);
+      if (sum_of(values) != unprovisioned - base)
+        fail($sformatf("three reads add up to %0d, %0d words sent", sum_of(values), unprovisioned - base));
+      note($sformatf("reads under traffic: %0d, %0d and %0d of %0d words", values[0], values[1], values[2],
+                     unprovisioned - base));
+      check_result("clearing reads under traffic", errors_before);
+
+      // other pages at the same low address
+      errors_before = errors;
+      feed_enable = 1'b1;
+      wait_cycles(100);
+      clearing_read("read before the other pages", data, point);
+      reg_expect(client_config_address(5), client_config_written[5]);
+      reg_write(cal_entry_address(5), cal_entry_value(7, 1'b1));
+      reg_expect(cal_entry_address(5), cal_entry_value(7, 1'b1));
+      // the write clears the counters of client 0, which are unknown until a first write
+      configure_client(0, 1'b0, 0, 0);
+      counters_expect(0);
+      clearing_read("read after reads of 0x0105, 0x1005 and 0x2005", data, point);
+      check_result("reads of 0x0105, 0x1005 and 0x2005 do not clear", errors_before);
+
+      // read data lost: replaced before the collect
+      errors_before = errors;
+      base = clear_base;
+      values.delete();
+      post_clearing_read(lost_point);
+      post_clearing_read(point);
+      collect(status, data);
+      if (status != ST_OK) fail($sformatf("collect of the second read: status %s", status_name(status)));
+      lost = unprovisioned_at(lost_point - 1) - clear_base;
+      clear_base = unprovisioned_at(lost_point - 1);
+      clear_expect("read that replaced a clearing read", data, point);
+      values.push_back(data);
+      post_clearing_read(lost_point);
+      reg_read(REG_ENGINE_STATUS, data);
+      lost += unprovisioned_at(lost_point - 1) - clear_base;
+      clear_base = unprovisioned_at(lost_point - 1);
+      clearing_read("read after a clearing read replaced by ENGINE_STATUS", data, point);
+      values.push_back(data);
+
+      // read data lost: ring reset before the collect, once the read has started
+      post_clearing_read(lost_point);
+      while (cycle < lost_point + 8) @(negedge clk);
+      ring_rst_n = 1'b0;
+      wait_ring(4);
+      @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+      wait (ring_in_reset == 1'b0);
+      for (int attempt = 0; attempt < 10; attempt++) begin
+        ring_frame(8'h00, OP_COLLECT, '0, '0, status, data, start);
+        if (status != ST_BUSY) break;
+      end
+      if (status != ST_NOTHING) fail($sformatf("collect after a ring reset: %s, expected NOTHING", status_name(status)));
+      read_posted = 1'b0;
+      lost += unprovisioned_at(lost_point - 1) - clear_base;
+      clear_base = unprovisioned_at(lost_point - 1);
+      clearing_read("read after a clearing read lost to a ring reset", data, point);
+      values.push_back(data);
+      stop_traffic();
+      wait_cycles(20);
+      clearing_read("read after traffic", data, point);
+      values.push_back(data);
+      if (sum_of(values) + lost != unprovisioned - base)
+        fail($sformatf("reads add up to %0d and %0d words were lost, %0d words sent", sum_of(values), lost,
+                       unprovisioned - base));
+      if (lost == 0) fail("bench: no words lost with the data of a clearing read");
+      note($sformatf("reads with lost data: %0d words read, %0d lost of %0d", sum_of(values), lost,
+                     unprovisioned - base));
+      check_result("clearing reads whose data is lost", errors_before);
+
+      // core reset around the read start, and the first read after T0
+      errors_before = errors;
+      feed_enable = 1'b1;
+      taken_count = 0;
+      earliest = -1;
+      // status bytes of the first read from T0 + 10 to T0 + 21, across the first OK that the ring can give
+      for (int shift = -3; shift <= 8; shift++) begin
+        wait_cycles(60);
+        clear_against_reset(shift, shift + 13, taken, first_start);
+        if (taken) taken_count++;
+        if (earliest < 0 || first_start < earliest) earliest = first_start;
+      end
+      if (taken_count == 0) fail("bench: no clearing read lost its data to a core reset");
+      note($sformatf("core reset: %0d reads lost their data after the clear, earliest read %0d cycles after T0",
+                     taken_count, earliest));
+      check_result("clearing reads against a core reset", errors_before);
+
+      // saturation: held at 0xffff under traffic, then reached exactly in the cycle before a clear
+      errors_before = errors;
+      wait_cycles(int'(65535 + 200 - (unprovisioned - clear_base)));
+      clearing_read("read held at 0xffff", data, point);
+      word_at_clear("read held at 0xffff", point);
+      // one cycle without a word leaves 65535 words in the 65536 cycles to the next clear
+      directed_words.push_back('0);
+      held_point = point;
+      base = clear_base;
+      wait_cycles(65536 - 400);
+      queue_clearing_read(id, start, held_point - clear_offset + 65536);
+      point = start + clear_offset;
+      finish_clearing_read(id, status);
+      if (status != ST_OK) fail($sformatf("read of UNPROVISIONED_WORDS: status %s", status_name(status)));
+      collect(status, data);
+      if (status != ST_OK) fail($sformatf("collect of UNPROVISIONED_WORDS: status %s", status_name(status)));
+      if (unprovisioned_at(point - 1) - base != 65535)
+        fail($sformatf("bench: %0d words before the read at 0xffff, expected 65535", unprovisioned_at(point - 1) - base));
+      clear_expect("read that finds 0xffff just reached", data, point);
+      word_at_clear("read that finds 0xffff just reached", point);
+      wait_cycles(100);
+      stop_traffic();
+      wait_cycles(20);
+      clearing_read("read after a clear at 0xffff", data, point);
+      note($sformatf("after the clear at 0xffff: %0d words", data));
+      check_result("clearing reads at saturation", errors_before);
+    endtask
+
   endclass
 
   initial begin
@@ -3620,10 +4044,17 @@
       "switch": sequences::run_switch();
       "core_reset": sequences::run_core_reset();
       "ring_reset": sequences::run_ring_reset();
-      "errors": sequences::run_errors();
+      // the clearing reads follow the error cases in the same run, from a
+      // new reset, which also clears every client's configuration
+      "errors": begin
+        sequences::run_errors();
+        for (int c = 0; c < NUM_CLIENTS; c++) client_config_written[c] = '0;
+        sequences::run_unprovisioned_clear();
+      end
       "ring": sequences::run_ring();
       "random": sequences::run_random();
       "clients": sequences::run_clients();
+      "unprovisioned_clear": sequences::run_unprovisioned_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
