// =============================================================================
// mde_log_lane.v  Logarithm and weight of one energy bin
// =============================================================================

module mde_log_lane (
  input             clk,
  input      [15:0] count,
  input             raw,
  output reg [15:0] word
);

  // ===========================================================================
  // Stage 1: leading one and normalized fraction
  // ===========================================================================

  wire        zero_upper8;
  wire        zero_upper4;
  wire        zero_upper2;
  wire        zero_upper1;
  wire [15:0] shifted8;
  wire [15:0] shifted4;
  wire [15:0] shifted2;
  wire [15:0] normalized;
  wire [3:0]  exponent;

  assign zero_upper8 = (count[15:8] == 8'd0);
  assign shifted8    = zero_upper8 ? {count[7:0], 8'd0} : count;
  assign zero_upper4 = (shifted8[15:12] == 4'd0);
  assign shifted4    = zero_upper4 ? {shifted8[11:0], 4'd0} : shifted8;
  assign zero_upper2 = (shifted4[15:14] == 2'd0);
  assign shifted2    = zero_upper2 ? {shifted4[13:0], 2'd0} : shifted4;
  assign zero_upper1 = ~shifted2[15];
  assign normalized  = zero_upper1 ? {shifted2[14:0], 1'b0} : shifted2;
  assign exponent    = ~{zero_upper8, zero_upper4, zero_upper2, zero_upper1};

  // A calibration word rides in the same register unchanged
  reg [15:0] stage_value;
  reg        stage_raw;

  always @(posedge clk) begin
    stage_value <= raw ? count : {3'b000, normalized[15], exponent, normalized[14:7]};
    stage_raw   <= raw;
  end

  // ===========================================================================
  // Stage 2: corrected level and weight code
  // ===========================================================================

  wire        stage_nonzero;
  wire [3:0]  stage_exponent;
  wire [7:0]  stage_fraction;
  reg  [4:0]  correction;
  wire [12:0] level_sum;
  wire [11:0] level;
  wire [3:0]  weight;

  assign stage_nonzero  = stage_value[12];
  assign stage_exponent = stage_value[11:8];
  assign stage_fraction = stage_value[7:0];

  // log2(1 + m) - m at the centre of each sixteenth
  always @(*) begin
    case (stage_fraction[7:4])
      4'd0:    correction = 5'd3;
      4'd1:    correction = 5'd9;
      4'd2:    correction = 5'd14;
      4'd3:    correction = 5'd17;
      4'd4:    correction = 5'd20;
      4'd5:    correction = 5'd21;
      4'd6:    correction = 5'd22;
      4'd7:    correction = 5'd22;
      4'd8:    correction = 5'd21;
      4'd9:    correction = 5'd20;
      4'd10:   correction = 5'd18;
      4'd11:   correction = 5'd16;
      4'd12:   correction = 5'd13;
      4'd13:   correction = 5'd10;
      4'd14:   correction = 5'd6;
      default: correction = 5'd2;
    endcase
  end

  assign level_sum = {1'b0, stage_exponent, stage_fraction} + {8'd0, correction};
  assign level     = ~stage_nonzero ? 12'd0 : level_sum[12] ? 12'hFFF : level_sum[11:0];
  assign weight    = ~stage_nonzero ? 4'd0 : (stage_exponent == 4'hF) ? 4'hF : stage_exponent + 4'd1;

  always @(posedge clk) begin
    word <= stage_raw ? stage_value : {weight, level};
  end

endmodule
