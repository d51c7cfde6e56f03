// =============================================================================
// mde_arc_stage.v  One register stage of one archive bus half
// =============================================================================

module mde_arc_stage #(
  parameter integer WIDTH = 256
) (
  input                  clk,
  input      [WIDTH-1:0] data_in,
  input                  valid_in,
  output reg [WIDTH-1:0] data_out,
  output reg             valid_out
);

  // No reset, because the bus belongs to its owner and flushes in four cycles
  always @(posedge clk) begin
    data_out  <= data_in;
    valid_out <= valid_in;
  end

endmodule
