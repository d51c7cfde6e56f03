// =============================================================================
// mde_reset_stage.v  Reset synchronizer, scan bypass and register
// =============================================================================

module mde_reset_stage (
  input      clk,
  input      port_rst_n,
  input      scan_mode,
  output reg rst_n
);

  wire synchronized;

  mde_sync u_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (synchronized)
  );

  // Test mode takes the reset straight from the port
  always @(posedge clk) begin
    rst_n <= scan_mode ? port_rst_n : synchronized;
  end

endmodule
