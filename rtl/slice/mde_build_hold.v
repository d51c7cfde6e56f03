// =============================================================================
// mde_build_hold.v  Per-pixel value carried across build periods
// =============================================================================

// Copy k holds the value of the pixel loaded k periods earlier. Copies that
// nothing reads are removed by synthesis.

module mde_build_hold #(
  parameter integer WIDTH = 24,
  parameter integer DEPTH = 4
) (
  input                    clk,
  input                    load,
  input  [WIDTH-1:0]       value,
  output [DEPTH*WIDTH-1:0] copies
);

  reg [WIDTH-1:0] copy [0:DEPTH-1];

  integer k;

  always @(posedge clk) begin
    if (load) begin
      copy[0] <= value;
      for (k = 1; k < DEPTH; k = k + 1)
        copy[k] <= copy[k-1];
    end
  end

  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_copy
      assign copies[index*WIDTH +: WIDTH] = copy[index];
    end
  endgenerate

endmodule
