`timescale 1ns/1ps

module ring_cdc_tb;

  localparam real CLK_NS = 1.0;
  localparam real RING_NS = 4.0;
  localparam int PHASES = 64;
  localparam int SNAPSHOT_LATENCY = 23;
  localparam real DROP_LIMIT_NS = 15.0;
  localparam int MINIMUM_SPAN = 15;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst = 1'b1;
  logic ring_rst = 1'b1;

  logic ring_start = 1'b0;
  logic ring_start_write = 1'b0;
  logic [15:0] ring_start_address = '0;
  logic [22:0] ring_start_data = '0;
  wire ring_idle;
  wire ring_core_ready;
  wire ring_done;
  wire ring_done_error;
  wire [31:0] ring_done_data;
  wire ring_abandoned;
  wire ring_switch_pending;

  wire access_pending;
  wire access_start;
  wire access_write;
  wire [15:0] access_address;
  wire [22:0] access_data;
  logic access_done = 1'b0;
  logic access_error = 1'b0;
  logic [31:0] access_read_data = '0;

  tcx_ring_cdc dut (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_start          (ring_start),
    .ring_start_write    (ring_start_write),
    .ring_start_address  (ring_start_address),
    .ring_start_data     (ring_start_data),
    .ring_idle           (ring_idle),
    .ring_core_ready     (ring_core_ready),
    .ring_done           (ring_done),
    .ring_done_error     (ring_done_error),
    .ring_done_data      (ring_done_data),
    .ring_abandoned      (ring_abandoned),
    .ring_switch_pending (ring_switch_pending),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .access_pending      (access_pending),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .switch_pending      (1'b0)
  );

  // failures

  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 10) $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  // ring_clk slips by a 64th of its period before every trial, so the trials of a sweep meet every phase
  real ring_slip = 0.0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever begin
      #(RING_NS / 2.0) ring_clk = 1'b1;
      #(RING_NS / 2.0 + ring_slip) ring_clk = 1'b0;
      ring_slip = 0.0;
    end
  end

  // register unit: done in the cycle after the start, or SNAPSHOT_LATENCY cycles later for a counter word 0
  int latency = 0;
  int remaining = 0;
  int core_takes = 0;

  always @(posedge clk) begin
    if (rst) begin
      remaining <= 0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_start) begin
        core_takes++;
        access_read_data <= {9'h0, access_data};
        if (latency == 0) access_done <= 1'b1;
        else remaining <= latency;
      end else if (remaining > 0) begin
        remaining <= remaining - 1;
        if (remaining == 1) access_done <= 1'b1;
      end
    end
  end

  // core ready as specified: low from the first edge after TA, high from the eighth edge after T0
  logic ready_model = 1'b0;
  logic ready_before = 1'b0;
  int ready_count = 0;

  // cycles with the request up at the core side while core ready is low and no reset holds the core side
  int exposed_cycles = 0;

  always @(posedge clk) begin
    if (!rst && !ready_model && dut.request_core === 1'b1) exposed_cycles++;
    ready_before = ready_model;
    if (rst) begin
      ready_model = 1'b0;
      ready_count = 0;
    end else if (!ready_model) begin
      ready_count++;
      ready_model = (ready_count == 8);
    end
  end

  // a take shows as access_start in the next cycle, and needs core ready in its own
  always @(negedge clk) begin
    if ($isunknown(access_start)) fail("access_start unknown");
    else if (access_start && !ready_before) fail("take without core ready");
  end

  // request dropped at the core side after TA, at the edge before the falling edge that sees it low
  realtime ta_time = 0;
  realtime drop_ns = 0;
  realtime worst_drop_ns = 0;
  logic watching = 1'b0;
  logic seen_up = 1'b0;

  always @(negedge clk) begin
    if (watching && dut.request_core === 1'b1) seen_up = 1'b1;
    if (watching && seen_up && dut.request_core === 1'b0 && drop_ns == 0) drop_ns = $realtime - CLK_NS / 2.0 - ta_time;
  end

  // ring side, which starts an access only while it sees the link idle and the core ready
  logic want_start = 1'b0;
  int starts = 0;
  int refused = 0;
  int completed = 0;
  int abandoned = 0;

  always @(negedge ring_clk) begin
    ring_start = 1'b0;
    if (want_start && !ring_rst) begin
      if (ring_idle && ring_core_ready) begin
        ring_start = 1'b1;
        ring_start_write = (starts % 2 == 0);
        ring_start_address = 16'(starts);
        ring_start_data = 23'(starts * 7919);
        starts++;
      end else refused++;
      want_start = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_done === 1'b1) completed++;
    if (ring_abandoned === 1'b1) abandoned++;
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic access_at_next_ring_cycle();
    @(posedge ring_clk);
    want_start = 1'b1;
    @(posedge ring_clk);
  endtask

  // the link idle and the core ready again, seen from the ring
  task automatic wait_link_idle(input string where);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge ring_clk);
      if (ring_idle === 1'b1 && ring_core_ready === 1'b1) return;
    end
    fail($sformatf("link not idle 400 ring cycles after %s", where));
  endtask

  // one trial: an access asked for at the next ring_clk cycle and TA delay clk cycles later, or the access
  // asked for -delay cycles after TA, T0 span cycles after TA, then an access that must complete
  task automatic trial(input int span, input int delay, input int access_latency);
    int done_before;
    wait_link_idle("the last trial");
    ring_slip = RING_NS / PHASES;
    wait_clk(3);
    latency = access_latency;
    fork
      begin
        if (delay < 0) wait_clk(-delay);
        access_at_next_ring_cycle();
      end
      begin
        if (delay > 0) wait_clk(delay);
        @(posedge clk);
        rst <= 1'b1;
        ta_time = $realtime;
        drop_ns = 0;
        seen_up = 1'b0;
        watching = 1'b1;
        wait_clk(span);
        rst <= 1'b0;
      end
    join
    wait_clk(40);
    watching = 1'b0;
    if (seen_up && drop_ns > worst_drop_ns && span >= MINIMUM_SPAN) worst_drop_ns = drop_ns;
    if (seen_up && span >= MINIMUM_SPAN && (drop_ns == 0 || drop_ns > DROP_LIMIT_NS + 0.001))
      fail($sformatf("request dropped at the core side %0.3f ns after TA, span %0d", drop_ns, span));

    // the link recovers and the next access completes
    wait_link_idle("a core reset");
    done_before = completed;
    access_at_next_ring_cycle();
    for (int cycle = 0; cycle < 40 && completed == done_before; cycle++) @(posedge ring_clk);
    if (completed == done_before) fail($sformatf("access after a core reset of %0d cycles never completed", span));
  endtask

  int spans[6] = '{3, 6, 9, 12, 15, 16};
  int trials = 0;

  initial begin
    wait_clk(4);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    wait_link_idle("the first reset");

    // every span, request to TA delay, access length and ring_clk phase
    foreach (spans[s])
      for (int delay = -10; delay <= 14; delay++)
        for (int snapshot = 0; snapshot < 2; snapshot++)
          for (int phase = 0; phase < PHASES; phase++) begin
            trial(spans[s], delay, snapshot ? SNAPSHOT_LATENCY : 0);
            trials++;
          end

    // shorter spans than the minimum leave the request up after T0, so only the take's own condition holds the
    // core side back; without such cycles the sweep would prove nothing
    if (exposed_cycles == 0) fail("no cycle with the request up at the core side while core ready was low");
    if (abandoned == 0 || core_takes == 0) fail("no access abandoned or none taken");
    $display("ring crossing: %0d core resets, %0d starts, %0d refused, %0d completed, %0d abandoned, %0d takes",
             trials, starts, refused, completed, abandoned, core_takes);
    $display("ring crossing: %0d cycles with the request up while core ready was low, request dropped at most %0.3f ns after TA",
             exposed_cycles, worst_drop_ns);
    if (failures == 0)
      $display("RING CDC PASS: no take without core ready in %0d core resets at %0d ring_clk phases", trials, PHASES);
    else $display("RING CDC FAIL: %s (%0d failures)", first_failure, failures);
    $finish;
  end

  initial begin
    #20000000;
    $display("RING CDC FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
