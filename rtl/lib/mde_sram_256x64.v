// =============================================================================
// mde_sram_256x64.v  Single-port SRAM, 256 words of 64 bits
// =============================================================================

module mde_sram_256x64 (
  input          clk,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [63:0]  write_data,
  output [63:0]  read_data
);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
