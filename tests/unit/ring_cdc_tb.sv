`timescale 1ns/1fs

module ring_cdc_tb;

  localparam int PHASES = 64;
  localparam int SNAPSHOT_LATENCY = 23;
  localparam int MINIMUM_SPAN = 15;
  localparam int RESET_DELAY = 23;
  localparam int RESET_EDGES = RESET_DELAY + 2;

  // clock pairs
  // The femtosecond precision keeps the half period of 0.909 ns exact.
  // +clk_ns and +ring_ns replace the list by one pair.
  real pair_clk_ns[$] = '{0.909, 0.909, 0.909, 0.909, 0.909, 0.909, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0};
  real pair_ring_ns[$] = '{4.0, 3.636, 5.0, 5.6, 6.0, 6.06, 4.0, 5.0, 5.6, 6.0, 6.6, 6.666};

  real clk_ns = 1.0;
  real ring_ns = 4.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  wire rst;
  wire rst_early;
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

  tcx_reset_sync #(
    .DELAY (RESET_DELAY)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .reset       (rst),
    .reset_early (rst_early)
  );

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
    .rst_early           (rst_early),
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

  initial forever #(clk_ns / 2.0) clk = ~clk;

  // The slip is read at the falling edge, half a period after the trial sets
  // it at a rising edge, so the generator never races the trial for it.
  initial begin
    #0.37;
    forever begin
      #(ring_ns / 2.0) ring_clk = 1'b1;
      #(ring_ns / 2.0) ring_clk = 1'b0;
      #(ring_slip);
      ring_slip = 0.0;
    end
  end

  // accesses
  // Each access carries its serial number as write data and address, and the
  // register unit answers a read with the same number.
  int serial = 0;
  int current = 0;
  int take_count[int];
  realtime take_time[int];
  realtime start_time[int];
  realtime end_time[int];
  byte outcome[int];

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
        take_count[int'(access_data)]++;
        take_time[int'(access_data)] = $realtime;
        access_read_data <= {9'h0, access_data};
        if (latency == 0) access_done <= 1'b1;
        else remaining <= latency;
      end else if (remaining > 0) begin
        remaining <= remaining - 1;
        if (remaining == 1) access_done <= 1'b1;
      end
    end
  end

  // core reset and core ready as specified
  // TA is the 25th clk edge after rst_n falls and T0 the 25th after it rises.
  // The early reset is high from the second edge after the fall up to T0, and
  // core ready is low from the first edge after it (TA - 22) to the eighth
  // edge after T0.
  logic [RESET_EDGES-1:0] reset_samples = '0;
  logic reset_model = 1'b1;
  logic early_model = 1'b1;
  logic ready_model = 1'b0;
  logic ready_before = 1'b0;
  int ready_count = 0;
  realtime ta_time = 0;
  realtime ready_rise_time = 0;

  // cycles with the request up at the core side while core ready is low and no reset holds the core side
  int exposed_cycles = 0;

  always @(posedge clk) begin
    if (!rst && !ready_model && dut.request_core === 1'b1) exposed_cycles++;
    ready_before = ready_model;
    if (early_model) begin
      ready_model = 1'b0;
      ready_count = 0;
    end else if (!ready_model) begin
      ready_count++;
      ready_model = (ready_count == 8);
      if (ready_model) ready_rise_time = $realtime;
    end
    reset_samples = {reset_samples[RESET_EDGES-2:0], rst_n};
    if (!reset_model && !reset_samples[RESET_EDGES-1]) ta_time = $realtime;
    reset_model = !reset_samples[RESET_EDGES-1];
    early_model = !(&reset_samples[RESET_EDGES-1:1]);
  end

  // the reset path against the model
  // The delay line has no reset of its own, so the core reset is unknown up
  // to TA of the first reset, and the checks below start once it is high.
  logic reset_known = 1'b0;

  always @(negedge clk) begin
    if (rst === 1'b1) reset_known = 1'b1;
    if (reset_known && (rst !== reset_model || rst_early !== early_model))
      fail($sformatf("core reset %b and early reset %b where the specification gives %b and %b",
                     rst, rst_early, reset_model, early_model));
  end

  // a take shows as access_start in the next cycle, and needs core ready in its own
  always @(negedge clk) begin
    if (reset_known) begin
      if ($isunknown(access_start)) fail("access_start unknown");
      else if (access_start && !ready_before) fail("take without core ready");
    end
  end

  // request up at the core side before core ready rises again, and dropped at the edge before the falling edge
  // that sees it low
  realtime fall_time = 0;
  realtime early_time = 0;
  realtime drop_time = 0;
  logic watching = 1'b0;
  logic seen_up = 1'b0;
  logic dropped = 1'b0;

  always @(negedge clk) begin
    if (watching && ready_rise_time < early_time && dut.request_core === 1'b1) seen_up = 1'b1;
    if (watching && seen_up && !dropped && dut.request_core === 1'b0) begin
      dropped = 1'b1;
      drop_time = $realtime - clk_ns / 2.0;
    end
  end

  // core ready of the unit, the edge at which it last rose
  realtime unit_ready_time = 0;
  logic unit_ready_before = 1'b0;

  always @(negedge clk) begin
    if (dut.core_ready === 1'b1 && !unit_ready_before) unit_ready_time = $realtime - clk_ns / 2.0;
    unit_ready_before = (dut.core_ready === 1'b1);
  end

  // first ring_clk edge after core ready falls, as a fraction of the ring period
  logic phase_armed = 1'b0;
  bit phase_met[PHASES];

  always @(posedge ring_clk) begin
    if (phase_armed && $realtime > early_time + clk_ns) begin
      phase_met[int'($floor(($realtime - early_time - clk_ns) / ring_ns * PHASES)) % PHASES] = 1'b1;
      phase_armed = 1'b0;
    end
  end

  // ring side, which starts an access only while it sees the link idle and the core ready
  // The status of a try is taken at the rising edge after its decision, where
  // the request register loads.
  logic want_start = 1'b0;
  logic trying = 1'b0;
  realtime try_times[$];
  int starts = 0;
  int refused = 0;
  int completed = 0;
  int abandoned = 0;

  always @(negedge ring_clk) begin
    ring_start = 1'b0;
    if (want_start && !ring_rst) begin
      trying = 1'b1;
      if (ring_idle && ring_core_ready) begin
        serial++;
        current = serial;
        ring_start = 1'b1;
        ring_start_write = (serial % 2 == 0);
        ring_start_address = 16'(serial);
        ring_start_data = 23'(serial);
        starts++;
      end else refused++;
      want_start = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (trying) begin
      try_times.push_back($realtime);
      if (ring_start) start_time[current] = $realtime;
      trying = 1'b0;
    end
    if (ring_done === 1'b1) begin
      completed++;
      outcome[current] = "O";
      end_time[current] = $realtime;
      if (ring_done_error !== 1'b0 || ring_done_data !== {9'h0, 23'(current)})
        fail($sformatf("access %0d reported OK with read data %h", current, ring_done_data));
    end
    if (ring_abandoned === 1'b1) begin
      abandoned++;
      outcome[current] = "N";
      end_time[current] = $realtime;
    end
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

  function automatic string from_ta(input real offset);
    if (offset < 0.0) return $sformatf("TA - %0.3f ns", -offset);
    return $sformatf("TA + %0.3f ns", offset);
  endfunction

  // outcome against effect
  // An access whose status passed after rst_n fell, or that was in flight
  // then, may be reported OK and lost. A NOT_READY access may have been
  // performed by the core before TA, whose reset then clears it, but never by
  // the core that comes out of the reset.
  int legal_abandoned = 0;

  task automatic check_accesses(input int first, input int span, input int lead);
    string pair;
    logic late;
    logic performed;
    pair = $sformatf("span %0d, lead %0d, clk %0.3f ns, ring_clk %0.3f ns", span, lead, clk_ns, ring_ns);
    for (int access = first; access <= serial; access++) begin
      if (!outcome.exists(access)) fail($sformatf("access %0d without a result, %s", access, pair));
      else begin
        late = start_time[access] >= ta_time && start_time[access] < ready_rise_time;
        performed = take_count.exists(access);
        if (late)
          fail($sformatf("access reported OK after TA, access %0d started at %s, %s", access,
                         from_ta(start_time[access] - ta_time), pair));
        if (!performed && !late && (outcome[access] == "O" || end_time[access] <= fall_time))
          fail($sformatf("access %0d reported OK but never performed, %s", access, pair));
        if (outcome[access] == "N" && span >= MINIMUM_SPAN) begin
          legal_abandoned++;
          if (performed && take_time[access] > ta_time)
            fail($sformatf("abandoned request taken after core reset, access %0d performed at TA + %0d, %s",
                           access, int'((take_time[access] - ta_time) / clk_ns), pair));
        end
      end
      if (span >= MINIMUM_SPAN && take_count.exists(access) && take_count[access] > 1)
        fail($sformatf("access %0d performed %0d times, %s", access, take_count[access], pair));
      outcome.delete(access);
      take_count.delete(access);
      take_time.delete(access);
      start_time.delete(access);
      end_time.delete(access);
    end
  endtask

  // measures of a clock pair
  realtime worst_drop_ns = 0;
  logic drop_measured = 1'b0;
  realtime first_ready_ns = 0;
  logic ready_measured = 1'b0;
  int tries_before_ta = 0;
  int tries_after_ta = 0;

  // one trial: an access asked for at a fixed ring_clk edge, rst_n low from lead clk cycles into the trial for
  // span cycles, so that T0 - TA = span, then an access that must complete
  // The ask counts ring_clk edges and the reset clk edges, so that the start
  // moves against TA in steps of a clk cycle as the lead grows. An ask timed
  // in clk cycles would meet TA at one ring_clk phase only.
  int ask_cycles = 0;

  task automatic trial(input int span, input int lead, input int access_latency);
    int done_before;
    int first;
    realtime drop_limit;
    wait_link_idle("the last trial");
    ring_slip = ring_ns / PHASES;
    wait_clk(3);
    latency = access_latency;
    first = serial + 1;
    fork
      begin
        repeat (ask_cycles) @(posedge ring_clk);
        access_at_next_ring_cycle();
      end
      begin
        wait_clk(lead);
        #(clk_ns / 4.0) rst_n = 1'b0;
        fall_time = $realtime;
        wait_clk(2);
        early_time = $realtime;
        seen_up = 1'b0;
        dropped = 1'b0;
        watching = 1'b1;
        phase_armed = (span >= MINIMUM_SPAN);
        wait_clk(span - 2);
        #(clk_ns / 4.0) rst_n = 1'b1;
        wait_clk(RESET_EDGES);
      end
    join
    wait_clk(40);
    watching = 1'b0;

    // The request falls at the core side within 3T + 3P of the synchronizer's
    // edge at TA - 23: core ready, two ring_clk samples, the request register
    // and the synchronizer into the core.
    drop_limit = 3.0 * (clk_ns + ring_ns) - (RESET_EDGES - 2) * clk_ns;
    if (seen_up && span >= MINIMUM_SPAN) begin
      if (!dropped)
        fail($sformatf("request still up at the core side 40 cycles after T0, span %0d, ring_clk %0.3f ns", span,
                       ring_ns));
      else begin
        if (!drop_measured || drop_time - ta_time > worst_drop_ns) worst_drop_ns = drop_time - ta_time;
        drop_measured = 1'b1;
        if (drop_time - ta_time > drop_limit + 0.001)
          fail($sformatf("request dropped at the core side at %s, span %0d, ring_clk %0.3f ns",
                         from_ta(drop_time - ta_time), span, ring_ns));
      end
    end

    // the link recovers and the next access completes
    wait_link_idle("a core reset");
    if (span >= MINIMUM_SPAN && (!ready_measured || unit_ready_time - ta_time < first_ready_ns)) begin
      first_ready_ns = unit_ready_time - ta_time;
      ready_measured = 1'b1;
    end
    done_before = completed;
    access_at_next_ring_cycle();
    for (int cycle = 0; cycle < 40 && completed == done_before; cycle++) @(posedge ring_clk);
    if (completed == done_before) fail($sformatf("access after a core reset of %0d cycles never completed", span));
    wait_link_idle("the access after a core reset");

    // tries next to TA, where a start with status OK would be late
    foreach (try_times[index]) begin
      if (try_times[index] >= ta_time - 2.0 * ring_ns && try_times[index] < ta_time) tries_before_ta++;
      if (try_times[index] >= ta_time && try_times[index] < ta_time + 2.0 * ring_ns) tries_after_ta++;
    end
    try_times.delete();
    check_accesses(first, span, lead);
  endtask

  // T0 - TA of 15 to 17 for a reset of the minimum 16 cycles, and a longer one, after four illegal spans
  int spans[8] = '{3, 6, 9, 12, 15, 16, 17, 24};
  int trials = 0;

  task automatic sweep_pair();
    int pair_trials = 0;
    int pair_starts = starts;
    int pair_abandoned = abandoned;
    int last_lead;
    int phases_met = 0;

    // both domains reset with the new periods
    drop_measured = 1'b0;
    ready_measured = 1'b0;
    tries_before_ta = 0;
    tries_after_ta = 0;
    legal_abandoned = 0;
    foreach (phase_met[phase]) phase_met[phase] = 1'b0;
    @(posedge clk);
    #(clk_ns / 4.0) rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_rst = 1'b0;
    wait_clk(RESET_EDGES);
    #(clk_ns / 4.0) rst_n = 1'b1;
    wait_link_idle("the reset of both domains");
    try_times.delete();

    // from a try 2P + 3T after TA, through accesses cut by core ready falling, to one that completes before
    // rst_n falls
    ask_cycles = int'($ceil((RESET_EDGES + 6) * clk_ns / ring_ns));
    last_lead = int'($ceil((ask_cycles + 6) * ring_ns / clk_ns)) + 4;

    foreach (spans[s])
      for (int lead = 0; lead <= last_lead; lead++)
        for (int snapshot = 0; snapshot < 2; snapshot++)
          for (int phase = 0; phase < PHASES; phase++) begin
            trial(spans[s], lead, snapshot ? SNAPSHOT_LATENCY : 0);
            pair_trials++;
          end
    trials += pair_trials;

    foreach (phase_met[phase]) phases_met += phase_met[phase];
    if (phases_met < PHASES)
      fail($sformatf("%0d of %0d ring_clk phases met, clk %0.3f ns, ring_clk %0.3f ns", phases_met, PHASES,
                     clk_ns, ring_ns));
    if (legal_abandoned == 0)
      fail($sformatf("no request abandoned in a legal core reset, clk %0.3f ns, ring_clk %0.3f ns", clk_ns, ring_ns));
    if (tries_before_ta == 0 || tries_after_ta == 0)
      fail($sformatf("%0d starts tried in the two ring_clk cycles before TA and %0d after, clk %0.3f ns, ring_clk %0.3f ns",
                     tries_before_ta, tries_after_ta, clk_ns, ring_ns));
    if (!drop_measured) fail($sformatf("no request up at the core side in a legal core reset, ring_clk %0.3f ns",
                                       ring_ns));
    $display("ring crossing at clk %0.3f ns, ring_clk %0.3f ns: %0d core resets, %0d starts, %0d tried in the two ring_clk cycles before TA and %0d after, %0d abandoned (%0d in legal resets), request low at the core side by %s at the latest, core ready from %s",
             clk_ns, ring_ns, pair_trials, starts - pair_starts, tries_before_ta, tries_after_ta,
             abandoned - pair_abandoned, legal_abandoned, from_ta(worst_drop_ns), from_ta(first_ready_ns));
  endtask

  initial begin
    real clk_arg;
    real ring_arg;
    if ($value$plusargs("clk_ns=%f", clk_arg) && $value$plusargs("ring_ns=%f", ring_arg)) begin
      pair_clk_ns = '{clk_arg};
      pair_ring_ns = '{ring_arg};
    end else if ($test$plusargs("clk_ns=") || $test$plusargs("ring_ns=")) begin
      $display("RING CDC FAIL: +clk_ns and +ring_ns go together");
      $finish;
    end

    wait_clk(RESET_EDGES + 4);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    @(posedge clk);
    #(clk_ns / 4.0) rst_n = 1'b1;
    wait_link_idle("the first reset");

    foreach (pair_clk_ns[p]) begin
      clk_ns = pair_clk_ns[p];
      ring_ns = pair_ring_ns[p];
      sweep_pair();
    end

    // between TA - 22 and TA, and after T0 in the shorter spans, only the take's own condition holds the core
    // side back; without such cycles the sweep would prove nothing
    if (exposed_cycles == 0) fail("no cycle with the request up at the core side while core ready was low");
    if (abandoned == 0 || core_takes == 0) fail("no access abandoned or none taken");
    $display("ring crossing: %0d core resets, %0d starts, %0d refused, %0d completed, %0d abandoned, %0d takes",
             trials, starts, refused, completed, abandoned, core_takes);
    $display("ring crossing: %0d cycles with the request up while core ready was low", exposed_cycles);
    if (failures == 0)
      $display("RING CDC PASS: no take without core ready, no start with status OK after TA and no abandoned request taken in %0d core resets, %0d clock pairs, %0d ring_clk phases",
               trials, pair_clk_ns.size(), PHASES);
    else $display("RING CDC FAIL: %s (%0d failures)", first_failure, failures);
    $finish;
  end

  initial begin
    #200000000;
    $display("RING CDC FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
