// =============================================================================
// mde_build_msb.v  Leading-one position, balanced tree
// =============================================================================

// bitlen(value) is found as msb + 1 when found is set, and 0 otherwise.

module mde_build_msb #(
  parameter integer WIDTH = 36,
  parameter integer INDEX_WIDTH = 6
) (
  input  [WIDTH-1:0]       value,
  output                   found,
  output [INDEX_WIDTH-1:0] msb
);

  localparam integer SPAN = 1 << INDEX_WIDTH;
  localparam integer NODES = 2 * SPAN - 1;

  // level l starts at node 2*SPAN - (2*SPAN >> l)
  wire [NODES-1:0]             any;
  wire [NODES*INDEX_WIDTH-1:0] position;

  genvar level;
  genvar node;

  generate
    for (node = 0; node < SPAN; node = node + 1) begin : g_leaf
      if (node < WIDTH) begin : g_bit
        assign any[node] = value[node];
      end else begin : g_pad
        assign any[node] = 1'b0;
      end
      assign position[node*INDEX_WIDTH +: INDEX_WIDTH] = {INDEX_WIDTH{1'b0}};
    end

    for (level = 1; level <= INDEX_WIDTH; level = level + 1) begin : g_level
      localparam integer BASE = 2 * SPAN - ((2 * SPAN) >> level);
      localparam integer CHILD = 2 * SPAN - ((2 * SPAN) >> (level - 1));
      for (node = 0; node < (SPAN >> level); node = node + 1) begin : g_node
        wire                   high_any = any[CHILD + 2*node + 1];
        wire                   low_any = any[CHILD + 2*node];
        wire [INDEX_WIDTH-1:0] high_position = position[(CHILD + 2*node + 1)*INDEX_WIDTH +: INDEX_WIDTH];
        wire [INDEX_WIDTH-1:0] low_position = position[(CHILD + 2*node)*INDEX_WIDTH +: INDEX_WIDTH];
        wire [INDEX_WIDTH-1:0] chosen = high_any ? high_position : low_position;
        wire [INDEX_WIDTH-1:0] half = {{(INDEX_WIDTH-1){1'b0}}, high_any} << (level - 1);
        assign any[BASE + node] = high_any | low_any;
        assign position[(BASE + node)*INDEX_WIDTH +: INDEX_WIDTH] = chosen | half;
      end
    end
  endgenerate

  assign found = any[NODES-1];
  assign msb = position[(NODES-1)*INDEX_WIDTH +: INDEX_WIDTH];

endmodule
