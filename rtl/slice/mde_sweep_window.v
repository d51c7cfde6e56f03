// =============================================================================
// mde_sweep_window.v  Neighbor window, capture buffer and neighbor sums
// =============================================================================

module mde_sweep_window #(
  parameter integer CAPTURE = 16
) (
  input                    clk,
  input                    rst,
  input                    scan_en,
  input                    scan_mode,

  // Read stage
  input                    read_issue,
  input                    read_shift,
  input                    read_captured,
  input  [CAPTURE-1:0]     read_capture_select,
  input  [62:0]            spine_value,
  input  [62:0]            channel_value,

  // Issue stage
  input  [3:0]             row,
  input  [3:0]             column,
  input  [62:0]            stream_data,
  output [68:0]            neighbor_sum,

  // Capture of the first new estimates of a half-sweep
  input                    capture_write,
  input  [6:0]             capture_index,
  input  [62:0]            capture_data
);

  // ===========================================================================
  // Issue-stage controls
  // ===========================================================================

  reg        shift;
  reg        captured;
  reg [62:0] capture_out;
  reg [62:0] spine_shadow;
  reg [62:0] channel_shadow;

  always @(posedge clk) begin
    if (rst) begin
      shift <= 1'b0;
      captured <= 1'b0;
    end
    else begin
      shift <= read_shift;
      captured <= read_captured;
    end
  end

  // ===========================================================================
  // Capture buffer
  // ===========================================================================

  // Entries are held inverted. The kit's flip-flops only have an inverted
  // output, so the one-hot lookup then reads them without an inverter on
  // every bit.
  reg  [62:0] capture_n [0:CAPTURE-1];
  reg  [62:0] capture_value;
  integer     position;

  genvar entry;

  generate
    for (entry = 0; entry < CAPTURE; entry = entry + 1) begin : g_capture
      wire entry_clk;

      mde_clock_gate u_gate (
        .clk       (clk),
        .enable    ((capture_write & (capture_index == entry)) | scan_mode),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        capture_n[entry] <= ~capture_data;
      end
    end
  endgenerate

  always @(*) begin
    capture_value = 63'd0;
    for (position = 0; position < CAPTURE; position = position + 1)
      capture_value = capture_value | ({63{read_capture_select[position]}} & ~capture_n[position]);
  end

  // Seam shadows are taken one cycle before the issue. The neighbor's new
  // value of the same position arrives well after the issue.
  always @(posedge clk) begin
    if (read_shift & read_captured)
      capture_out <= capture_value;
    if (read_issue) begin
      spine_shadow <= spine_value;
      channel_shadow <= channel_value;
    end
  end

  // ===========================================================================
  // Window
  // ===========================================================================

  // Entry 8 is the updated pixel's own position in the other color's order,
  // entries 0 and 16 are a row above and below. Odd entries are held
  // inverted, so each stage loads the inverted output of the next one and
  // the shift needs no inverters.
  reg  [62:0] window_held [0:16];
  wire [62:0] window [0:16];
  wire        window_clk;

  mde_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift | scan_mode),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always @(posedge window_clk) begin
    for (position = 0; position < 16; position = position + 1)
      window_held[position] <= ~window_held[position + 1];
    window_held[16] <= captured ? capture_out : stream_data;
  end

  generate
    for (entry = 0; entry < 17; entry = entry + 1) begin : g_window
      if (entry % 2 == 1) begin : g_inverted
        assign window[entry] = ~window_held[entry];
      end else begin : g_true
        assign window[entry] = window_held[entry];
      end
    end
  endgenerate

  // ===========================================================================
  // Neighbor sums
  // ===========================================================================

  wire        odd_column;
  wire [62:0] north;
  wire [62:0] south;
  wire [62:0] west;
  wire [62:0] east;

  assign odd_column = column[0];
  assign north      = (row != 4'd0) ? window[0] : 63'd0;
  assign south      = (row != 4'd15) ? window[16] : channel_shadow;
  assign west       = (column == 4'd0) ? 63'd0 : odd_column ? window[8] : window[7];
  assign east       = (column == 4'd15) ? spine_shadow : odd_column ? window[9] : window[8];

  genvar basis;

  generate
    for (basis = 0; basis < 3; basis = basis + 1) begin : g_sum
      wire [20:0] north_value = north[21*basis +: 21];
      wire [20:0] south_value = south[21*basis +: 21];
      wire [20:0] west_value  = west[21*basis +: 21];
      wire [20:0] east_value  = east[21*basis +: 21];

      wire [22:0] north_wide = {{2{north_value[20]}}, north_value};
      wire [22:0] south_wide = {{2{south_value[20]}}, south_value};
      wire [22:0] west_wide  = {{2{west_value[20]}}, west_value};
      wire [22:0] east_wide  = {{2{east_value[20]}}, east_value};

      // four operands to two by carry-save steps
      wire [22:0] first_sum   = north_wide ^ south_wide ^ west_wide;
      wire [22:0] first_carry = {(north_wide[21:0] & south_wide[21:0]) | (north_wide[21:0] & west_wide[21:0])
                                 | (south_wide[21:0] & west_wide[21:0]), 1'b0};
      wire [22:0] final_sum   = first_sum ^ first_carry ^ east_wide;
      wire [22:0] final_carry = {(first_sum[21:0] & first_carry[21:0]) | (first_sum[21:0] & east_wide[21:0])
                                 | (first_carry[21:0] & east_wide[21:0]), 1'b0};

      assign neighbor_sum[23*basis +: 23] = final_sum + final_carry;
    end
  endgenerate

endmodule
