module tcx_reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic reset,
  output logic reset_early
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

  generate
    if (DELAY == 0) begin : g_direct
      assign reset = ~released & ~scan_mode;
      assign reset_early = reset;
    end else begin : g_delayed
      logic [DELAY-1:0] delayed;
      logic             delay_enable;
      logic             delay_clk;

      // The reset follows the synchronizer by DELAY cycles, and the early
      // copy rises at once, so that the other domain can see a reset coming
      // before it takes effect. The line shifts only while it changes.
      assign delay_enable = ~released | ~&delayed;

      tcx_clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (delay_enable),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        delayed <= {delayed[DELAY-2:0], released};
      end

      assign reset = ~delayed[DELAY-1] & ~scan_mode;
      assign reset_early = ~(released & &delayed) & ~scan_mode;
    end
  endgenerate

endmodule
