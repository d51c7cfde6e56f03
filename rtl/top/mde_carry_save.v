// =============================================================================
// mde_carry_save.v  Three-to-two compressor on whole rows
// =============================================================================

module mde_carry_save #(
  parameter integer WIDTH = 39
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
