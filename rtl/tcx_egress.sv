module tcx_egress (
  input  logic         clk,
  input  logic         clk_root,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s5_valid,
  input  logic [512:0] s5_block,
  input  logic [4:0]   s5_client,
  input  logic [15:0]  s5_crc,
  input  logic         s5_last,
  input  logic         crc_busy,

  input  logic         s0_valid,
  input  logic         credit_release,
  input  logic         egr_credit,
  input  logic         credit_load_valid,
  input  logic [7:0]   credit_load_value,

  output logic         egr_valid,
  output logic [512:0] egr_block,
  output logic [15:0]  egr_crc,
  output logic [4:0]   egr_client,
  output logic         egr_last,

  output logic         tx_event_valid,
  output logic [4:0]   tx_event_client,

  output logic         credit_available,
  output logic [7:0]   credit_count,
  output logic         pipeline_busy
);

  logic       egress_load;
  logic       egress_clk;
  logic       credit_return;
  logic       credit_load;
  logic       credit_clk;
  logic [7:0] credit_base;
  logic [7:0] credit_next;

  // egress registers
  always_ff @(posedge clk_root) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
    end else begin
      egr_valid <= s5_valid;
      egr_last <= s5_valid && s5_last;
    end
  end

  assign egress_load = rst | s5_valid;

  tcx_clock_gate u_egress_gate (
    .clk       (clk_root),
    .enable    (egress_load),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  // The fields load only with egr_valid, also at the first reset edge, where
  // a block in S5 is dropped, so that they keep the last block's values.
  always_ff @(posedge egress_clk) begin
    if (s5_valid && !rst) begin
      egr_block <= s5_block;
      egr_crc <= s5_crc;
      egr_client <= s5_client;
    end
  end

  assign tx_event_valid = egr_valid;
  assign tx_event_client = egr_client;
  assign pipeline_busy = crc_busy | egr_valid;

  // credit count
  assign credit_load = rst | egr_credit | s0_valid | credit_release | credit_load_valid | credit_return;

  tcx_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_load),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  // the return register has no reset, so that a credit sampled at the
  // edge that ends the reset is counted
  always_ff @(posedge credit_clk) begin
    credit_return <= egr_credit;
  end

  assign credit_base = credit_count + 8'(credit_release) + 8'(credit_return);

  always_comb begin
    if (credit_load_valid) begin
      credit_next = credit_load_value;
    end else begin
      credit_next = credit_base - 8'(s0_valid);
    end
  end

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_count <= 8'd0;
      credit_available <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_available <= credit_next != 8'd0;
    end
  end

endmodule
