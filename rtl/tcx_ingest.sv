module tcx_ingest (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        ing_valid,
  input  logic [4:0]        ing_client,
  input  logic [263:0]      ing_block,

  input  logic [19:0]       client_enabled,
  input  logic [19:0]       client_full,
  input  logic [19:0][6:0]  client_tail,
  input  logic              restart_valid,
  input  logic [4:0]        restart_client,

  output logic [19:0]       push,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [319:0]      write_data,

  output logic              event_valid,
  output logic [19:0]       event_client_onehot,
  output logic [2:0]        event_rx_blocks,
  output logic [2:0]        event_header_errors,
  output logic [2:0]        event_type_errors,
  output logic              event_dropped,
  output logic              event_lane_error,
  output logic              event_unprovisioned,

  output logic              ingest_busy
);

  localparam logic [63:0] ERROR_PAYLOAD = 64'h3c78_f1e3_c78f_1e1e;

  logic [3:0]   input_valid_q;
  logic [4:0]   input_client_q;
  logic [263:0] input_block_q;
  logic         input_busy;
  logic         input_enable;
  logic         input_clk;

  logic         lanes_legal;
  logic [2:0]   lane_count;
  logic [19:0]  client_onehot;
  logic [259:0] records;
  logic [3:0]   header_error;
  logic [3:0]   type_error;
  logic [2:0]   header_error_count;
  logic [2:0]   type_error_count;

  logic         i1_valid;
  logic         i1_legal;
  logic [4:0]   i1_client;
  logic [19:0]  i1_onehot;
  logic [2:0]   i1_lanes;
  logic [2:0]   i1_header_errors;
  logic [2:0]   i1_type_errors;
  logic [259:0] i1_records;
  logic         i1_enable;
  logic         i1_clk;

  logic         restart_hit;
  logic         enabled_hit;
  logic         full_hit;
  logic         word_valid;
  logic         accept;
  logic [6:0]   tail_selected;
  logic         event_enable;
  logic         event_clk;

  // i0 port registers
  assign input_busy = |input_valid_q;
  assign input_enable = rst | (|ing_valid) | input_busy;

  tcx_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // no reset, so that the word sampled at the edge that ends the reset is checked
  always_ff @(posedge input_clk) begin
    input_valid_q <= ing_valid;
    input_client_q <= ing_client;
    input_block_q <= ing_block;
  end

  // i0 word and block checks
  always_comb begin
    lanes_legal = 1'b0;
    lane_count = 3'd0;
    case (input_valid_q)
      4'b0001: begin
        lanes_legal = 1'b1;
        lane_count = 3'd1;
      end
      4'b0011: begin
        lanes_legal = 1'b1;
        lane_count = 3'd2;
      end
      4'b0111: begin
        lanes_legal = 1'b1;
        lane_count = 3'd3;
      end
      4'b1111: begin
        lanes_legal = 1'b1;
        lane_count = 3'd4;
      end
      default: begin
        lanes_legal = 1'b0;
        lane_count = 3'd0;
      end
    endcase
  end

  always_comb begin
    for (int c = 0; c < 20; c++) begin
      client_onehot[c] = input_client_q == 5'(c);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]  header;
      logic [63:0] payload;
      logic        data_block;
      logic        control_block;
      logic        type_known;

      header = input_block_q[66*k +: 2];
      payload = input_block_q[66*k+2 +: 64];
      data_block = header == 2'b01;
      control_block = header == 2'b10;

      case (payload[7:0])
        8'h1e, 8'h2d, 8'h33, 8'h66, 8'h55, 8'h78, 8'h4b, 8'h87,
        8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff: type_known = 1'b1;
        default: type_known = 1'b0;
      endcase

      header_error[k] = input_valid_q[k] & ~data_block & ~control_block;
      type_error[k] = input_valid_q[k] & control_block & ~type_known;

      records[65*k+64] = ~data_block;
      if (data_block || (control_block && type_known)) begin
        records[65*k +: 64] = payload;
      end else begin
        records[65*k +: 64] = ERROR_PAYLOAD;
      end
    end
  end

  assign header_error_count = 3'(header_error[0]) + 3'(header_error[1])
                            + 3'(header_error[2]) + 3'(header_error[3]);
  assign type_error_count = 3'(type_error[0]) + 3'(type_error[1])
                          + 3'(type_error[2]) + 3'(type_error[3]);

  // i1 registers
  assign i1_enable = rst | input_busy | i1_valid;

  tcx_clock_gate u_i1_gate (
    .clk       (clk),
    .enable    (i1_enable),
    .scan_en   (scan_en),
    .gated_clk (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= input_busy;
    end
  end

  always_ff @(posedge i1_clk) begin
    i1_legal <= lanes_legal;
    i1_client <= input_client_q;
    i1_onehot <= client_onehot;
    i1_lanes <= lane_count;
    i1_header_errors <= header_error_count;
    i1_type_errors <= type_error_count;
    i1_records <= records;
  end

  // i1 queue admission and buffer write
  assign restart_hit = restart_valid && restart_client == i1_client;
  assign enabled_hit = |(i1_onehot & client_enabled);
  assign full_hit = |(i1_onehot & client_full);
  assign word_valid = i1_valid & ~restart_hit;
  assign accept = word_valid & i1_legal & enabled_hit & ~full_hit;

  assign push = {20{i1_valid & i1_legal & ~restart_hit}} & i1_onehot & client_enabled & ~client_full;

  always_comb begin
    tail_selected = 7'd0;
    for (int c = 0; c < 20; c++) begin
      tail_selected |= {7{i1_onehot[c]}} & client_tail[c];
    end
  end

  assign write_enable = |push;
  assign write_address = tail_selected;
  assign write_data = {57'd0, i1_lanes, i1_records};

  // counter events
  assign event_enable = rst | i1_valid | event_valid;

  tcx_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_enable),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= word_valid;
    end
  end

  always_ff @(posedge event_clk) begin
    event_client_onehot <= i1_onehot;
    event_rx_blocks <= accept ? i1_lanes : 3'd0;
    event_header_errors <= accept ? i1_header_errors : 3'd0;
    event_type_errors <= accept ? i1_type_errors : 3'd0;
    event_dropped <= i1_legal & enabled_hit & full_hit;
    event_lane_error <= ~i1_legal & enabled_hit;
    event_unprovisioned <= ~enabled_hit;
  end

  assign ingest_busy = input_busy | i1_valid;

endmodule
