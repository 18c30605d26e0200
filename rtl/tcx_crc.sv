module tcx_crc (
  input  logic         clk_root,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s4_valid,
  input  logic [512:0] s4_block,
  input  logic [4:0]   s4_client,
  input  logic [1:0]   s4_position,
  input  logic [15:0]  s4_crc_memory,
  input  logic         transcoder_busy,

  output logic         s5_valid,
  output logic [512:0] s5_block,
  output logic [4:0]   s5_client,
  output logic [15:0]  s5_crc,
  output logic         s5_last,

  output logic         crc_busy
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam int BLOCK_BITS = 513;
  localparam int DEPTH = 5;

  // one step of the register with a zero input bit
  function automatic logic [15:0] step(input logic [15:0] state);
    step = {state[14:0], 1'b0} ^ (state[15] ? POLYNOMIAL : 16'h0000);
  endfunction

  // row o holds the state bits that output bit o sums after a whole block
  function automatic logic [15:0][15:0] advance_rows();
    logic [15:0] column;
    advance_rows = '0;
    for (int i = 0; i < 16; i++) begin
      column = 16'h0001 << i;
      for (int k = 0; k < BLOCK_BITS; k++) begin
        column = step(column);
      end
      for (int o = 0; o < 16; o++) begin
        advance_rows[o][i] = column[o];
      end
    end
  endfunction

  // a one in block bit k reaches the end as the polynomial advanced by the
  // remaining 512-k zero bits, so the columns are built from the last bit
  function automatic logic [15:0][BLOCK_BITS-1:0] data_masks();
    logic [15:0] column;
    column = POLYNOMIAL;
    for (int k = BLOCK_BITS - 1; k >= 0; k--) begin
      for (int o = 0; o < 16; o++) begin
        data_masks[o][k] = column[o];
      end
      column = step(column);
    end
  endfunction

  localparam logic [15:0][15:0] ADVANCE = advance_rows();
  localparam logic [15:0][BLOCK_BITS-1:0] DATA_MASKS = data_masks();

  logic [15:0]           data_term;
  logic                  s5_load;
  logic                  s5_clk;
  logic [15:0]           s5_data_term;
  logic [1:0]            s5_position;
  logic [15:0]           s5_crc_memory;

  logic [DEPTH-1:0]           history_valid;
  logic [DEPTH-1:0][4:0]      history_client;
  logic [DEPTH-1:0][15:0]     history_crc;
  logic [DEPTH-1:1]           match;
  logic [DEPTH-1:1]           newest;
  logic                       from_memory;
  logic [15:0]                state;

  // S4 data term
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      data_term[o] = ^(s4_block & DATA_MASKS[o]);
    end
  end

  // S4 register
  always_ff @(posedge clk_root) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  assign s5_load = rst | s4_valid;

  tcx_clock_gate u_s5_gate (
    .clk       (clk_root),
    .enable    (s5_load),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_block <= s4_block;
    s5_data_term <= data_term;
    s5_client <= s4_client;
    s5_position <= s4_position;
    s5_crc_memory <= s4_crc_memory;
  end

  // S5 state update
  // the memory is written one cycle after S5, so states of the last five
  // cycles come from the history, the newest matching entry first. A slot
  // right after an emitting one of the same client cannot emit, so the entry
  // one cycle old is never compared and S5 has no one-cycle loop
  always_comb begin
    for (int k = 1; k < DEPTH; k++) begin
      match[k] = history_valid[k] && history_client[k] == s5_client;
    end
    for (int k = 1; k < DEPTH; k++) begin
      newest[k] = match[k];
      for (int m = 1; m < k; m++) begin
        newest[k] = newest[k] && !match[m];
      end
    end
    from_memory = match == '0;
    state = {16{from_memory}} & s5_crc_memory;
    for (int k = 1; k < DEPTH; k++) begin
      state = state | ({16{newest[k]}} & history_crc[k]);
    end
    if (s5_position == 2'd0) begin
      state = 16'hffff;
    end
    for (int o = 0; o < 16; o++) begin
      s5_crc[o] = ^(state & ADVANCE[o]) ^ s5_data_term[o];
    end
  end

  assign s5_last = s5_position == 2'd3;

  // crc history
  always_ff @(posedge clk_root) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[DEPTH-2:0], s5_valid};
    end
  end

  always_ff @(posedge clk_root) begin
    history_client <= {history_client[DEPTH-2:0], s5_client};
    history_crc <= {history_crc[DEPTH-2:0], s5_crc};
  end

  assign crc_busy = transcoder_busy | s5_valid;

endmodule
