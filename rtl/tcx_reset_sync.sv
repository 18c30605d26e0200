module tcx_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset
);

  logic released;

  // Both edges of the reset input pass through the two flops, which have no
  // reset of their own, so the internal reset rises and falls only at clock
  // edges and reaches synchronous resets and clock gate enables in time.
  tcx_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (released)
  );

  assign reset = ~released & ~scan_mode;

endmodule
