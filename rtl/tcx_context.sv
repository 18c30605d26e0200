module tcx_context (
  input  logic         clk_root,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s0_valid,
  input  logic [4:0]   s0_client,
  input  logic         s0_back_to_back,

  input  logic [259:0] s1_blocks,
  input  logic [2:0]   s1_lanes,

  input  logic         restart_valid,
  input  logic [4:0]   restart_client,

  input  logic         s3_valid,
  input  logic [4:0]   s3_client,
  input  logic [454:0] s3_residue,
  input  logic [2:0]   s3_residue_count,
  input  logic [1:0]   s3_position,

  input  logic         s5_valid,
  input  logic [4:0]   s5_client,
  input  logic [15:0]  s5_crc,

  output logic         s2_valid,
  output logic         s2_reserved,
  output logic [4:0]   s2_client,
  output logic         s2_back_to_back,
  output logic [454:0] s2_held,
  output logic [2:0]   s2_held_count,
  output logic [1:0]   s2_position,
  output logic [259:0] s2_blocks,
  output logic [2:0]   s2_lanes,
  output logic [15:0]  s2_crc_memory,

  output logic         context_busy
);

  logic         s1_valid;
  logic [4:0]   s1_client;
  logic         s1_back_to_back;

  logic [8:0]        read_enable;
  logic [8:0][63:0]  read_data;
  logic [8:0]        write_enable;
  logic [8:0][5:0]   write_address;
  logic [8:0][63:0]  write_data;
  logic [511:0]      write_record;
  logic [459:0]      read_record;
  logic              residue_collision;
  logic              crc_collision;

  logic [19:0]  context_valid;
  logic [19:0]  context_valid_next;
  logic [31:0]  context_valid_by_id;

  logic         writeback_valid;
  logic [4:0]   writeback_client;
  logic [454:0] writeback_residue;
  logic [2:0]   writeback_residue_count;
  logic [1:0]   writeback_position;
  logic         writeback_load;
  logic         writeback_clk;

  logic         from_s3;
  logic         from_writeback;
  logic         from_memory;
  logic [454:0] held;
  logic [2:0]   held_count;
  logic [1:0]   held_position;
  logic         s1_cancel;
  logic         s2_load;
  logic         s2_clk;

  // slot issue
  always_ff @(posedge clk_root) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    s1_client <= s0_client;
    s1_back_to_back <= s0_back_to_back;
  end

  // context macros
  // a read is dropped when the same edge writes its address, because the
  // write-back register (residue) or the crc history (state) holds the
  // newer value and is selected ahead of the memory in that case
  assign residue_collision = s3_valid && s3_client == s0_client;
  assign crc_collision = s5_valid && s5_client == s0_client;
  assign write_record = {52'b0, s3_position, s3_residue_count, s3_residue};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_enable[i] = s0_valid && !residue_collision;
      write_enable[i] = s3_valid;
      write_address[i] = {1'b0, s3_client};
      write_data[i] = write_record[64*i +: 64];
    end
    read_enable[8] = s0_valid && !crc_collision;
    write_enable[8] = s5_valid;
    write_address[8] = {1'b0, s5_client};
    write_data[8] = {48'b0, s5_crc};
  end

  assign read_record = 460'(read_data[7:0]);

  for (genvar i = 0; i < 9; i++) begin : g_ram
    tcx_ram_64x64 u_ram (
      .clk           (clk_root),
      .read_enable   (read_enable[i]),
      .read_address  ({1'b0, s0_client}),
      .read_data     (read_data[i]),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i])
    );
  end

  // context valid flags
  always_comb begin
    for (int c = 0; c < 20; c++) begin
      context_valid_next[c] = context_valid[c];
      if (s3_valid && s3_client == 5'(c)) begin
        context_valid_next[c] = 1'b1;
      end
      if (restart_valid && restart_client == 5'(c)) begin
        context_valid_next[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (rst) begin
      context_valid <= '0;
    end else begin
      context_valid <= context_valid_next;
    end
  end

  // write-back register
  always_ff @(posedge clk_root) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= s3_valid && !(restart_valid && restart_client == s3_client);
    end
  end

  assign writeback_load = rst | s3_valid;

  tcx_clock_gate u_writeback_gate (
    .clk       (clk_root),
    .enable    (writeback_load),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_client <= s3_client;
    writeback_residue <= s3_residue;
    writeback_residue_count <= s3_residue_count;
    writeback_position <= s3_position;
  end

  // residue selection, newest first
  assign from_s3 = s3_valid && s3_client == s1_client;
  assign from_writeback = !from_s3 && writeback_valid && writeback_client == s1_client;
  // client ids 20 to 31 are never issued; the padding keeps the index in range
  assign context_valid_by_id = {12'd0, context_valid};
  assign from_memory = !from_s3 && !from_writeback && context_valid_by_id[s1_client];

  assign held = ({455{from_s3}} & s3_residue)
              | ({455{from_writeback}} & writeback_residue)
              | ({455{from_memory}} & read_record[454:0]);
  assign held_count = ({3{from_s3}} & s3_residue_count)
                    | ({3{from_writeback}} & writeback_residue_count)
                    | ({3{from_memory}} & read_record[457:455]);
  assign held_position = ({2{from_s3}} & s3_position)
                       | ({2{from_writeback}} & writeback_position)
                       | ({2{from_memory}} & read_record[459:458]);

  // S2 input register
  assign s1_cancel = restart_valid && restart_client == s1_client;

  always_ff @(posedge clk_root) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_reserved <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !s1_cancel;
      s2_reserved <= s1_valid;
    end
  end

  assign s2_load = rst | s1_valid;

  tcx_clock_gate u_s2_gate (
    .clk       (clk_root),
    .enable    (s2_load),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_client <= s1_client;
    s2_back_to_back <= s1_back_to_back;
    s2_held <= held;
    s2_held_count <= held_count;
    s2_position <= held_position;
    s2_blocks <= s1_blocks;
    s2_lanes <= s1_lanes;
    s2_crc_memory <= read_data[8][15:0];
  end

  assign context_busy = s0_valid | s1_valid | s2_reserved;

endmodule
