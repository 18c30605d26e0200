module tcx_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_start,
  input  logic        ring_start_write,
  input  logic [15:0] ring_start_address,
  input  logic [22:0] ring_start_data,
  output logic        ring_idle,
  output logic        ring_core_ready,
  output logic        ring_done,
  output logic        ring_done_error,
  output logic [31:0] ring_done_data,
  output logic        ring_abandoned,
  output logic        ring_switch_pending,

  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  output logic        access_pending,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [22:0] access_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        switch_pending
);

  // ring side
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [22:0] request_data;
  logic        acknowledge_ring;
  logic [3:0]  recovery;
  logic        ring_enable;
  logic        ring_state_clk;
  logic        ring_load_enable;
  logic        ring_load_clk;
  logic        ring_result_enable;
  logic        ring_result_clk;

  // core side
  logic        request_core;
  logic        acknowledge;
  logic        active;
  logic        core_ready;
  logic [2:0]  ready_count;
  logic        take;
  logic        core_enable;
  logic        core_clk;
  logic        capture_enable;
  logic        capture_clk;
  logic        ready_enable;
  logic        ready_clk;

  // ring side request, held until acknowledged or abandoned
  // The switch pending flag rises no later than the acknowledge of the
  // CAL_SWITCH write that sets it, and the link is idle only two ring_clk
  // cycles after the acknowledge is seen, so the ring's copy of the flag is
  // current whenever a new access can start.
  tcx_sync #(.WIDTH(3)) u_to_ring (
    .clk (ring_clk),
    .d   ({switch_pending, core_ready, acknowledge}),
    .q   ({ring_switch_pending, ring_core_ready, acknowledge_ring})
  );

  assign ring_enable = ring_rst | ring_start | request | ring_done | ring_abandoned | (recovery != 4'd0);

  tcx_clock_gate u_ring_state_gate (
    .clk       (ring_clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_state_clk)
  );

  // after a ring reset the core may still be working on the request that the
  // reset cut off, so no new request is raised for 15 more cycles
  always_ff @(posedge ring_state_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      ring_done <= 1'b0;
      ring_abandoned <= 1'b0;
      recovery <= 4'd15;
    end else begin
      ring_done <= request & acknowledge_ring;
      ring_abandoned <= request & ~acknowledge_ring & ~ring_core_ready;
      if (ring_start) begin
        request <= 1'b1;
      end else if (acknowledge_ring || !ring_core_ready) begin
        request <= 1'b0;
      end
      if (recovery != 4'd0) begin
        recovery <= recovery - 4'd1;
      end
    end
  end

  assign ring_idle = ~request & ~acknowledge_ring & ~ring_done & ~ring_abandoned & (recovery == 4'd0);

  assign ring_load_enable = ring_rst | ring_start;

  tcx_clock_gate u_ring_load_gate (
    .clk       (ring_clk),
    .enable    (ring_load_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_load_clk)
  );

  always_ff @(posedge ring_load_clk) begin
    request_write <= ring_start_write;
    request_address <= ring_start_address;
    request_data <= ring_start_data;
  end

  assign ring_result_enable = ring_rst | (request & acknowledge_ring);

  tcx_clock_gate u_ring_result_gate (
    .clk       (ring_clk),
    .enable    (ring_result_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_result_clk)
  );

  always_ff @(posedge ring_result_clk) begin
    ring_done_error <= access_error;
    ring_done_data <= access_read_data;
  end

  // core side access and acknowledge
  tcx_sync u_to_core (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign take = request_core & ~acknowledge & ~active & core_ready;
  assign core_enable = rst | take | active | acknowledge | access_start;

  tcx_clock_gate u_core_gate (
    .clk       (clk),
    .enable    (core_enable),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;
      if (take) begin
        active <= 1'b1;
      end else if (access_done) begin
        active <= 1'b0;
      end
      if (active && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign capture_enable = rst | take;

  tcx_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  assign access_pending = take | active;

  // core ready, low from the early reset to 8 cycles after the reset
  // It falls 22 cycles ahead of the reset, so the core takes no new access
  // from then on and the ring answers NOT_READY before the reset takes effect.
  assign ready_enable = rst | rst_early | ~core_ready;

  tcx_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (ready_enable),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (rst) begin
      ready_count <= 3'd0;
      core_ready <= 1'b0;
    end else begin
      ready_count <= ready_count + 3'd1;
      core_ready <= ready_count == 3'd7 & ~rst_early;
    end
  end

endmodule
