// =============================================================================
// mde_recip_seed.v  Reciprocal seed table, u2.21
// =============================================================================

module mde_recip_seed (
  input      [3:0]  index,
  output reg [23:0] seed
);

  always @(*) begin
    case (index)
      4'd0:    seed = 24'd4067204;
      4'd1:    seed = 24'd3834792;
      4'd2:    seed = 24'd3627506;
      4'd3:    seed = 24'd3441480;
      4'd4:    seed = 24'd3273603;
      4'd5:    seed = 24'd3121343;
      4'd6:    seed = 24'd2982616;
      4'd7:    seed = 24'd2855696;
      4'd8:    seed = 24'd2739137;
      4'd9:    seed = 24'd2631720;
      4'd10:   seed = 24'd2532410;
      4'd11:   seed = 24'd2440322;
      4'd12:   seed = 24'd2354697;
      4'd13:   seed = 24'd2274877;
      4'd14:   seed = 24'd2200291;
      default: seed = 24'd2130440;
    endcase
  end

endmodule
