module tcx_calendar #(
  parameter int CAL_DEPTH = 80,
  localparam int INDEX_WIDTH = $clog2(CAL_DEPTH),
  localparam int LENGTH_WIDTH = $clog2(CAL_DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    credit_available,

  input  logic                    switch_write,
  input  logic                    length_write,
  input  logic [7:0]              length_value,
  input  logic                    entry_write,
  input  logic [INDEX_WIDTH-1:0]  entry_index,
  input  logic [4:0]              entry_write_client,
  input  logic                    entry_write_dedicated,
  input  logic [INDEX_WIDTH-1:0]  read_index,

  output logic [4:0]              read_client,
  output logic                    read_dedicated,
  output logic                    active_bank,
  output logic                    switch_pending,
  output logic                    switch_busy,
  output logic [LENGTH_WIDTH-1:0] active_length,
  output logic [LENGTH_WIDTH-1:0] inactive_length,

  output logic                    active_nonempty,
  output logic [19:0]             entry_onehot,
  output logic                    entry_dedicated
);

  logic [5:0]              bank0 [CAL_DEPTH];
  logic [5:0]              bank1 [CAL_DEPTH];
  logic [1:0]              bank_enable;
  logic [1:0]              bank_clk;
  logic [5:0]              write_entry;

  logic [LENGTH_WIDTH-1:0] length0;
  logic [LENGTH_WIDTH-1:0] length1;
  logic [LENGTH_WIDTH-1:0] length_clamped;
  logic [INDEX_WIDTH-1:0]  following;
  logic [INDEX_WIDTH-1:0]  following_advanced;
  logic [INDEX_WIDTH-1:0]  following_next;
  logic                    last_entry;
  logic [5:0]              entry_following;
  logic [5:0]              entry_other_first;
  logic [5:0]              entry_next;
  logic [5:0]              entry_current;

  logic                    advance;
  logic                    switch_request;
  logic                    flip;
  logic                    control_enable;
  logic                    control_clk;

  // entry storage, one gate per bank
  assign write_entry = {entry_write_dedicated, entry_write_client};
  assign bank_enable[0] = rst | (entry_write & active_bank);
  assign bank_enable[1] = rst | (entry_write & ~active_bank);

  for (genvar b = 0; b < 2; b++) begin : g_bank_gate
    tcx_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[b])
    );
  end

  always_ff @(posedge bank_clk[0]) begin
    for (int e = 0; e < CAL_DEPTH; e++) begin
      if (entry_write && active_bank && entry_index == INDEX_WIDTH'(e)) begin
        bank0[e] <= write_entry;
      end
    end
  end

  always_ff @(posedge bank_clk[1]) begin
    for (int e = 0; e < CAL_DEPTH; e++) begin
      if (entry_write && !active_bank && entry_index == INDEX_WIDTH'(e)) begin
        bank1[e] <= write_entry;
      end
    end
  end

  // register read of the inactive bank
  always_comb begin
    logic [5:0] read_entry;
    read_entry = 6'd0;
    for (int e = 0; e < CAL_DEPTH; e++) begin
      if (read_index == INDEX_WIDTH'(e)) begin
        read_entry = active_bank ? bank0[e] : bank1[e];
      end
    end
    read_client = read_entry[4:0];
    read_dedicated = read_entry[5];
  end

  // issue and bank switch
  assign active_length = active_bank ? length1 : length0;
  assign inactive_length = active_bank ? length0 : length1;
  assign active_nonempty = active_length != '0;

  // the index of the entry after the current one is kept in a register, so
  // the entry register loads straight from a register-addressed mux
  assign advance = active_nonempty & credit_available & ~rst;
  assign last_entry = following == '0;
  assign switch_request = switch_pending | switch_write;
  assign flip = switch_request & (~active_nonempty | (advance & last_entry)) & ~rst;
  assign following_advanced = LENGTH_WIDTH'(following) + 1'b1 == active_length ? '0 : following + 1'b1;

  always_comb begin
    entry_following = 6'd0;
    for (int e = 0; e < CAL_DEPTH; e++) begin
      if (following == INDEX_WIDTH'(e)) begin
        entry_following = active_bank ? bank1[e] : bank0[e];
      end
    end
  end

  // the ring refuses entry and length writes while a switch is pending, so
  // none lands in the switch cycle and the new bank is read as stored
  assign entry_other_first = active_bank ? bank0[0] : bank1[0];

  always_comb begin
    if (flip) begin
      following_next = inactive_length > LENGTH_WIDTH'(1) ? INDEX_WIDTH'(1) : '0;
      entry_next = entry_other_first;
    end else if (advance) begin
      following_next = following_advanced;
      entry_next = entry_following;
    end else begin
      following_next = following;
      entry_next = entry_current;
    end
  end

  always_comb begin
    if (length_value > 8'(CAL_DEPTH)) begin
      length_clamped = LENGTH_WIDTH'(CAL_DEPTH);
    end else begin
      length_clamped = LENGTH_WIDTH'(length_value);
    end
  end

  assign control_enable = rst | advance | switch_request | length_write;

  tcx_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      switch_pending <= 1'b0;
      following <= '0;
      length0 <= '0;
      length1 <= '0;
    end else begin
      active_bank <= active_bank ^ flip;
      switch_pending <= switch_request & ~flip;
      following <= following_next;
      if (length_write && active_bank) begin
        length0 <= length_clamped;
      end
      if (length_write && !active_bank) begin
        length1 <= length_clamped;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    entry_current <= entry_next;
    for (int c = 0; c < 20; c++) begin
      entry_onehot[c] <= entry_next[4:0] == 5'(c);
    end
  end

  assign entry_dedicated = entry_current[5];
  assign switch_busy = switch_request;

endmodule
