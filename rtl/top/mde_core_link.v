// =============================================================================
// mde_core_link.v  Core ends of the configuration and status crossings
// =============================================================================

module mde_core_link (
  input             clk,
  input             rst_n,
  input             scan_en,

  // Ring reset, registered in the ring domain
  input             ring_rst_n,

  // Configuration crossing
  input             config_req,
  output reg        config_ack,
  input      [15:0] committed_lambda,
  input      [15:0] committed_water,
  input      [15:0] committed_calcium,
  input      [15:0] committed_threshold,
  output reg [15:0] config_lambda,
  output reg [15:0] config_water,
  output reg [15:0] config_calcium,
  output reg [15:0] config_threshold,

  // Status crossing
  output reg        status_req,
  input             status_ack,
  input      [3:0]  status_clear,
  output reg [3:0]  snapshot_sticky,
  output reg [15:0] snapshot_frames_out,
  output reg [15:0] snapshot_frames_dropped,
  output reg [3:0]  snapshot_cal_valid,

  // Status sources
  input      [3:0]  events,
  input             frame_sent,
  input             frame_dropped,
  input      [3:0]  cal_valid
);

  localparam [15:0] DEFAULT_LAMBDA    = 16'h0100;
  localparam [15:0] DEFAULT_WATER     = 16'h4000;
  localparam [15:0] DEFAULT_CALCIUM   = 16'h4000;
  localparam [15:0] DEFAULT_THRESHOLD = 16'h0100;

  // ===========================================================================
  // Crossing synchronizers
  // ===========================================================================

  wire ring_running;
  wire config_req_seen;
  wire status_ack_seen;

  mde_sync u_ring_alive_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  mde_sync u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_seen)
  );

  mde_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // ===========================================================================
  // Configuration copy
  // ===========================================================================

  wire config_load;
  wire config_clk;

  assign config_load = config_req_seen & ~config_ack & ring_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_req_seen & ring_running;
    end
  end

  mde_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // The defaults hold only until the copy that follows every core reset
  always @(posedge config_clk) begin
    if (!rst_n) begin
      config_lambda    <= DEFAULT_LAMBDA;
      config_water     <= DEFAULT_WATER;
      config_calcium   <= DEFAULT_CALCIUM;
      config_threshold <= DEFAULT_THRESHOLD;
    end else begin
      config_lambda    <= committed_lambda;
      config_water     <= committed_water;
      config_calcium   <= committed_calcium;
      config_threshold <= committed_threshold;
    end
  end

  // ===========================================================================
  // Sticky bits and frame counters
  // ===========================================================================

  reg  [3:0]  sticky;
  reg  [15:0] frames_out;
  reg  [15:0] frames_dropped;

  wire        clear_apply;
  wire [3:0]  sticky_kept;

  // The ring end holds status_clear from its acknowledge until the next request,
  // so the bits are sampled once, in the cycle that the acknowledge is seen.
  assign clear_apply = status_req & status_ack_seen & ring_running;
  assign sticky_kept = clear_apply ? (sticky & ~status_clear) : sticky;

  always @(posedge clk) begin
    if (!rst_n) begin
      sticky         <= 4'h0;
      frames_out     <= 16'd0;
      frames_dropped <= 16'd0;
    end else begin
      sticky         <= sticky_kept | events;
      frames_out     <= frames_out + {15'd0, frame_sent};
      frames_dropped <= frames_dropped + {15'd0, frame_dropped};
    end
  end

  // ===========================================================================
  // Status snapshot
  // ===========================================================================

  wire snapshot_launch;
  wire snapshot_clk;

  // No launch in a core reset, because the ring may still take the last snapshot
  assign snapshot_launch = rst_n & ~status_req & ~status_ack_seen & ring_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (~ring_running) begin
      status_req <= 1'b0;
    end else if (snapshot_launch) begin
      status_req <= 1'b1;
    end else if (status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  mde_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_launch),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_sticky         <= sticky;
    snapshot_frames_out     <= frames_out;
    snapshot_frames_dropped <= frames_dropped;
    snapshot_cal_valid      <= cal_valid;
  end

endmodule
