// =============================================================================
// mde_sweep_lanes.v  Update records and multiplier operand selection
// =============================================================================

module mde_sweep_lanes #(
  parameter integer LANES  = 6,
  parameter integer PERIOD = 3
) (
  input                      clk,
  input                      scan_en,
  input                      scan_mode,

  // Issue stage
  input                      load,
  input                      load_slot,
  input      [68:0]          neighbor_sum,
  input      [125:0]         coefficients,

  // Lane stage
  input      [3:0]           step,
  input                      slot,
  output reg [LANES*24-1:0]  mult_a,
  output reg [LANES*24-1:0]  mult_b
);

  // ===========================================================================
  // Product order
  // ===========================================================================

  // Product k of an update is K(k/3, k%3) * s(k%3). K is symmetric and held
  // as K00, K01, K02, K11, K12, K22.
  function integer coefficient_of;
    input integer k;
    begin
      case (k)
        0:       coefficient_of = 0;
        1:       coefficient_of = 1;
        2:       coefficient_of = 2;
        3:       coefficient_of = 1;
        4:       coefficient_of = 3;
        5:       coefficient_of = 4;
        6:       coefficient_of = 2;
        7:       coefficient_of = 4;
        default: coefficient_of = 5;
      endcase
    end
  endfunction

  function integer phase_of;
    input integer step_value;
    begin
      phase_of = (step_value * LANES) % 9;
    end
  endfunction

  // ===========================================================================
  // Update records
  // ===========================================================================

  reg [125:0] record_k [0:1];
  reg [68:0]  record_s [0:1];

  genvar record;

  generate
    for (record = 0; record < 2; record = record + 1) begin : g_record
      wire record_clk;

      mde_clock_gate u_gate (
        .clk       (clk),
        .enable    ((load & (load_slot == record)) | scan_mode),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
      );

      always @(posedge record_clk) begin
        record_k[record] <= coefficients;
        record_s[record] <= neighbor_sum;
      end
    end
  endgenerate

  // ===========================================================================
  // Operand selection
  // ===========================================================================

  // Lane l carries product (phase + l) of the oldest update, or of the next
  // one once that passes 8.
  wire [125:0] oldest_k = record_k[slot];
  wire [125:0] newest_k = record_k[~slot];
  wire [68:0]  oldest_s = record_s[slot];
  wire [68:0]  newest_s = record_s[~slot];

  genvar lane;
  genvar n;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [21*PERIOD-1:0] candidate_a;
      wire [23*PERIOD-1:0] candidate_b;
      reg  [20:0] operand_a;
      reg  [22:0] operand_b;
      integer     select;

      for (n = 0; n < PERIOD; n = n + 1) begin : g_phase
        localparam integer POSITION    = phase_of(n) + lane;
        localparam integer NEXT        = (POSITION >= 9) ? 1 : 0;
        localparam integer K           = POSITION - 9 * NEXT;
        localparam integer COEFFICIENT = coefficient_of(K);
        localparam integer SUM         = K % 3;

        assign candidate_a[21*n +: 21] = NEXT ? newest_k[21*COEFFICIENT +: 21] : oldest_k[21*COEFFICIENT +: 21];
        assign candidate_b[23*n +: 23] = NEXT ? newest_s[23*SUM +: 23] : oldest_s[23*SUM +: 23];
      end

      always @(*) begin
        operand_a = candidate_a[20:0];
        operand_b = candidate_b[22:0];
        for (select = 1; select < PERIOD; select = select + 1) begin
          if (step == select) begin
            operand_a = candidate_a[21*select +: 21];
            operand_b = candidate_b[23*select +: 23];
          end
        end
      end

      always @(*) begin
        mult_a[lane*24 +: 24] = {{3{operand_a[20]}}, operand_a};
        mult_b[lane*24 +: 24] = {operand_b[22], operand_b};
      end
    end
  endgenerate

endmodule
