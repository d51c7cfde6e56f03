// =============================================================================
// mde_detector_port.v  Detector stream framing, log lanes and spine writes
// =============================================================================

module mde_detector_port (
  input              clk,
  input              rst_n,

  // Detector stream
  input      [127:0] s_axis_det_tdata,
  input              s_axis_det_tvalid,
  output             s_axis_det_tready,
  input              s_axis_det_tlast,
  input      [3:0]   s_axis_det_tuser,

  // Tile banks
  input      [1:0]   bank_free,
  input              builds_clear,
  output reg         fill_bank,
  output             fill_start,
  output             fill_abort,
  output reg         fill_done,
  output reg         fill_done_bank,

  // Calibration state and status events
  output reg [3:0]   cal_valid,
  output reg         event_count_malformed,
  output reg         event_cal_malformed,
  output reg         event_count_no_cal,
  output reg         event_kind_error,
  output reg         event_frame_dropped,

  // Spine writes
  output reg [3:0]   pix_valid,
  output reg [2:0]   pix_dest,
  output reg [7:0]   pix_addr,
  output     [127:0] pix_data
);

  localparam [1:0] ACTION_DROP   = 2'd0;
  localparam [1:0] ACTION_COUNTS = 2'd1;
  localparam [1:0] ACTION_PLANE  = 2'd2;

  localparam [9:0] LAST_BEAT = 10'd1023;

  // ===========================================================================
  // Capture register
  // ===========================================================================

  reg         capture_valid;
  reg [127:0] capture_data;
  reg         capture_first;
  reg [2:0]   capture_kind;
  reg         capture_last;

  reg  port_ready;
  wire accept;
  wire capture_take;
  wire ready_next;

  // The pin is gated with rst_n. The ready register clears only at the edge
  // at which this logic first samples the reset, and a beat taken at that
  // edge would be lost.
  assign s_axis_det_tready = port_ready & rst_n;

  assign accept     = s_axis_det_tvalid & s_axis_det_tready;
  assign ready_next = ~(accept & s_axis_det_tuser[0]) & ~(capture_valid & ~capture_take);

  // Ready drops after every first beat, because the frame start may stall on
  // a tile bank.
  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      port_ready    <= 1'b0;
    end else begin
      capture_valid <= accept | (capture_valid & ~capture_take);
      port_ready    <= ready_next;
    end
  end

  // The beat registers load unless they hold a first beat that waits for its
  // frame to start, when ready is low. The late tvalid and the ready register
  // reach no enable. The registers matter only while capture_valid is high.
  wire load_beat;

  assign load_beat = ~(capture_valid & capture_first);

  always @(posedge clk) begin
    if (load_beat) begin
      capture_data  <= s_axis_det_tdata;
      capture_first <= s_axis_det_tuser[0];
      capture_kind  <= s_axis_det_tuser[3:1];
      capture_last  <= s_axis_det_tlast;
    end
  end

  // ===========================================================================
  // Framer
  // ===========================================================================

  reg       in_frame;
  reg [1:0] action;
  reg [1:0] plane;
  reg [9:0] beat;

  wire       kind_counts;
  wire       kind_plane;
  wire       counts_usable;
  wire       start_ok;
  wire       frame_break;
  wire       open_frame;
  wire       continue_beat;
  wire [9:0] next_beat;
  wire       reach_last;
  wire       early_last;
  wire       missing_last;
  wire       complete;
  wire       malformed_end;
  wire [1:0] open_action;
  wire [1:0] open_plane;
  wire [1:0] write_action;
  wire [1:0] write_plane;
  wire       write_valid;
  wire [9:0] write_index;

  assign kind_counts   = (capture_kind == 3'd0);
  assign kind_plane    = (capture_kind != 3'd0) & (capture_kind <= 3'd4);
  assign counts_usable = (cal_valid == 4'hF);
  assign start_ok      = kind_counts ? (~counts_usable | bank_free[fill_bank]) : kind_plane ? builds_clear : 1'b1;

  // A first beat inside a frame closes that frame and is taken on a later cycle
  assign frame_break   = capture_valid & capture_first & in_frame;
  assign open_frame    = capture_valid & capture_first & ~in_frame & start_ok;
  assign continue_beat = capture_valid & ~capture_first & in_frame;
  assign capture_take  = open_frame | (capture_valid & ~capture_first);

  assign next_beat     = beat + 10'd1;
  assign reach_last    = (beat == LAST_BEAT - 10'd1);
  assign early_last    = continue_beat & capture_last & ~reach_last;
  assign missing_last  = continue_beat & ~capture_last & reach_last;
  assign complete      = continue_beat & capture_last & reach_last;
  assign malformed_end = frame_break | early_last | missing_last;

  assign open_action   = kind_counts ? (counts_usable ? ACTION_COUNTS : ACTION_DROP) : kind_plane ? ACTION_PLANE : ACTION_DROP;
  assign open_plane    = capture_kind[1:0] - 2'd1;
  assign write_action  = open_frame ? open_action : action;
  assign write_plane   = open_frame ? open_plane : plane;
  assign write_valid   = (open_frame | continue_beat) & (write_action != ACTION_DROP);
  assign write_index   = open_frame ? 10'd0 : next_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      action    <= ACTION_DROP;
      plane     <= 2'd0;
      beat      <= 10'd0;
      fill_bank <= 1'b0;
    end else begin
      if (open_frame) begin
        in_frame <= ~capture_last;
        action   <= open_action;
        plane    <= open_plane;
        beat     <= 10'd0;
      end else if (continue_beat) begin
        in_frame <= ~(capture_last | reach_last);
        beat     <= next_beat;
      end else if (frame_break) begin
        in_frame <= 1'b0;
      end
      if (complete & (action == ACTION_COUNTS)) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // ===========================================================================
  // Tile bank and calibration events
  // ===========================================================================

  wire open_counts;
  wire open_plane_frame;
  wire plane_done;
  wire plane_cleared;
  wire count_malformed;
  wire count_no_cal;

  assign open_counts      = open_frame & kind_counts & counts_usable;
  assign open_plane_frame = open_frame & kind_plane;

  assign fill_start = open_counts & ~capture_last;
  assign fill_abort = malformed_end & (action == ACTION_COUNTS);

  assign count_malformed = fill_abort | (open_counts & capture_last);
  assign count_no_cal    = open_frame & kind_counts & ~counts_usable;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_count_malformed <= 1'b0;
      event_count_no_cal    <= 1'b0;
      event_frame_dropped   <= 1'b0;
      event_kind_error      <= 1'b0;
      event_cal_malformed   <= 1'b0;
    end else begin
      event_count_malformed <= count_malformed;
      event_count_no_cal    <= count_no_cal;
      event_frame_dropped   <= count_malformed | count_no_cal;
      event_kind_error      <= open_frame & ~kind_counts & ~kind_plane;
      event_cal_malformed   <= (malformed_end & (action == ACTION_PLANE)) | (open_plane_frame & capture_last);
    end
  end

  assign plane_done    = complete & (action == ACTION_PLANE);
  assign plane_cleared = open_plane_frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      cal_valid <= 4'h0;
    end else if (plane_cleared) begin
      cal_valid[open_plane] <= 1'b0;
    end else if (plane_done) begin
      cal_valid[plane] <= 1'b1;
    end
  end

  // ===========================================================================
  // Log lanes
  // ===========================================================================

  // A written beat is either a first beat that opens its frame or a later beat
  // of an open frame, so the raw select needs neither the bank nor the
  // calibration state.
  wire raw_beat;

  assign raw_beat = capture_first ? kind_plane : (action == ACTION_PLANE);

  genvar bin;
  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : gen_lane
      mde_log_lane u_log_lane (
        .clk   (clk),
        .count (capture_data[16*bin+15:16*bin]),
        .raw   (raw_beat),
        .word  (pix_data[16*bin+15:16*bin])
      );
    end
  endgenerate

  // ===========================================================================
  // Write pipeline alongside the lanes
  // ===========================================================================

  reg       stage_valid;
  reg [2:0] stage_dest;
  reg [9:0] stage_index;
  reg       stage_complete;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_complete <= 1'b0;
    end else begin
      stage_valid    <= write_valid;
      stage_complete <= complete & (action == ACTION_COUNTS);
    end
  end

  always @(posedge clk) begin
    stage_dest  <= (write_action == ACTION_PLANE) ? {1'b0, write_plane} : {2'b10, fill_bank};
    stage_index <= write_index;
  end

  // ===========================================================================
  // Spine mapping
  // ===========================================================================

  wire       south;
  wire       east;
  wire [3:0] local_row;
  wire [3:0] local_column;

  assign south        = stage_index[9];
  assign east         = stage_index[4];
  assign local_row    = south ? ~stage_index[8:5] : stage_index[8:5];
  assign local_column = east ? ~stage_index[3:0] : stage_index[3:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 4'h0;
      fill_done <= 1'b0;
    end else begin
      pix_valid <= {4{stage_valid}} & (4'b0001 << {south, east});
      fill_done <= stage_complete;
    end
  end

  always @(posedge clk) begin
    pix_dest       <= stage_dest;
    pix_addr       <= {local_row, local_column};
    fill_done_bank <= stage_dest[0];
  end

endmodule
