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
  output reg [77:0]          update_sum
);

  function integer phase_of;
    input integer step_value;
    begin
      phase_of = (step_value * LANES) % 9;
    end
  endfunction

  // ===========================================================================
  // Finishing cycles
  // ===========================================================================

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
  genvar row;

  assign update_ending = active & finishing;

  generate
    if (LANES == 6) begin : g_grouped

      // =======================================================================
      // Row sums by lane group
      // =======================================================================

      // With six lanes the phases are 0, 6 and 3, so lanes 0 to 2 and lanes 3
      // to 5 always carry one whole row of one update each. Each row is then
      // summed once and routed to its update, never accumulated. Rounding
      // reads bits 44 to 19 of a row sum, so only those are kept.
      reg  [25:0] first_group;
      reg  [25:0] second_group;
      reg  [1:0]  row_step;

      always @(posedge clk)
        row_step <= step[1:0];

      for (k = 0; k < 2; k = k + 1) begin : g_group
        wire [44:0] first  = {product[3*k*48 + 43],       product[3*k*48 +: 44]};
        wire [44:0] second = {product[(3*k + 1)*48 + 43], product[(3*k + 1)*48 +: 44]};
        wire [44:0] third  = {product[(3*k + 2)*48 + 43], product[(3*k + 2)*48 +: 44]};
        wire [44:0] partial = first ^ second ^ third;
        wire [44:0] carry   = {(first[43:0] & second[43:0]) | (first[43:0] & third[43:0])
                               | (second[43:0] & third[43:0]), 1'b0};
        wire [44:0] total   = partial + carry;

        if (k == 0) begin : g_first
          always @(posedge clk)
            first_group <= total[44:19];
        end else begin : g_second
          always @(posedge clk)
            second_group <= total[44:19];
        end
      end

      // =======================================================================
      // Rows of the oldest and the next update
      // =======================================================================

      // Step 0 brings rows 0 and 1 of the oldest update, step 1 its row 2 and
      // row 0 of the next one, step 2 rows 1 and 2 of that one. Steps 1 and 2
      // finish an update, and the sum is read in the cycle after it is
      // loaded, so each held row is also read in the cycle after its load.
      reg  [25:0] held_first_row;
      reg  [25:0] held_second_row;

      always @(posedge clk) begin
        held_first_row <= (row_step == 2'd0) ? first_group : second_group;
        held_second_row <= second_group;
        update_sum[25:0] <= held_first_row;
        update_sum[51:26] <= (row_step == 2'd2) ? first_group : held_second_row;
        update_sum[77:52] <= (row_step == 2'd1) ? first_group : second_group;
      end

    end else begin : g_scattered

      // =======================================================================
      // Products in update order
      // =======================================================================

      // Product k sits on lane (k - phase) mod 9. It belongs to the oldest
      // update when k >= phase, else to the next one.
      wire [44:0] oldest [0:8];
      wire [44:0] next [0:8];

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

      // =======================================================================
      // Row sums
      // =======================================================================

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

      // =======================================================================
      // Accumulators
      // =======================================================================

      // One set of sums serves the oldest update. The products of the next
      // update in a finishing cycle start the following set.
      reg  [44:0] partial [0:2];
      wire [44:0] total [0:2];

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
            update_sum[26*row +: 26] <= total[row][44:19];
        end
      end

    end
  endgenerate

endmodule
