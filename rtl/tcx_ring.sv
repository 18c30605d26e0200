module tcx_ring #(
  parameter int CAL_DEPTH = 80
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        link_idle,
  input  logic        core_ready,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_data,
  input  logic        abandoned,
  input  logic        switch_pending,
  output logic        start,
  output logic        start_write,
  output logic [15:0] start_address,
  output logic [22:0] start_data
);

  localparam logic [7:0] OPERATION_WRITE = 8'h01;
  localparam logic [7:0] OPERATION_READ = 8'h02;
  localparam logic [7:0] OPERATION_COLLECT = 8'h03;

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] STATUS_PENDING = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS_ERROR = 8'h05;
  localparam logic [7:0] STATUS_NOTHING = 8'h06;
  localparam logic [7:0] STATUS_SWITCH_PENDING = 8'h07;

  typedef enum logic [2:0] {
    READ_NOTHING,
    READ_PENDING,
    READ_READY,
    READ_FAILED,
    READ_LOST
  } read_state_t;

  logic [7:0]  in_data;
  logic        in_frame;

  logic        frame_active;
  logic [3:0]  index;
  logic        addressed;
  logic        frame_enable;
  logic        frame_clk;

  logic [7:0]  operation;
  logic [15:0] address;
  logic [22:0] data;
  logic        field_enable;
  logic        field_clk;

  logic        byte_valid;
  logic [3:0]  byte_index;
  logic        byte_addressed;
  logic        status_byte;
  logic        access_operation;
  logic        readable;
  logic        writable;
  logic        calendar_write;
  logic [7:0]  access_status;
  logic        collect_ok;
  logic [2:0]  collect_status;
  logic [2:0]  collect_status_next;
  logic [7:0]  out_byte;

  read_state_t read_state;
  logic [31:0] read_data;
  logic        start_read;
  logic        consume;
  logic        read_enable;
  logic        read_clk;

  // port registers
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= in_frame;
    end
  end

  // framing
  assign byte_valid = in_frame | (frame_active & index != 4'd8);
  assign byte_index = in_frame ? 4'd0 : index + 4'd1;
  assign byte_addressed = in_frame ? in_data == 8'd0 : addressed;
  assign status_byte = byte_valid & byte_addressed & byte_index == 4'd8;

  assign frame_enable = ring_rst | in_frame | frame_active;

  tcx_clock_gate u_frame_gate (
    .clk       (ring_clk),
    .enable    (frame_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst) begin
      frame_active <= 1'b0;
      index <= 4'd0;
      addressed <= 1'b0;
      collect_ok <= 1'b0;
      collect_status <= 3'(STATUS_NOTHING);
    end else begin
      frame_active <= byte_valid;
      index <= byte_index;
      addressed <= byte_addressed;
      if (byte_valid && byte_index == 4'd3) begin
        collect_ok <= read_state == READ_READY;
        collect_status <= collect_status_next;
      end
    end
  end

  assign field_enable = ring_rst | (byte_valid & byte_addressed & byte_index != 4'd0 & byte_index != 4'd4
                      & byte_index != 4'd8);

  tcx_clock_gate u_field_gate (
    .clk       (ring_clk),
    .enable    (field_enable),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  // of the write data only bits 23..16 and 14..0 are used by a register,
  // so only those are kept and sent to the core
  always_ff @(posedge field_clk) begin
    case (byte_index)
      4'd1: operation <= in_data;
      4'd2: address[15:8] <= in_data;
      4'd3: address[7:0] <= in_data;
      4'd5: data[22:15] <= in_data;
      4'd6: data[14:8] <= in_data[6:0];
      4'd7: data[7:0] <= in_data;
      default: ;
    endcase
  end

  // register map, checked in the frame itself
  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    if (address[15:8] == 8'h00) begin
      readable = address[7:0] == 8'h00 || address[7:0] == 8'h02 || address[7:0] == 8'h03
              || address[7:0] == 8'h04 || address[7:0] == 8'h05;
      writable = address[7:0] == 8'h01 || address[7:0] == 8'h02 || address[7:0] == 8'h04;
    end else if (address[15:8] == 8'h01) begin
      readable = address[7:0] < 8'd20;
      writable = address[7:0] < 8'd20;
    end else if (address[15:12] == 4'h1) begin
      readable = 32'(address[11:0]) < CAL_DEPTH;
      writable = 32'(address[11:0]) < CAL_DEPTH;
    end else if (address[15:8] == 8'h20) begin
      readable = address[7:3] < 5'd20 && address[2:0] < 3'd6;
    end
  end

  assign access_operation = operation == OPERATION_WRITE || operation == OPERATION_READ;

  // CAL_LENGTH and CAL_ENTRY writes address the inactive bank, which a pending
  // switch is about to make active
  assign calendar_write = operation == OPERATION_WRITE
                        && (address == 16'h0002 || address[15:12] == 4'h1);

  always_comb begin
    if (operation == OPERATION_WRITE ? !writable : !readable) begin
      access_status = STATUS_ADDRESS_ERROR;
    end else if (!core_ready) begin
      access_status = STATUS_NOT_READY;
    end else if (!link_idle) begin
      access_status = STATUS_BUSY;
    end else if (calendar_write && switch_pending) begin
      access_status = STATUS_SWITCH_PENDING;
    end else begin
      access_status = STATUS_OK;
    end
  end

  always_comb begin
    case (read_state)
      READ_PENDING: collect_status_next = 3'(STATUS_PENDING);
      READ_READY: collect_status_next = 3'(STATUS_OK);
      READ_FAILED: collect_status_next = 3'(STATUS_ADDRESS_ERROR);
      READ_LOST: collect_status_next = 3'(STATUS_NOT_READY);
      default: collect_status_next = 3'(STATUS_NOTHING);
    endcase
  end

  // outgoing byte
  always_comb begin
    out_byte = in_data;
    if (byte_valid && byte_index == 4'd0) begin
      out_byte = in_data - 8'd1;
    end else if (byte_valid && byte_addressed && operation == OPERATION_COLLECT) begin
      case (byte_index)
        4'd4: out_byte = collect_ok ? read_data[31:24] : in_data;
        4'd5: out_byte = collect_ok ? read_data[23:16] : in_data;
        4'd6: out_byte = collect_ok ? read_data[15:8] : in_data;
        4'd7: out_byte = collect_ok ? read_data[7:0] : in_data;
        4'd8: out_byte = 8'(collect_status);
        default: out_byte = in_data;
      endcase
    end else if (status_byte && access_operation) begin
      out_byte = access_status;
    end
  end

  // access start, after the status byte
  assign start = status_byte & access_operation & access_status == STATUS_OK;
  assign start_write = operation == OPERATION_WRITE;
  assign start_address = address;
  assign start_data = data;

  // posted read and collect
  assign start_read = start & ~start_write;
  assign consume = status_byte & operation == OPERATION_COLLECT
                 & collect_status != 3'(STATUS_PENDING) & collect_status != 3'(STATUS_NOTHING);
  assign read_enable = ring_rst | start_read | done | abandoned | consume;

  tcx_clock_gate u_read_gate (
    .clk       (ring_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ring_rst) begin
      read_state <= READ_NOTHING;
    end else if (start_read) begin
      read_state <= READ_PENDING;
    end else if (read_state == READ_PENDING && done) begin
      read_state <= done_error ? READ_FAILED : READ_READY;
    end else if (read_state == READ_PENDING && abandoned) begin
      read_state <= READ_LOST;
    end else if (consume) begin
      read_state <= READ_NOTHING;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_state == READ_PENDING && done) begin
      read_data <= done_data;
    end
  end

endmodule
