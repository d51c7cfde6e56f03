// =============================================================================
// mde_sweep_accumulate.v  Product sums of the sweep updates
// =============================================================================

module mde_sweep_accumulate #(
  parameter integer LANES  = 6,
  parameter integer PERIOD = 3
) (
  input                      clk,
  input                      rst,
  input                      active,
  input      [3:0]           step,
  input      [LANES*48-1:0]  product,
  output                     update_ending,
  output reg [134:0]         update_sum
);

  function integer phase_of;
    input integer step_value;
    begin
      phase_of = (step_value * LANES) % 9;
    end
  endfunction

  // ===========================================================================
  // Products in update order
  // ===========================================================================

  // Product k sits on lane (k - phase) mod 9. It belongs to the oldest update
  // when k >= phase, else to the next one.
  wire [44:0] oldest [0:8];
  wire [44:0] next [0:8];
  reg         finishing;
  integer     select;

  always @(*) begin
    finishing = 1'b0;
    for (select = 0; select < PERIOD; select = select + 1) begin
      if (step == select)
        finishing = (phase_of(select) >= 9 - LANES);
    end
  end

  genvar k;
  genvar n;

  generate
    for (k = 0; k < 9; k = k + 1) begin : g_product
      wire [45*PERIOD-1:0] oldest_candidate;
      wire [45*PERIOD-1:0] next_candidate;
      reg  [44:0] oldest_value;
      reg  [44:0] next_value;
      integer     phase_index;

      for (n = 0; n < PERIOD; n = n + 1) begin : g_phase
        localparam integer LANE    = (k - phase_of(n) + 9) % 9;
        localparam integer PRESENT = (LANE < LANES) ? 1 : 0;
        localparam integer OLDEST  = (k >= phase_of(n)) ? 1 : 0;
        localparam integer SOURCE  = PRESENT ? LANE : 0;

        wire [44:0] value = {product[SOURCE*48 + 43], product[SOURCE*48 +: 44]};

        assign oldest_candidate[45*n +: 45] = (PRESENT && OLDEST) ? value : 45'd0;
        assign next_candidate[45*n +: 45] = (PRESENT && !OLDEST) ? value : 45'd0;
      end

      always @(*) begin
        oldest_value = oldest_candidate[44:0];
        next_value = next_candidate[44:0];
        for (phase_index = 1; phase_index < PERIOD; phase_index = phase_index + 1) begin
          if (step == phase_index) begin
            oldest_value = oldest_candidate[45*phase_index +: 45];
            next_value = next_candidate[45*phase_index +: 45];
          end
        end
      end

      assign oldest[k] = oldest_value;
      assign next[k] = next_value;
    end
  endgenerate

  // ===========================================================================
  // Row sums
  // ===========================================================================

  reg  [44:0] oldest_row [0:2];
  reg  [44:0] next_row [0:2];
  reg         row_active;
  reg         row_finishing;

  always @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      row_finishing <= 1'b0;
    end
    else begin
      row_active <= active;
      row_finishing <= update_ending;
    end
  end

  assign update_ending = active & finishing;

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // One set of sums serves the oldest update; the products of the next update
  // in a finishing cycle start the following set.
  reg  [44:0] partial [0:2];
  wire [44:0] total [0:2];

  genvar row;

  generate
    for (row = 0; row < 3; row = row + 1) begin : g_row
      assign total[row] = partial[row] + oldest_row[row];

      always @(posedge clk) begin
        oldest_row[row] <= oldest[3*row] + oldest[3*row + 1] + oldest[3*row + 2];
        next_row[row] <= next[3*row] + next[3*row + 1] + next[3*row + 2];
      end

      always @(posedge clk) begin
        if (~row_active)
          partial[row] <= 45'd0;
        else if (row_finishing)
          partial[row] <= next_row[row];
        else
          partial[row] <= total[row];
        if (row_finishing)
          update_sum[45*row +: 45] <= total[row];
      end
    end
  endgenerate

endmodule
