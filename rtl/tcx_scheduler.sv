module tcx_scheduler (
  input  logic             clk_root,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             active_nonempty,
  input  logic [19:0]      entry_onehot,
  input  logic             entry_dedicated,
  input  logic             credit_available,

  input  logic [19:0]      restart_onehot,
  input  logic             config_enable,
  input  logic [6:0]       config_base,
  input  logic [7:0]       config_size,
  input  logic [4:0]       config_read_client,
  output logic             config_read_enable,
  output logic [6:0]       config_read_base,
  output logic [7:0]       config_read_size,

  input  logic [19:0]      push,
  output logic [19:0]      client_enabled,
  output logic [19:0]      client_full,
  output logic [19:0][6:0] client_tail,

  output logic             s0_valid,
  output logic [4:0]       s0_client,
  output logic             s0_back_to_back,
  output logic             buffer_read_enable,
  output logic [6:0]       buffer_read_address
);

  logic [19:0][6:0] base;
  logic [19:0][7:0] size;
  logic [19:0][6:0] head;
  logic [19:0][7:0] free;
  logic [19:0]      nonempty;

  logic [19:0]      eligible;
  logic [19:0]      lower_or_equal [20];
  logic [19:0]      winner;
  logic             dedicated_hit;
  logic             slot_open;
  logic             issue_dedicated;
  logic             issue_shared;
  logic             issue;
  logic [19:0]      owner;
  logic [19:0]      pop;
  logic [19:0]      last_owner;
  logic             last_valid;

  // a client restarted in this cycle counts as empty
  assign eligible = nonempty & ~restart_onehot;

  // least-free choice by pairwise comparison, the lower index winning a tie
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 20; j++) begin
        lower_or_equal[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < 20; i++) begin
      for (int j = i + 1; j < 20; j++) begin
        lower_or_equal[i][j] = free[i] <= free[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < i; j++) begin
        winner[i] &= ~eligible[j] | ~lower_or_equal[j][i];
      end
      for (int j = i + 1; j < 20; j++) begin
        winner[i] &= ~eligible[j] | lower_or_equal[i][j];
      end
    end
  end

  // the issue terms do not wait for the comparison, so the winner passes
  // through a single and-or gate on its way to the queue state
  assign dedicated_hit = entry_dedicated & |(entry_onehot & eligible);
  assign slot_open = active_nonempty & credit_available & ~rst;
  assign issue_dedicated = slot_open & dedicated_hit;
  assign issue_shared = slot_open & ~dedicated_hit & (|eligible);
  assign issue = issue_dedicated | issue_shared;
  assign owner = dedicated_hit ? entry_onehot : winner;
  assign pop = ({20{issue_dedicated}} & entry_onehot) | ({20{issue_shared}} & winner);

  // slot outputs
  always_comb begin
    s0_client = 5'd0;
    buffer_read_address = 7'd0;
    for (int c = 0; c < 20; c++) begin
      s0_client |= {5{owner[c]}} & 5'(c);
      buffer_read_address |= {7{owner[c]}} & head[c];
    end
  end

  assign s0_valid = issue;
  assign s0_back_to_back = issue & last_valid & |(owner & last_owner);
  assign buffer_read_enable = issue;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= issue;
    end
  end

  always_ff @(posedge clk_root) begin
    last_owner <= owner;
  end

  // per-client queue state
  for (genvar c = 0; c < 20; c++) begin : g_client
    logic       state_enable;
    logic       state_clk;
    logic       head_enable;
    logic       head_clk;
    logic       enabled_q;
    logic [6:0] base_q;
    logic [7:0] size_q;
    logic [6:0] head_q;
    logic [6:0] tail_q;
    logic [7:0] free_q;
    logic       nonempty_q;
    logic       full_q;
    logic [7:0] region_end;
    logic [6:0] head_following;
    logic [6:0] tail_following;
    logic [7:0] free_less;
    logic [7:0] free_more;
    logic [6:0] tail_next;
    logic [7:0] free_kept;
    logic [7:0] free_popped;
    logic       nonempty_kept;
    logic       nonempty_popped;
    logic       full_kept;
    logic       full_popped;

    assign state_enable = rst | restart_onehot[c] | push[c] | pop[c];
    assign head_enable = rst | restart_onehot[c] | pop[c];

    tcx_clock_gate u_gate (
      .clk       (clk_root),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    // the head moves only on a pop, which reaches it through its gate alone
    tcx_clock_gate u_head_gate (
      .clk       (clk_root),
      .enable    (head_enable),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        head_q <= 7'd0;
      end else if (restart_onehot[c]) begin
        head_q <= config_base;
      end else begin
        head_q <= head_following;
      end
    end

    // both outcomes of the late pop are prepared, and pop selects at the end
    assign region_end = {1'b0, base_q} + size_q;
    assign head_following = {1'b0, head_q} + 8'd1 == region_end ? base_q : head_q + 7'd1;
    assign tail_following = {1'b0, tail_q} + 8'd1 == region_end ? base_q : tail_q + 7'd1;
    assign free_less = free_q - 8'd1;
    assign free_more = free_q + 8'd1;

    always_comb begin
      if (rst) begin
        tail_next = 7'd0;
        free_kept = 8'd0;
        free_popped = 8'd0;
        nonempty_kept = 1'b0;
        nonempty_popped = 1'b0;
        full_kept = 1'b1;
        full_popped = 1'b1;
      end else if (restart_onehot[c]) begin
        tail_next = config_base;
        free_kept = config_size;
        free_popped = config_size;
        nonempty_kept = 1'b0;
        nonempty_popped = 1'b0;
        full_kept = config_size == 8'd0;
        full_popped = config_size == 8'd0;
      end else if (push[c]) begin
        tail_next = tail_following;
        free_kept = free_less;
        free_popped = free_q;
        nonempty_kept = 1'b1;
        nonempty_popped = 1'b1;
        full_kept = free_q == 8'd1;
        full_popped = full_q;
      end else begin
        tail_next = tail_q;
        free_kept = free_q;
        free_popped = free_more;
        nonempty_kept = nonempty_q;
        nonempty_popped = free_more != size_q;
        full_kept = full_q;
        full_popped = 1'b0;
      end
    end

    always_ff @(posedge state_clk) begin
      if (rst) begin
        enabled_q <= 1'b0;
        base_q <= 7'd0;
        size_q <= 8'd0;
      end else if (restart_onehot[c]) begin
        enabled_q <= config_enable;
        base_q <= config_base;
        size_q <= config_size;
      end
    end

    always_ff @(posedge state_clk) begin
      tail_q <= tail_next;
      free_q <= pop[c] ? free_popped : free_kept;
      nonempty_q <= pop[c] ? nonempty_popped : nonempty_kept;
      full_q <= pop[c] ? full_popped : full_kept;
    end

    assign base[c] = base_q;
    assign size[c] = size_q;
    assign head[c] = head_q;
    assign free[c] = free_q;
    assign nonempty[c] = nonempty_q;
    assign client_enabled[c] = enabled_q;
    assign client_full[c] = full_q;
    assign client_tail[c] = tail_q;
  end

  // client configuration read
  always_comb begin
    config_read_enable = 1'b0;
    config_read_base = 7'd0;
    config_read_size = 8'd0;
    for (int c = 0; c < 20; c++) begin
      if (config_read_client == 5'(c)) begin
        config_read_enable = client_enabled[c];
        config_read_base = base[c];
        config_read_size = size[c];
      end
    end
  end

endmodule
