// =============================================================================
// mde_map_former.v  Estimate drain, map values and map stream
// =============================================================================

module mde_map_former (
  input             clk,
  input             rst_n,
  input             scan_en,

  // Sequencer
  input             drain_start,
  input             drain_bank,
  output reg        drain_done,

  // Configuration copy
  input      [15:0] config_water,
  input      [15:0] config_calcium,
  input      [15:0] config_threshold,

  // Estimate reads, slice order nw, ne, sw, se
  output reg [3:0]  res_rd,
  output reg [7:0]  res_addr,
  output reg        res_bank,
  input      [62:0] res_data_nw,
  input      [62:0] res_data_ne,
  input      [62:0] res_data_sw,
  input      [62:0] res_data_se,

  // Map stream
  output     [63:0] m_axis_map_tdata,
  output            m_axis_map_tvalid,
  input             m_axis_map_tready,
  output reg        m_axis_map_tlast,
  output reg        m_axis_map_tuser,
  output            frame_sent
);

  localparam [3:0] QUEUE_DEPTH = 4'd8;

  // ===========================================================================
  // Coefficient copy at drain start
  // ===========================================================================

  wire       coefficient_clk;
  reg [15:0] water;
  reg [15:0] calcium;
  reg [15:0] threshold;

  mde_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (drain_start),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always @(posedge coefficient_clk) begin
    water     <= config_water;
    calcium   <= config_calcium;
    threshold <= config_threshold;
  end

  // ===========================================================================
  // Read issue in global raster order
  // ===========================================================================

  reg       draining;
  reg       reads_issued;
  reg [9:0] read_index;
  reg [3:0] issue_count;
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg       read_valid;
  reg [1:0] read_slice;
  reg       read_last;

  wire       issue;
  wire       pop;
  wire [3:0] reserved;
  wire       last_written;
  wire       south;
  wire       east;
  wire [3:0] local_row;
  wire [3:0] local_column;

  // Reserved counts the words in flight and in the queue, so reads stop when
  // it fills.
  assign reserved      = issue_count - read_pointer;
  assign issue         = draining & ~reads_issued & (reserved < QUEUE_DEPTH);
  assign south         = read_index[9];
  assign east          = read_index[4];
  assign local_row     = south ? ~read_index[8:5] : read_index[8:5];
  assign local_column  = east ? ~read_index[3:0] : read_index[3:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      reads_issued <= 1'b0;
      read_index   <= 10'd0;
      issue_count  <= 4'd0;
      res_rd       <= 4'h0;
      read_valid   <= 1'b0;
      drain_done   <= 1'b0;
    end else begin
      if (drain_start) begin
        draining     <= 1'b1;
        reads_issued <= 1'b0;
        read_index   <= 10'd0;
      end else if (last_written) begin
        draining <= 1'b0;
      end else if (issue) begin
        read_index   <= read_index + 10'd1;
        reads_issued <= (read_index == 10'd1023);
      end
      if (issue) begin
        issue_count <= issue_count + 4'd1;
      end
      res_rd     <= {4{issue}} & (4'b0001 << {south, east});
      read_valid <= issue;
      drain_done <= last_written;
    end
  end

  always @(posedge clk) begin
    res_addr   <= {local_row, local_column};
    read_slice <= {south, east};
    read_last  <= (read_index == 10'd1023);
    if (drain_start) begin
      res_bank <= drain_bank;
    end
  end

  // ===========================================================================
  // Read latency of three cycles
  // ===========================================================================

  reg [2:0] return_valid;
  reg [1:0] return_slice [0:2];
  reg [2:0] return_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};
    end
  end

  always @(posedge clk) begin
    return_slice[0] <= read_slice;
    return_slice[1] <= return_slice[0];
    return_slice[2] <= return_slice[1];
    return_last     <= {return_last[1:0], read_last};
  end

  // ===========================================================================
  // Estimate capture
  // ===========================================================================

  reg        estimate_valid;
  reg        estimate_last;
  reg [62:0] estimate;

  always @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= return_valid[2];
    end
  end

  always @(posedge clk) begin
    estimate_last <= return_last[2];
    if (return_valid[2]) begin
      case (return_slice[2])
        2'd0:    estimate <= res_data_nw;
        2'd1:    estimate <= res_data_ne;
        2'd2:    estimate <= res_data_sw;
        default: estimate <= res_data_se;
      endcase
    end
  end

  // ===========================================================================
  // Product rows, one per coefficient bit
  // ===========================================================================

  // Every sum stays in carry-save form until the final add, which is split
  // over four stages because a mapped carry chain costs about 45 ps a bit.

  localparam integer WIDTH = 39;
  localparam integer ROWS  = 33;

  wire [WIDTH-1:0]      water_biased;
  wire [WIDTH-1:0]      calcium_biased;
  wire [ROWS*WIDTH-1:0] product_rows;
  reg  [WIDTH-1:0]      offset_row;

  // Each estimate enters with its sign bit inverted, which adds 2^20 and makes
  // it unsigned, so no row carries sign-extension bits and no estimate bit
  // drives more than one gate a row. The sign bit of each coefficient
  // subtracts its row, as inverted row plus one.
  assign water_biased   = {18'd0, ~estimate[20], estimate[19:0]};
  assign calcium_biased = {18'd0, ~estimate[41], estimate[40:21]};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : gen_rows
      assign product_rows[(bit_index+1)*WIDTH-1:bit_index*WIDTH]       = {WIDTH{water[bit_index]}} & (water_biased << bit_index);
      assign product_rows[(bit_index+17)*WIDTH-1:(bit_index+16)*WIDTH] = {WIDTH{calcium[bit_index]}} & (calcium_biased << bit_index);
    end
  endgenerate

  assign product_rows[16*WIDTH-1:15*WIDTH] = {WIDTH{water[15]}} & {3'd0, ~water_biased[20:0], 15'd0};
  assign product_rows[32*WIDTH-1:31*WIDTH] = {WIDTH{calcium[15]}} & {3'd0, ~calcium_biased[20:0], 15'd0};
  assign product_rows[33*WIDTH-1:32*WIDTH] = offset_row;

  // The offset row holds what the other rows leave out of the sum, modulo
  // 2^39: the rounding constant, less each coefficient taken unsigned times
  // 2^20, plus 2^15 for each negative coefficient. The coefficients change only
  // at a drain start, at least five cycles before the first estimate of the
  // drain reaches the rows, so the row is registered from them.
  always @(posedge clk) begin
    offset_row <= 39'd8192 + {23'd0, water[15], 15'd0} + {23'd0, calcium[15], 15'd0}
                - {3'd0, water, 20'd0} - {3'd0, calcium, 20'd0};
  end

  // ===========================================================================
  // Carry-save reduction, 33 rows to 7, then 7 to 2
  // ===========================================================================

  wire [22*WIDTH-1:0] reduced22;
  wire [15*WIDTH-1:0] reduced15;
  wire [10*WIDTH-1:0] reduced10;
  wire [7*WIDTH-1:0]  reduced7;
  reg  [7*WIDTH-1:0]  partial_rows;
  wire [5*WIDTH-1:0]  reduced5;
  wire [4*WIDTH-1:0]  reduced4;
  wire [3*WIDTH-1:0]  reduced3;
  wire [2*WIDTH-1:0]  reduced2;

  mde_row_reducer #(.ROWS(33), .WIDTH(WIDTH)) u_reduce33 (.rows_in(product_rows), .rows_out(reduced22));
  mde_row_reducer #(.ROWS(22), .WIDTH(WIDTH)) u_reduce22 (.rows_in(reduced22), .rows_out(reduced15));
  mde_row_reducer #(.ROWS(15), .WIDTH(WIDTH)) u_reduce15 (.rows_in(reduced15), .rows_out(reduced10));
  mde_row_reducer #(.ROWS(10), .WIDTH(WIDTH)) u_reduce10 (.rows_in(reduced10), .rows_out(reduced7));
  mde_row_reducer #(.ROWS(7),  .WIDTH(WIDTH)) u_reduce7  (.rows_in(partial_rows), .rows_out(reduced5));
  mde_row_reducer #(.ROWS(5),  .WIDTH(WIDTH)) u_reduce5  (.rows_in(reduced5), .rows_out(reduced4));
  mde_row_reducer #(.ROWS(4),  .WIDTH(WIDTH)) u_reduce4  (.rows_in(reduced4), .rows_out(reduced3));
  mde_row_reducer #(.ROWS(3),  .WIDTH(WIDTH)) u_reduce3  (.rows_in(reduced3), .rows_out(reduced2));

  // ===========================================================================
  // K-edge flag, compared in two halves
  // ===========================================================================

  wire signed [10:0] kedge_high;
  wire signed [10:0] threshold_high;
  wire        [9:0]  kedge_low;
  wire        [9:0]  threshold_low;

  assign kedge_high     = estimate[62:52];
  assign threshold_high = threshold[15:5];
  assign kedge_low      = estimate[51:42];
  assign threshold_low  = {threshold[4:0], 5'd0};

  // ===========================================================================
  // Arithmetic pipeline
  // ===========================================================================

  reg [5:0]   stage_valid;
  reg [5:0]   stage_last;
  reg [20:0]  kedge_delay [0:5];
  reg         high_greater;
  reg         high_equal;
  reg         low_greater;
  reg [4:0]   flag_delay;
  reg [2*WIDTH-1:0] sum_rows;
  reg [14:0]  carry_low;
  reg [24:0]  upper_first;
  reg [24:0]  upper_second;
  reg [9:0]   segment_one;
  reg [15:0]  remain_first;
  reg [15:0]  remain_second;
  reg [8:0]   result_one;
  reg [8:0]   segment_two;
  reg [7:0]   last_first;
  reg [7:0]   last_second;
  reg [8:0]   result_low;
  reg [7:0]   result_two;
  reg [7:0]   result_three;

  wire [WIDTH-1:0] sum_first;
  wire [WIDTH-1:0] sum_second;

  assign sum_first  = sum_rows[WIDTH-1:0];
  assign sum_second = sum_rows[2*WIDTH-1:WIDTH];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[4:0], estimate_valid};
    end
  end

  integer step;

  always @(posedge clk) begin
    stage_last     <= {stage_last[4:0], estimate_last};
    kedge_delay[0] <= estimate[62:42];
    for (step = 1; step < 6; step = step + 1) begin
      kedge_delay[step] <= kedge_delay[step-1];
    end

    // Rows and flag halves
    partial_rows <= reduced7;
    high_greater <= (kedge_high > threshold_high);
    high_equal   <= (kedge_high == threshold_high);
    low_greater  <= (kedge_low > threshold_low);

    // Two rows
    sum_rows      <= reduced2;
    flag_delay    <= {flag_delay[3:0], high_greater | (high_equal & low_greater)};

    // Carry out of the fourteen bits below the result
    carry_low    <= {1'b0, sum_first[13:0]} + {1'b0, sum_second[13:0]};
    upper_first  <= sum_first[38:14];
    upper_second <= sum_second[38:14];

    // Result bits 22 to 14
    segment_one   <= {1'b0, upper_first[8:0]} + {1'b0, upper_second[8:0]} + {9'd0, carry_low[14]};
    remain_first  <= upper_first[24:9];
    remain_second <= upper_second[24:9];

    // Result bits 30 to 23
    result_one  <= segment_one[8:0];
    segment_two <= {1'b0, remain_first[7:0]} + {1'b0, remain_second[7:0]} + {8'd0, segment_one[9]};
    last_first  <= remain_first[15:8];
    last_second <= remain_second[15:8];

    // Result bits 38 to 31
    result_low   <= result_one;
    result_two   <= segment_two[7:0];
    result_three <= last_first + last_second + {7'd0, segment_two[8]};
  end

  // ===========================================================================
  // VNC saturation
  // ===========================================================================

  wire [24:0] vnc_rounded;
  wire        vnc_in_range;
  wire [20:0] vnc;
  wire        saved_valid;
  wire [20:0] kedge;
  wire        flag;

  assign vnc_rounded  = {result_three, result_two, result_low};
  assign vnc_in_range = (vnc_rounded[24:20] == 5'b00000) | (vnc_rounded[24:20] == 5'b11111);
  assign vnc          = vnc_in_range ? vnc_rounded[20:0] : vnc_rounded[24] ? 21'h100000 : 21'h0FFFFF;
  assign saved_valid  = stage_valid[5];
  assign kedge        = kedge_delay[5];
  assign flag         = flag_delay[4];

  assign last_written = stage_valid[5] & stage_last[5];

  // ===========================================================================
  // Output queue
  // ===========================================================================

  reg [42:0] queue [0:7];

  assign pop = (write_pointer != read_pointer) & (~m_axis_map_tvalid | m_axis_map_tready);

  always @(posedge clk) begin
    if (saved_valid) begin
      queue[write_pointer[2:0]] <= {flag, kedge, vnc};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (saved_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Map stream register
  // ===========================================================================

  reg [9:0]  send_index;
  reg [9:0]  send_frame;
  reg        word_valid;
  reg [9:0]  word_index;
  reg [9:0]  word_frame;
  reg [42:0] word_value;

  // The pin is gated with rst_n. The valid register clears only at the edge
  // at which this logic first samples the reset, and a word taken at that
  // edge would be lost.
  assign m_axis_map_tvalid = word_valid & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid       <= 1'b0;
      m_axis_map_tuser <= 1'b0;
      m_axis_map_tlast <= 1'b0;
      send_index       <= 10'd0;
      send_frame       <= 10'd0;
    end else if (pop) begin
      word_valid       <= 1'b1;
      m_axis_map_tuser <= (send_index == 10'd0);
      m_axis_map_tlast <= (send_index == 10'd1023);
      send_index       <= send_index + 10'd1;
      if (send_index == 10'd1023) begin
        send_frame <= send_frame + 10'd1;
      end
    end else if (m_axis_map_tready) begin
      word_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      word_index <= send_index;
      word_frame <= send_frame;
      word_value <= queue[read_pointer[2:0]];
    end
  end

  assign m_axis_map_tdata = {word_frame, word_index, 1'b0, word_value};
  assign frame_sent       = m_axis_map_tvalid & m_axis_map_tready & m_axis_map_tlast;

endmodule
