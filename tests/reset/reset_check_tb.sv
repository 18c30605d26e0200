`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_EDGES = 25;
  localparam int RING_RESET_CYCLES = 4;
  localparam int READ_TRIES = 20;

  localparam logic [7:0] OPERATION_READ = 8'h02;
  localparam logic [7:0] OPERATION_COLLECT = 8'h03;
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_PENDING = 8'h04;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;

  logic [3:0] ing_valid = '0;
  logic [4:0] ing_client = '0;
  logic [263:0] ing_block = '0;
  logic egr_credit = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire egr_valid;
  wire [512:0] egr_block;
  wire [15:0] egr_crc;
  wire [4:0] egr_client;
  wire egr_last;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  tcx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ing_valid(ing_valid),
    .ing_client(ing_client),
    .ing_block(ing_block),
    .egr_valid(egr_valid),
    .egr_block(egr_block),
    .egr_crc(egr_crc),
    .egr_client(egr_client),
    .egr_last(egr_last),
    .egr_credit(egr_credit),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, ring_clk offset so that no edge meets an edge of clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // failures
  int unknown_samples = 0;
  int failures = 0;
  int samples = 0;
  string first_unknown = "";
  string first_failure = "";

  function automatic void unknown(input string what);
    if (unknown_samples == 0) first_unknown = $sformatf("%s at %0.1f ns", what, $realtime);
    unknown_samples++;
  endfunction

  function automatic void fail(input string message);
    $display("reset check: %s", message);
    if (failures == 0) first_failure = message;
    failures++;
  endfunction

  // control outputs, from T0 and from the release of ring_rst_n on
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  always @(negedge clk) begin
    if (core_released) begin
      samples++;
      if ($isunknown(egr_valid)) unknown("egr_valid");
      if ($isunknown(egr_last)) unknown("egr_last");
    end
    if (core_released && ring_released && $isunknown(scan_out)) unknown("scan_out");
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      if ($isunknown(ring_out_frame)) unknown("ring_out_frame");
      if ($isunknown(ring_out_data)) unknown("ring_out_data");
    end
  end

  // minimum reset lengths, asserted at time 0 with both clocks running
  // The core's reset follows rst_n by 25 clk edges, so it starts after the
  // release and ends at T0, the 25th edge after it.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    core_released = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // ring frames, driven at the falling edge and read back behind the
  // two-cycle delay of the engine
  logic [7:0] answer[9];

  task automatic frame(input logic [7:0] operation, output logic [7:0] status);
    logic [7:0] bytes[9] = '{8'h00, operation, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    int waited;
    fork
      begin
        for (int i = 0; i < 9; i++) begin
          @(negedge ring_clk);
          ring_in_frame = (i == 0);
          ring_in_data = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
      end
      begin
        waited = 0;
        do begin
          @(negedge ring_clk);
          waited++;
        end while (ring_out_frame !== 1'b1 && waited < 16);
        if (ring_out_frame !== 1'b1) begin
          fail("no frame came back on the ring");
        end else begin
          for (int i = 0; i < 9; i++) begin
            answer[i] = ring_out_data;
            if (i < 8) @(negedge ring_clk);
          end
        end
      end
    join
    status = answer[8];
    repeat (2) @(negedge ring_clk);
  endtask

  initial begin
    logic [7:0] status;
    int tries;
    wait (core_released && ring_released);
    repeat (4) @(negedge ring_clk);

    // read ENGINE_STATUS until the core takes it
    tries = 0;
    do begin
      frame(OPERATION_READ, status);
      tries++;
      $display("reset check: read %0d status %h at %0.1f ns", tries, status, $realtime);
      if ($isunknown(status)) fail("read answered with an unknown status");
    end while (status !== STATUS_OK && !$isunknown(status) && tries < READ_TRIES);
    if (status !== STATUS_OK) fail($sformatf("no read taken after %0d tries", tries));

    // collect its data
    tries = 0;
    do begin
      frame(OPERATION_COLLECT, status);
      tries++;
      if ($isunknown(status)) fail("collect answered with an unknown status");
    end while (status === STATUS_PENDING && tries < READ_TRIES);
    $display("reset check: collect status %h data %h%h%h%h", status, answer[4], answer[5], answer[6], answer[7]);
    if (status !== STATUS_OK) fail($sformatf("collect status %h", status));
    else if ($isunknown({answer[4], answer[5], answer[6], answer[7]})) fail("collected data unknown");

    repeat (8) @(negedge ring_clk);
    if (unknown_samples != 0)
      fail($sformatf("%0d unknown control output samples after reset, the first %s", unknown_samples, first_unknown));
    if (failures == 0) begin
      $display("RESET CHECK PASS: control outputs known in %0d core cycles from T0, ring read and collect answered OK",
               samples);
    end else begin
      $display("RESET CHECK FAIL: %s (%0d fault%s)", first_failure, failures, failures == 1 ? "" : "s");
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("RESET CHECK FAIL: time-out at %0.1f ns", $realtime);
    $error("reset check timed out");
    $finish;
  end

endmodule
