module tcx_ingress_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [319:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [319:0] read_data
);

  for (genvar i = 0; i < 5; i++) begin : g_ram
    tcx_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*i +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64])
    );
  end

endmodule
