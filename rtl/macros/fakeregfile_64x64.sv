module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // test preset, +regfile_preset=<part of the instance path>,<time in ns>,<address>,<hex word>
  logic        preset_wanted = 1'b0;
  logic        preset_done = 1'b0;
  realtime     preset_time;
  logic [5:0]  preset_address;
  logic [63:0] preset_data;

  initial begin
    string text;
    string part;
    string path;
    int    ns;
    int    address;
    path = $sformatf("%m");
    if ($value$plusargs("regfile_preset=%s", text)) begin
      for (int i = 0; i < text.len(); i++) if (text[i] == ",") text[i] = " ";
      if ($sscanf(text, "%s %d %d %h", part, ns, address, preset_data) == 4) begin
        for (int i = 0; i + part.len() <= path.len(); i++)
          if (path.substr(i, i + part.len() - 1) == part) preset_wanted = 1'b1;
        preset_time = ns * 1ns;
        preset_address = 6'(address);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (preset_wanted && !preset_done && $realtime >= preset_time) begin
      memory[preset_address] <= preset_data;
      preset_done <= 1'b1;
      $display("%m: word %0d preset to %h", preset_address, preset_data);
    end
  end

  // both ports share one clock in this design, so a write to the read
  // address in the same cycle is a collision and returns unknown data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
