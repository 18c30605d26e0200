`ifndef TCX_FAULT
  `define TCX_FAULT 0
`endif

// the engine under another name, with one fault added at its ports; build it with a copy of rtl/tcx.sv
// whose module is renamed tcx_inner and with TCX_FAULT set to one of the faults below
module tcx (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic [3:0] ing_valid,
  input logic [4:0] ing_client,
  input logic [263:0] ing_block,
  output logic egr_valid,
  output logic [512:0] egr_block,
  output logic [15:0] egr_crc,
  output logic [4:0] egr_client,
  output logic egr_last,
  input logic egr_credit,
  input logic [7:0] ring_in_data,
  input logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  input logic scan_en,
  input logic scan_mode,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int FAULT = `TCX_FAULT;

  logic [3:0] inner_ing_valid;
  logic inner_egr_credit;
  logic inner_egr_valid;
  logic [512:0] inner_egr_block;
  logic [15:0] inner_egr_crc;
  logic [4:0] inner_egr_client;
  logic inner_egr_last;
  logic [7:0] inner_ring_out_data;
  logic inner_ring_out_frame;

  tcx_inner engine (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ing_valid(inner_ing_valid),
    .ing_client(ing_client),
    .ing_block(ing_block),
    .egr_valid(inner_egr_valid),
    .egr_block(inner_egr_block),
    .egr_crc(inner_egr_crc),
    .egr_client(inner_egr_client),
    .egr_last(inner_egr_last),
    .egr_credit(inner_egr_credit),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(inner_ring_out_data),
    .ring_out_frame(inner_ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int credits_seen = 0;
  logic extra_pending = 1'b0;
  logic extra_done = 1'b0;
  logic [7:0] ring_late_data = '0;
  logic ring_late_frame = 1'b0;
  logic toggle = 1'b0;

  always @(posedge clk) begin
    if (egr_credit) credits_seen <= credits_seen + 1;
    if (credits_seen == 40 && !extra_done) extra_pending <= 1'b1;
    if (extra_pending && !egr_credit) begin
      extra_pending <= 1'b0;
      extra_done <= 1'b1;
    end
    toggle <= ~toggle;
  end

  always @(posedge ring_clk) begin
    ring_late_data <= inner_ring_out_data;
    ring_late_frame <= inner_ring_out_frame;
  end

  // 1: CRC of the group end; 2: block changes while not valid; 3: a third ring stage;
  // 4: every fifth credit lost; 5: one credit too many; 6: lane 3 dropped for client 5;
  // 7: blocks of client 1 reported as client 2
  assign egr_valid = inner_egr_valid;
  assign egr_last = inner_egr_last;
  assign egr_crc = (FAULT == 1 && inner_egr_last) ? inner_egr_crc ^ 16'h0008 : inner_egr_crc;
  assign egr_block = (FAULT == 2 && !inner_egr_valid && toggle) ? inner_egr_block ^ (513'b1 << 100) : inner_egr_block;
  assign egr_client = (FAULT == 7 && inner_egr_client == 5'd1) ? 5'd2 : inner_egr_client;
  assign ring_out_data = (FAULT == 3) ? ring_late_data : inner_ring_out_data;
  assign ring_out_frame = (FAULT == 3) ? ring_late_frame : inner_ring_out_frame;
  assign inner_egr_credit = (FAULT == 4) ? egr_credit && (credits_seen % 5 != 4) :
                            (FAULT == 5) ? egr_credit || extra_pending : egr_credit;
  assign inner_ing_valid = (FAULT == 6 && ing_client == 5'd5 && ing_valid == 4'b1111) ? 4'b0111 : ing_valid;

endmodule
