module tcx_counters (
  input  logic             clk_root,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic [19:0]      event_client_onehot,
  input  logic [2:0]       event_rx_blocks,
  input  logic [2:0]       event_header_errors,
  input  logic [2:0]       event_type_errors,
  input  logic             event_dropped,
  input  logic             event_lane_error,
  input  logic             event_unprovisioned,
  input  logic             tx_event_valid,
  input  logic [4:0]       tx_event_client,
  input  logic [19:0]      restart_onehot,

  input  logic [19:0]      snapshot_request,
  input  logic             unprovisioned_clear,
  output logic             snapshot_done,
  output logic             snapshot_valid,
  output logic [4:0]       snapshot_client,
  output logic [5:0][31:0] snapshot_counters,
  output logic [15:0]      unprovisioned_words,

  output logic             counters_busy
);

  typedef struct packed {
    logic [6:0] rx;
    logic [4:0] tx;
    logic [4:0] dropped;
    logic [6:0] header;
    logic [6:0] type_errors;
    logic [4:0] lane;
  } accumulated_t;

  logic [19:0]       event_onehot;
  logic [19:0]       tx_onehot;
  logic              event_counted;
  logic [19:0]       dirty;
  logic [19:0]       clear_pending;
  logic [19:0][6:0]  rx_accumulated;
  logic [19:0][4:0]  tx_accumulated;
  logic [19:0][4:0]  dropped_accumulated;
  logic [19:0][6:0]  header_accumulated;
  logic [19:0][6:0]  type_accumulated;
  logic [19:0][4:0]  lane_accumulated;

  logic [4:0]        turn;
  logic [19:0]       turn_onehot;
  logic [19:0]       snapshot_pending;
  logic [19:0]       need;
  logic              snapshot_now;
  logic              read_now;
  accumulated_t      turn_accumulated;
  logic              fetch_valid;
  logic [4:0]        fetch_client;
  logic              fetch_snapshot;
  logic              fetch_clear;
  accumulated_t      fetch_accumulated;
  logic              fetch_enable;
  logic              fetch_clk;
  logic [2:0][63:0]  read_data;
  logic              modify_valid;
  logic [4:0]        modify_client;
  logic              modify_snapshot;
  logic              modify_clear;
  accumulated_t      modify_accumulated;
  logic [5:0][6:0]   modify_added;
  logic [2:0][63:0]  modify_data;
  logic              modify_enable;
  logic              modify_clk;
  logic [5:0][31:0]  counters_next;
  logic              snapshot_enable;
  logic              snapshot_clk;
  logic              unprovisioned_word;
  logic              unprovisioned_enable;
  logic              unprovisioned_clk;

  always_comb begin
    for (int c = 0; c < 20; c++) begin
      event_onehot[c] = event_valid & event_client_onehot[c];
      tx_onehot[c] = tx_event_valid && tx_event_client == 5'(c);
    end
  end

  assign event_counted = event_rx_blocks != 3'd0 || event_dropped || event_lane_error;

  // per-client accumulators, emptied into the fetch register at the client's turn
  for (genvar c = 0; c < 20; c++) begin : g_client
    logic       accumulator_enable;
    logic       accumulator_clk;
    logic       hit;
    logic       flush;
    logic [6:0] rx_q;
    logic [4:0] tx_q;
    logic [4:0] dropped_q;
    logic [6:0] header_q;
    logic [6:0] type_q;
    logic [4:0] lane_q;
    logic       dirty_q;
    logic       clear_q;

    assign hit = (event_onehot[c] & event_counted) | tx_onehot[c];
    assign flush = turn_onehot[c] & need[c];
    assign accumulator_enable = rst | restart_onehot[c] | hit | flush;

    tcx_clock_gate u_gate (
      .clk       (clk_root),
      .enable    (accumulator_enable),
      .scan_en   (scan_en),
      .gated_clk (accumulator_clk)
    );

    logic [6:0] rx_add;
    logic [4:0] tx_add;
    logic [4:0] dropped_add;
    logic [6:0] header_add;
    logic [6:0] type_add;
    logic [4:0] lane_add;

    assign rx_add = event_onehot[c] ? 7'(event_rx_blocks) : 7'd0;
    assign tx_add = 5'(tx_onehot[c]);
    assign dropped_add = 5'(event_onehot[c] & event_dropped);
    assign header_add = event_onehot[c] ? 7'(event_header_errors) : 7'd0;
    assign type_add = event_onehot[c] ? 7'(event_type_errors) : 7'd0;
    assign lane_add = 5'(event_onehot[c] & event_lane_error);

    always_ff @(posedge accumulator_clk) begin
      if (rst || restart_onehot[c]) begin
        rx_q <= 7'd0;
        tx_q <= 5'd0;
        dropped_q <= 5'd0;
        header_q <= 7'd0;
        type_q <= 7'd0;
        lane_q <= 5'd0;
        dirty_q <= 1'b0;
      end else if (flush) begin
        rx_q <= rx_add;
        tx_q <= tx_add;
        dropped_q <= dropped_add;
        header_q <= header_add;
        type_q <= type_add;
        lane_q <= lane_add;
        dirty_q <= hit;
      end else begin
        rx_q <= rx_q + rx_add;
        tx_q <= tx_q + tx_add;
        dropped_q <= dropped_q + dropped_add;
        header_q <= header_q + header_add;
        type_q <= type_q + type_add;
        lane_q <= lane_q + lane_add;
        dirty_q <= dirty_q | hit;
      end
    end

    always_ff @(posedge accumulator_clk) begin
      if (rst) begin
        clear_q <= 1'b0;
      end else begin
        clear_q <= restart_onehot[c] | (clear_q & ~flush);
      end
    end

    assign rx_accumulated[c] = rx_q;
    assign tx_accumulated[c] = tx_q;
    assign dropped_accumulated[c] = dropped_q;
    assign header_accumulated[c] = header_q;
    assign type_accumulated[c] = type_q;
    assign lane_accumulated[c] = lane_q;
    assign dirty[c] = dirty_q;
    assign clear_pending[c] = clear_q;
  end

  // rotation and read
  assign need = dirty | clear_pending | snapshot_pending | snapshot_request;
  assign snapshot_now = |(turn_onehot & (snapshot_pending | snapshot_request));
  assign read_now = |(turn_onehot & need);

  always_ff @(posedge clk_root) begin
    if (rst) begin
      turn <= 5'd0;
      turn_onehot <= 20'd1;
      fetch_valid <= 1'b0;
      modify_valid <= 1'b0;
      snapshot_pending <= 20'd0;
      snapshot_done <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      turn <= turn == 5'd19 ? 5'd0 : turn + 5'd1;
      turn_onehot <= {turn_onehot[18:0], turn_onehot[19]};
      fetch_valid <= read_now;
      modify_valid <= fetch_valid;
      snapshot_pending <= (snapshot_pending | snapshot_request) & ~turn_onehot;
      snapshot_done <= modify_valid & modify_snapshot;
      snapshot_valid <= snapshot_valid | (modify_valid & modify_snapshot);
    end
  end

  always_comb begin
    turn_accumulated = '0;
    for (int c = 0; c < 20; c++) begin
      turn_accumulated.rx |= {7{turn_onehot[c]}} & rx_accumulated[c];
      turn_accumulated.tx |= {5{turn_onehot[c]}} & tx_accumulated[c];
      turn_accumulated.dropped |= {5{turn_onehot[c]}} & dropped_accumulated[c];
      turn_accumulated.header |= {7{turn_onehot[c]}} & header_accumulated[c];
      turn_accumulated.type_errors |= {7{turn_onehot[c]}} & type_accumulated[c];
      turn_accumulated.lane |= {5{turn_onehot[c]}} & lane_accumulated[c];
    end
  end

  // the read data is registered before the adders, to keep the macro
  // output pins off the long carry paths
  assign fetch_enable = rst | read_now;

  tcx_clock_gate u_fetch_gate (
    .clk       (clk_root),
    .enable    (fetch_enable),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_client <= turn;
    fetch_snapshot <= snapshot_now;
    fetch_accumulated <= turn_accumulated;
    fetch_clear <= |(turn_onehot & clear_pending);
  end

  assign modify_enable = rst | fetch_valid;

  tcx_clock_gate u_modify_gate (
    .clk       (clk_root),
    .enable    (modify_enable),
    .scan_en   (scan_en),
    .gated_clk (modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    modify_client <= fetch_client;
    modify_snapshot <= fetch_snapshot;
    modify_accumulated <= fetch_accumulated;
    modify_clear <= fetch_clear;
    modify_data <= read_data;
  end

  // modify and write back, the upper 24 bits as a carry select; the block
  // counts roll over and the error counts stop at all ones
  localparam int TX_WORD = 1;

  assign modify_added = {7'(modify_accumulated.lane), modify_accumulated.type_errors, modify_accumulated.header,
                         7'(modify_accumulated.dropped), 7'(modify_accumulated.tx), modify_accumulated.rx};

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      logic [31:0] stored;
      logic [8:0]  low_sum;
      logic [23:0] upper_incremented;
      stored = modify_data[w/2][32*(w%2) +: 32];
      low_sum = {1'b0, stored[7:0]} + {2'b00, modify_added[w]};
      upper_incremented = stored[31:8] + 24'd1;
      if (modify_clear) begin
        counters_next[w] = 32'(modify_added[w]);
      end else if (!low_sum[8]) begin
        counters_next[w] = {stored[31:8], low_sum[7:0]};
      end else if (&stored[31:8] && w > TX_WORD) begin
        counters_next[w] = 32'hffff_ffff;
      end else begin
        counters_next[w] = {upper_incremented, low_sum[7:0]};
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_ram
    tcx_ram_64x64 u_ram (
      .clk           (clk_root),
      .read_enable   (read_now),
      .read_address  ({1'b0, turn}),
      .read_data     (read_data[i]),
      .write_enable  (modify_valid),
      .write_address ({1'b0, modify_client}),
      .write_data    ({counters_next[2*i+1], counters_next[2*i]})
    );
  end

  // snapshot for ring reads
  assign snapshot_enable = rst | (modify_valid & modify_snapshot);

  tcx_clock_gate u_snapshot_gate (
    .clk       (clk_root),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_counters <= counters_next;
    snapshot_client <= modify_client;
  end

  // engine-wide counter
  assign unprovisioned_word = event_valid & event_unprovisioned;
  assign unprovisioned_enable = rst | unprovisioned_clear | unprovisioned_word;

  tcx_clock_gate u_unprovisioned_gate (
    .clk       (clk_root),
    .enable    (unprovisioned_enable),
    .scan_en   (scan_en),
    .gated_clk (unprovisioned_clk)
  );

  always_ff @(posedge unprovisioned_clk) begin
    if (rst) begin
      unprovisioned_words <= 16'd0;
    end else if (unprovisioned_clear) begin
      unprovisioned_words <= 16'(unprovisioned_word);
    end else if (unprovisioned_words != 16'hffff) begin
      unprovisioned_words <= unprovisioned_words + 16'd1;
    end
  end

  assign counters_busy = (|need) | fetch_valid | modify_valid
                       | snapshot_done | event_valid | tx_event_valid;

endmodule
