module tcx_transcoder (
  input  logic         clk_root,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         restart_valid,
  input  logic [4:0]   restart_client,

  input  logic         s2_valid,
  input  logic         s2_reserved,
  input  logic [4:0]   s2_client,
  input  logic         s2_back_to_back,
  input  logic [454:0] s2_held,
  input  logic [2:0]   s2_held_count,
  input  logic [1:0]   s2_position,
  input  logic [259:0] s2_blocks,
  input  logic [2:0]   s2_lanes,
  input  logic [15:0]  s2_crc_memory,
  input  logic         context_busy,

  output logic         s3_valid,
  output logic [4:0]   s3_client,
  output logic [454:0] s3_residue,
  output logic [2:0]   s3_residue_count,
  output logic [1:0]   s3_position,
  output logic         credit_release,

  output logic         s4_valid,
  output logic [512:0] s4_block,
  output logic [4:0]   s4_client,
  output logic [1:0]   s4_position,
  output logic [15:0]  s4_crc_memory,

  output logic         transcoder_busy
);

  typedef struct packed {
    logic            emit;
    logic [6:0]      residue_keep;
    logic [6:0][3:0] residue_pick;
    logic [6:4]      emitted_keep;
    logic [7:4][3:0] emitted_pick;
  } merge_plan_t;

  merge_plan_t      own_plan;
  logic [2:0]       held_count;
  logic [1:0]       held_position;
  logic [3:0][64:0] fresh;
  logic [2:0]       residue_count;
  merge_plan_t      forwarded_plan;
  merge_plan_t      plan;
  logic             emit;
  logic [6:0][64:0] residue;
  logic [7:0][64:0] emitted;
  logic             s2_cancel;

  logic             s3_reserved;
  logic             s3_emit;
  logic [7:0][64:0] s3_blocks;
  logic [1:0]       s3_block_position;
  logic [15:0]      s3_crc_memory;
  logic             s3_load;
  logic             s3_clk;
  logic             s3_block_load;
  logic             s3_block_clk;

  logic [7:0]       control;
  logic [7:0][7:0]  route;
  logic [7:0][63:0] content;
  logic [7:0][63:0] field;
  logic [512:0]     encoded;
  logic             s4_load;
  logic             s4_clk;

  // with an emit the held count is at least four, so the residue comes from
  // the new blocks alone at index 8-h+j, which is j-h modulo four as it is
  // without an emit
  function automatic merge_plan_t plan_merge(input logic [2:0] count, input logic [2:0] lanes);
    logic [1:0] offset;
    plan_merge.emit = {1'b0, count} + {1'b0, lanes} >= 4'd8;
    for (int j = 0; j < 7; j++) begin
      plan_merge.residue_keep[j] = !plan_merge.emit && 3'(j) < count;
      offset = 2'(j) - count[1:0];
      for (int k = 0; k < 4; k++) begin
        plan_merge.residue_pick[j][k] = !plan_merge.residue_keep[j] && offset == 2'(k);
      end
    end
    for (int i = 4; i < 7; i++) begin
      plan_merge.emitted_keep[i] = 3'(i) < count;
    end
    for (int i = 4; i < 8; i++) begin
      offset = 2'(i) - count[1:0];
      for (int k = 0; k < 4; k++) begin
        plan_merge.emitted_pick[i][k] = !(3'(i) < count) && offset == 2'(k);
      end
    end
  endfunction

  function automatic logic [3:0] type_code(input logic [7:0] block_type);
    case (block_type)
      8'h1e: type_code = 4'h0;
      8'h2d: type_code = 4'h1;
      8'h33: type_code = 4'h2;
      8'h66: type_code = 4'h3;
      8'h55: type_code = 4'h4;
      8'h78: type_code = 4'h5;
      8'h4b: type_code = 4'h6;
      8'h87: type_code = 4'h7;
      8'h99: type_code = 4'h8;
      8'haa: type_code = 4'h9;
      8'hb4: type_code = 4'ha;
      8'hcc: type_code = 4'hb;
      8'hd2: type_code = 4'hc;
      8'he1: type_code = 4'hd;
      8'hff: type_code = 4'he;
      default: type_code = 4'h0;
    endcase
  endfunction

  // one-hot source of each field for every pattern of control flags, the
  // control blocks first and then the data blocks, each in their order
  function automatic logic [255:0][7:0][7:0] field_routes();
    int field_index;
    for (int pattern = 0; pattern < 256; pattern++) begin
      field_routes[pattern] = '0;
      field_index = 0;
      for (int i = 0; i < 8; i++) begin
        if (pattern[i]) begin
          field_routes[pattern][field_index][i] = 1'b1;
          field_index++;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (!pattern[i]) begin
          field_routes[pattern][field_index][i] = 1'b1;
          field_index++;
        end
      end
    end
  endfunction

  localparam logic [255:0][7:0][7:0] ROUTES = field_routes();

  // S2 merge
  // a slot right behind one of the same client takes its residue from the
  // S2 output register. The selects are planned for both sources and picked
  // last to keep the planning logic out of the residue loop
  assign own_plan = plan_merge(s2_held_count, s2_lanes);
  assign forwarded_plan = plan_merge(s3_residue_count, s2_lanes);
  assign plan = s2_back_to_back ? forwarded_plan : own_plan;
  assign emit = plan.emit;
  assign fresh = s2_blocks;

  assign held_count = s2_back_to_back ? s3_residue_count : s2_held_count;
  assign held_position = s2_back_to_back ? s3_position : s2_position;
  assign residue_count = held_count + s2_lanes;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      residue[j] = ({65{plan.residue_keep[j] && s2_back_to_back}} & s3_residue[65*j +: 65])
                 | ({65{plan.residue_keep[j] && !s2_back_to_back}} & s2_held[65*j +: 65]);
      for (int k = 0; k < 4; k++) begin
        residue[j] = residue[j] | ({65{plan.residue_pick[j][k]}} & fresh[k]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      emitted[i] = s2_back_to_back ? s3_residue[65*i +: 65] : s2_held[65*i +: 65];
    end
    for (int i = 4; i < 7; i++) begin
      emitted[i] = ({65{plan.emitted_keep[i] && s2_back_to_back}} & s3_residue[65*i +: 65])
                 | ({65{plan.emitted_keep[i] && !s2_back_to_back}} & s2_held[65*i +: 65]);
    end
    emitted[7] = '0;
    for (int i = 4; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        emitted[i] = emitted[i] | ({65{plan.emitted_pick[i][k]}} & fresh[k]);
      end
    end
  end

  assign s2_cancel = restart_valid && restart_client == s2_client;

  // S2 output register
  always_ff @(posedge clk_root) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_reserved <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !s2_cancel;
      s3_reserved <= s2_reserved;
    end
  end

  assign s3_load = rst | s2_valid;
  assign s3_block_load = rst | (s2_valid & emit);

  tcx_clock_gate u_s3_gate (
    .clk       (clk_root),
    .enable    (s3_load),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  tcx_clock_gate u_s3_block_gate (
    .clk       (clk_root),
    .enable    (s3_block_load),
    .scan_en   (scan_en),
    .gated_clk (s3_block_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_client <= s2_client;
    s3_emit <= emit;
    s3_residue <= residue;
    s3_residue_count <= residue_count;
    s3_position <= held_position + 2'(emit);
  end

  always_ff @(posedge s3_block_clk) begin
    s3_blocks <= emitted;
    s3_block_position <= held_position;
    s3_crc_memory <= s2_crc_memory;
  end

  assign credit_release = s3_reserved && !(s3_valid && s3_emit);

  // S3 encoding
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      control[i] = s3_blocks[i][64];
    end
    route = ROUTES[control];
    for (int i = 0; i < 8; i++) begin
      content[i] = s3_blocks[i][63:0];
      if (control[i]) begin
        content[i][7:0] = {type_code(s3_blocks[i][7:0]), 3'(i), |(control & (8'hfe << i))};
      end
    end
    for (int j = 0; j < 8; j++) begin
      field[j] = '0;
      for (int i = 0; i < 8; i++) begin
        field[j] = field[j] | ({64{route[j][i]}} & content[i]);
      end
    end
  end

  assign encoded = {field, control == 8'h00};

  // S3 register
  always_ff @(posedge clk_root) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_emit;
    end
  end

  assign s4_load = rst | (s3_valid & s3_emit);

  tcx_clock_gate u_s4_gate (
    .clk       (clk_root),
    .enable    (s4_load),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_block <= encoded;
    s4_client <= s3_client;
    s4_position <= s3_block_position;
    s4_crc_memory <= s3_crc_memory;
  end

  assign transcoder_busy = context_busy | s3_reserved | s4_valid;

endmodule
