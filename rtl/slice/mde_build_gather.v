// =============================================================================
// mde_build_gather.v  Sum of three products at the last arrival
// =============================================================================

// A product that arrives before the last one of its group is held for the
// sum. Arrival times are offsets from the pixel start, so the sum is loaded
// once per build period, one cycle after the last arrival.

module mde_build_gather #(
  parameter integer LANES    = 6,
  parameter integer PERIOD   = 19,
  parameter integer LANE0    = 0,
  parameter integer LANE1    = 0,
  parameter integer LANE2    = 0,
  parameter integer ARRIVAL0 = 0,
  parameter integer ARRIVAL1 = 0,
  parameter integer ARRIVAL2 = 0
) (
  input                   clk,
  input  [PERIOD-1:0]     at,
  input  [LANES*48-1:0]   product,
  output reg [49:0]       total
);

  localparam integer LATER = (ARRIVAL0 > ARRIVAL1) ? ARRIVAL0 : ARRIVAL1;
  localparam integer LAST  = (LATER > ARRIVAL2) ? LATER : ARRIVAL2;

  // Kogge-Stone sum of two 26-bit halves with carry in, because the default
  // adder mapping ripples and misses the clock at this width.
  function [25:0] add_half;
    input [24:0] first;
    input [24:0] second;
    input        carry_in;
    reg   [24:0] make;
    reg   [24:0] pass;
    integer      span;
    begin
      make = (first & second) | ((first ^ second) & {24'b0, carry_in});
      pass = first ^ second;
      for (span = 1; span < 25; span = span * 2) begin
        make = make | (pass & (make << span));
        pass = pass & ((pass << span) | ~({25{1'b1}} << span));
      end
      add_half = {make[24], first ^ second ^ {make[23:0], carry_in}};
    end
  endfunction

  wire [47:0] term0;
  wire [47:0] term1;
  wire [47:0] term2;

  // ---------------------------------------------------------------------------
  // Early terms
  // ---------------------------------------------------------------------------

  generate
    if (ARRIVAL0 < LAST) begin : g_hold0
      reg [47:0] held;
      always @(posedge clk)
        if (at[ARRIVAL0 % PERIOD])
          held <= product[LANE0*48 +: 48];
      assign term0 = held;
    end else begin : g_now0
      assign term0 = product[LANE0*48 +: 48];
    end

    if (ARRIVAL1 < LAST) begin : g_hold1
      reg [47:0] held;
      always @(posedge clk)
        if (at[ARRIVAL1 % PERIOD])
          held <= product[LANE1*48 +: 48];
      assign term1 = held;
    end else begin : g_now1
      assign term1 = product[LANE1*48 +: 48];
    end

    if (ARRIVAL2 < LAST) begin : g_hold2
      reg [47:0] held;
      always @(posedge clk)
        if (at[ARRIVAL2 % PERIOD])
          held <= product[LANE2*48 +: 48];
      assign term2 = held;
    end else begin : g_now2
      assign term2 = product[LANE2*48 +: 48];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  // The carry-save pair and the low half of the sum are registered at the
  // last arrival, and the high half is added in the next cycle, so the total
  // is loaded one cycle after LAST.

  wire [49:0] wide0 = {{2{term0[47]}}, term0};
  wire [49:0] wide1 = {{2{term1[47]}}, term1};
  wire [49:0] wide2 = {{2{term2[47]}}, term2};
  wire [49:0] partial = wide0 ^ wide1 ^ wide2;
  wire [49:0] carry = {(wide0[48:0] & wide1[48:0]) | (wide0[48:0] & wide2[48:0]) | (wide1[48:0] & wide2[48:0]), 1'b0};
  wire [25:0] low = add_half(partial[24:0], carry[24:0], 1'b0);

  reg  [24:0] low_sum;
  reg         low_carry;
  reg  [24:0] high_partial;
  reg  [24:0] high_carry;

  always @(posedge clk) begin
    low_sum <= low[24:0];
    low_carry <= low[25];
    high_partial <= partial[49:25];
    high_carry <= carry[49:25];
  end

  wire [25:0] high = add_half(high_partial, high_carry, low_carry);

  always @(posedge clk)
    if (at[(LAST + 1) % PERIOD])
      total <= {high[24:0], low_sum};

endmodule
