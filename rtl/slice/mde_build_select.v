// =============================================================================
// mde_build_select.v  One-hot AND-OR selector
// =============================================================================

module mde_build_select #(
  parameter integer WIDTH = 24,
  parameter integer COUNT = 4
) (
  input  [COUNT-1:0]       select,
  input  [COUNT*WIDTH-1:0] data,
  output [WIDTH-1:0]       result
);

  genvar bit_index;
  genvar entry;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      wire [COUNT-1:0] column;
      for (entry = 0; entry < COUNT; entry = entry + 1) begin : g_entry
        assign column[entry] = select[entry] & data[entry*WIDTH + bit_index];
      end
      assign result[bit_index] = |column;
    end
  endgenerate

endmodule
