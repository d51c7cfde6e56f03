// =============================================================================
// mde_row_reducer.v  One carry-save level over a set of rows
// =============================================================================

module mde_row_reducer #(
  parameter integer ROWS  = 3,
  parameter integer WIDTH = 39
) (
  input  [ROWS*WIDTH-1:0]                   rows_in,
  output [(2*(ROWS/3)+(ROWS%3))*WIDTH-1:0] rows_out
);

  localparam integer GROUPS = ROWS / 3;
  localparam integer SPARE  = ROWS % 3;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
      mde_carry_save #(
        .WIDTH (WIDTH)
      ) u_carry_save (
        .a     (rows_in[(3*group+1)*WIDTH-1:(3*group)*WIDTH]),
        .b     (rows_in[(3*group+2)*WIDTH-1:(3*group+1)*WIDTH]),
        .c     (rows_in[(3*group+3)*WIDTH-1:(3*group+2)*WIDTH]),
        .sum   (rows_out[(2*group+1)*WIDTH-1:(2*group)*WIDTH]),
        .carry (rows_out[(2*group+2)*WIDTH-1:(2*group+1)*WIDTH])
      );
    end
    if (SPARE > 0) begin : gen_spare
      assign rows_out[(2*GROUPS+SPARE)*WIDTH-1:(2*GROUPS)*WIDTH] = rows_in[ROWS*WIDTH-1:(3*GROUPS)*WIDTH];
    end
  endgenerate

endmodule
