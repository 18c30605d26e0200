module tcx_regs #(
  parameter int CAL_DEPTH = 80,
  localparam int INDEX_WIDTH = $clog2(CAL_DEPTH),
  localparam int LENGTH_WIDTH = $clog2(CAL_DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    access_start,
  input  logic                    access_write,
  input  logic [15:0]             access_address,
  input  logic [22:0]             access_data,
  output logic                    access_done,
  output logic                    access_error,
  output logic [31:0]             access_read_data,

  output logic                    cal_switch_write,
  output logic                    cal_length_write,
  output logic [7:0]              cal_length_value,
  output logic                    cal_entry_write,
  output logic [INDEX_WIDTH-1:0]  cal_entry_index,
  output logic [4:0]              cal_entry_client,
  output logic                    cal_entry_dedicated,
  input  logic                    active_bank,
  input  logic                    switch_pending,
  input  logic [LENGTH_WIDTH-1:0] active_length,
  input  logic [LENGTH_WIDTH-1:0] inactive_length,
  input  logic [4:0]              entry_read_client,
  input  logic                    entry_read_dedicated,

  output logic                    credit_load_valid,
  output logic [7:0]              credit_load_value,
  input  logic [7:0]              credit_count,

  output logic                    restart_valid,
  output logic [4:0]              restart_client,
  output logic [19:0]             restart_onehot,
  output logic                    config_enable,
  output logic [6:0]              config_base,
  output logic [7:0]              config_size,
  input  logic                    config_read_enable,
  input  logic [6:0]              config_read_base,
  input  logic [7:0]              config_read_size,

  output logic [19:0]             snapshot_request,
  input  logic                    snapshot_done,
  input  logic                    snapshot_valid,
  input  logic [4:0]              snapshot_client,
  input  logic [5:0][31:0]        snapshot_counters,
  output logic                    unprovisioned_clear,
  input  logic [15:0]             unprovisioned_words
);

  logic        engine_page;
  logic        client_page;
  logic        entry_page;
  logic        counter_page;
  logic [4:0]  client;
  logic [2:0]  word;
  logic        client_known;
  logic        entry_known;
  logic        counter_known;
  logic        snapshot_held;
  logic        snapshot_read;
  logic        read_now;
  logic [31:0] read_value;
  logic        read_error;
  logic [22:0] write_value;
  logic        waiting;
  logic        pulse_active;
  logic        register_enable;
  logic        register_clk;

  // address decode
  assign engine_page = access_address[15:8] == 8'h00;
  assign client_page = access_address[15:8] == 8'h01;
  assign entry_page = access_address[15:12] == 4'h1;
  assign counter_page = access_address[15:8] == 8'h20;
  assign client = client_page ? access_address[4:0] : access_address[7:3];
  assign word = access_address[2:0];
  assign client_known = client_page && access_address[7:0] < 8'd20;
  assign entry_known = entry_page && 32'(access_address[11:0]) < CAL_DEPTH;
  assign counter_known = counter_page && access_address[7:3] < 5'd20 && word < 3'd6;
  assign snapshot_held = snapshot_valid && snapshot_client == client;
  assign snapshot_read = counter_known && word == 3'd0;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (engine_page) begin
      case (access_address[7:0])
        8'h00: read_value = {16'd0, 8'(CAL_DEPTH), 6'd0, switch_pending, active_bank};
        8'h02: read_value = 32'(inactive_length);
        8'h03: read_value = 32'(active_length);
        8'h04: read_value = 32'(credit_count);
        8'h05: read_value = 32'(unprovisioned_words);
        default: read_value = 32'd0;
      endcase
    end else if (client_known) begin
      read_value = {8'd0, config_read_size, 1'b0, config_read_base, 7'd0, config_read_enable};
    end else if (entry_known) begin
      read_value = {23'd0, entry_read_dedicated, 3'd0, entry_read_client};
    end else if (counter_known) begin
      case (word)
        3'd1: read_value = snapshot_counters[1];
        3'd2: read_value = snapshot_counters[2];
        3'd3: read_value = snapshot_counters[3];
        3'd4: read_value = snapshot_counters[4];
        3'd5: read_value = snapshot_counters[5];
        default: read_value = snapshot_counters[0];
      endcase
      read_error = ~snapshot_held;
    end
  end

  // write fields
  assign cal_length_value = write_value[7:0];
  assign cal_entry_client = write_value[4:0];
  assign cal_entry_dedicated = write_value[8];
  assign credit_load_value = write_value[7:0];
  assign config_enable = write_value[0];
  assign config_base = write_value[14:8];
  assign config_size = write_value[22:15];

  // strobes, read data and completion
  assign read_now = access_start & ~access_write;
  assign unprovisioned_clear = read_now & engine_page & (access_address[7:0] == 8'h05);
  assign pulse_active = cal_switch_write | cal_length_write | cal_entry_write | credit_load_valid
                      | restart_valid | (|snapshot_request) | access_done;
  assign register_enable = rst | access_start | pulse_active | waiting;

  tcx_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      cal_switch_write <= 1'b0;
      cal_length_write <= 1'b0;
      cal_entry_write <= 1'b0;
      credit_load_valid <= 1'b0;
      restart_valid <= 1'b0;
      restart_onehot <= 20'd0;
      snapshot_request <= 20'd0;
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      cal_switch_write <= access_start && access_write && engine_page && access_address[7:0] == 8'h01;
      cal_length_write <= access_start && access_write && engine_page && access_address[7:0] == 8'h02;
      credit_load_valid <= access_start && access_write && engine_page && access_address[7:0] == 8'h04;
      cal_entry_write <= access_start && access_write && entry_known;
      restart_valid <= access_start && access_write && client_known;
      for (int c = 0; c < 20; c++) begin
        restart_onehot[c] <= access_start && access_write && client_known && client == 5'(c);
        snapshot_request[c] <= read_now && snapshot_read && client == 5'(c);
      end
      waiting <= (waiting & ~snapshot_done) | (read_now & snapshot_read);
      access_done <= (access_start & ~(read_now & snapshot_read)) | (waiting & snapshot_done);
    end
  end

  always_ff @(posedge register_clk) begin
    if (access_start) begin
      write_value <= access_data;
      cal_entry_index <= access_address[INDEX_WIDTH-1:0];
      restart_client <= client;
    end
    if (read_now && !snapshot_read) begin
      access_read_data <= read_value;
      access_error <= read_error;
    end else if (waiting && snapshot_done) begin
      access_read_data <= snapshot_counters[0];
      access_error <= 1'b0;
    end else if (access_start) begin
      access_error <= 1'b0;
    end
  end

endmodule
