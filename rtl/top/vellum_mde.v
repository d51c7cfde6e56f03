// =============================================================================
// vellum_mde.v  Material decomposition engine top level
// =============================================================================

`include "mde_config.vh"

module vellum_mde #(
  parameter integer SOLVER_MULTIPLIERS = `MDE_SOLVER_MULTIPLIERS
) (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,

  input  [127:0] s_axis_det_tdata,
  input          s_axis_det_tvalid,
  output         s_axis_det_tready,
  input          s_axis_det_tlast,
  input  [3:0]   s_axis_det_tuser,

  output [63:0]  m_axis_map_tdata,
  output         m_axis_map_tvalid,
  input          m_axis_map_tready,
  output         m_axis_map_tlast,
  output         m_axis_map_tuser,

  input  [511:0] arc_in_data,
  input          arc_in_valid,
  output [511:0] arc_out_data,
  output         arc_out_valid,

  input  [15:0]  ring_in_data,
  input          ring_in_valid,
  input          ring_in_first,
  output         ring_in_ready,
  output [15:0]  ring_out_data,
  output         ring_out_valid,
  output         ring_out_first,
  input          ring_out_ready,

  input          scan_en,
  input          scan_mode,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 20'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  wire core_rst_n;
  wire ring_domain_rst_n;

  mde_reset_stage u_core_reset (
    .clk        (clk),
    .port_rst_n (rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n)
  );

  mde_reset_stage u_ring_reset (
    .clk        (ring_clk),
    .port_rst_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (ring_domain_rst_n)
  );

  // ===========================================================================
  // Archive stages
  // ===========================================================================

  // From stage 2 on, each half clocks its data only when its own copy of
  // valid is high, so arc_out_data holds its last word while arc_out_valid is
  // low. The hi copy ends at stage 3, because only the lo copy drives
  // arc_out_valid.
  wire [255:0] arc_low_data  [1:3];
  wire [255:0] arc_high_data [1:3];
  wire [3:1]   arc_low_valid;
  wire [3:1]   arc_high_valid;

  mde_arc_stage #(
    .GATED (0)
  ) u_arc_lo_stage1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_in_data[255:0]),
    .valid_in  (arc_in_valid),
    .data_out  (arc_low_data[1]),
    .valid_out (arc_low_valid[1])
  );
  mde_arc_stage u_arc_lo_stage2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_low_data[1]),
    .valid_in  (arc_low_valid[1]),
    .data_out  (arc_low_data[2]),
    .valid_out (arc_low_valid[2])
  );
  mde_arc_stage u_arc_lo_stage3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_low_data[2]),
    .valid_in  (arc_low_valid[2]),
    .data_out  (arc_low_data[3]),
    .valid_out (arc_low_valid[3])
  );
  mde_arc_stage u_arc_lo_stage4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_low_data[3]),
    .valid_in  (arc_low_valid[3]),
    .data_out  (arc_out_data[255:0]),
    .valid_out (arc_out_valid)
  );
  mde_arc_stage #(
    .GATED (0)
  ) u_arc_hi_stage1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_in_data[511:256]),
    .valid_in  (arc_in_valid),
    .data_out  (arc_high_data[1]),
    .valid_out (arc_high_valid[1])
  );
  mde_arc_stage u_arc_hi_stage2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_high_data[1]),
    .valid_in  (arc_high_valid[1]),
    .data_out  (arc_high_data[2]),
    .valid_out (arc_high_valid[2])
  );
  mde_arc_stage u_arc_hi_stage3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_high_data[2]),
    .valid_in  (arc_high_valid[2]),
    .data_out  (arc_high_data[3]),
    .valid_out (arc_high_valid[3])
  );
  mde_arc_stage #(
    .CARRY_VALID (0)
  ) u_arc_hi_stage4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .data_in   (arc_high_data[3]),
    .valid_in  (arc_high_valid[3]),
    .data_out  (arc_out_data[511:256]),
    .valid_out ()
  );

  // ===========================================================================
  // Configuration and status crossings
  // ===========================================================================

  wire        config_req;
  wire        config_ack;
  wire [15:0] committed_lambda;
  wire [15:0] committed_water;
  wire [15:0] committed_calcium;
  wire [15:0] committed_threshold;
  wire [15:0] config_lambda;
  wire [15:0] config_water;
  wire [15:0] config_calcium;
  wire [15:0] config_threshold;
  wire        status_req;
  wire        status_ack;
  wire [3:0]  status_clear;
  wire [3:0]  snapshot_sticky;
  wire [15:0] snapshot_frames_out;
  wire [15:0] snapshot_frames_dropped;
  wire [3:0]  snapshot_cal_valid;

  wire [15:0] ring_hop_data  [0:3];
  wire [3:0]  ring_hop_valid;
  wire [3:0]  ring_hop_first;
  wire [3:0]  ring_hop_ready;

  mde_ring_station #(
    .SOLVER_MULTIPLIERS (SOLVER_MULTIPLIERS)
  ) u_ring_station (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_domain_rst_n),
    .scan_en                 (scan_en),
    .ring_in_data            (ring_in_data),
    .ring_in_valid           (ring_in_valid),
    .ring_in_first           (ring_in_first),
    .ring_in_ready           (ring_in_ready),
    .ring_out_data           (ring_hop_data[0]),
    .ring_out_valid          (ring_hop_valid[0]),
    .ring_out_first          (ring_hop_first[0]),
    .ring_out_ready          (ring_hop_ready[0]),
    .core_rst_n              (core_rst_n),
    .config_req              (config_req),
    .config_ack              (config_ack),
    .committed_lambda        (committed_lambda),
    .committed_water         (committed_water),
    .committed_calcium       (committed_calcium),
    .committed_threshold     (committed_threshold),
    .status_req              (status_req),
    .status_ack              (status_ack),
    .status_clear            (status_clear),
    .snapshot_sticky         (snapshot_sticky),
    .snapshot_frames_out     (snapshot_frames_out),
    .snapshot_frames_dropped (snapshot_frames_dropped),
    .snapshot_cal_valid      (snapshot_cal_valid)
  );

  wire [3:0] cal_valid;
  wire       event_count_malformed;
  wire       event_cal_malformed;
  wire       event_count_no_cal;
  wire       event_kind_error;
  wire       event_frame_dropped;
  wire       frame_sent;

  mde_core_link u_core_link (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .ring_rst_n              (ring_domain_rst_n),
    .config_req              (config_req),
    .config_ack              (config_ack),
    .committed_lambda        (committed_lambda),
    .committed_water         (committed_water),
    .committed_calcium       (committed_calcium),
    .committed_threshold     (committed_threshold),
    .config_lambda           (config_lambda),
    .config_water            (config_water),
    .config_calcium          (config_calcium),
    .config_threshold        (config_threshold),
    .status_req              (status_req),
    .status_ack              (status_ack),
    .status_clear            (status_clear),
    .snapshot_sticky         (snapshot_sticky),
    .snapshot_frames_out     (snapshot_frames_out),
    .snapshot_frames_dropped (snapshot_frames_dropped),
    .snapshot_cal_valid      (snapshot_cal_valid),
    .events                  ({event_kind_error, event_count_no_cal, event_cal_malformed, event_count_malformed}),
    .frame_sent              (frame_sent),
    .frame_dropped           (event_frame_dropped),
    .cal_valid               (cal_valid)
  );

  // ===========================================================================
  // Detector port and spine
  // ===========================================================================

  wire [1:0]   bank_free;
  wire         builds_clear;
  wire         fill_bank;
  wire         fill_start;
  wire         fill_abort;
  wire         fill_done;
  wire         fill_done_bank;
  wire [3:0]   pix_valid;
  wire [2:0]   pix_dest;
  wire [7:0]   pix_addr;
  wire [127:0] pix_data;

  mde_detector_port u_detector_port (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .s_axis_det_tdata      (s_axis_det_tdata),
    .s_axis_det_tvalid     (s_axis_det_tvalid),
    .s_axis_det_tready     (s_axis_det_tready),
    .s_axis_det_tlast      (s_axis_det_tlast),
    .s_axis_det_tuser      (s_axis_det_tuser),
    .bank_free             (bank_free),
    .builds_clear          (builds_clear),
    .fill_bank             (fill_bank),
    .fill_start            (fill_start),
    .fill_abort            (fill_abort),
    .fill_done             (fill_done),
    .fill_done_bank        (fill_done_bank),
    .cal_valid             (cal_valid),
    .event_count_malformed (event_count_malformed),
    .event_cal_malformed   (event_cal_malformed),
    .event_count_no_cal    (event_count_no_cal),
    .event_kind_error      (event_kind_error),
    .event_frame_dropped   (event_frame_dropped),
    .pix_valid             (pix_valid),
    .pix_dest              (pix_dest),
    .pix_addr              (pix_addr),
    .pix_data              (pix_data)
  );

  // ===========================================================================
  // Frame sequencer
  // ===========================================================================

  wire        seq_build;
  wire        seq_sweep;
  wire        seq_bank;
  wire [15:0] seq_lambda;
  wire [3:0]  seq_build_done;
  wire [3:0]  seq_sweep_done;
  wire        drain_start;
  wire        drain_bank;
  wire        drain_done;

  mde_frame_sequencer u_frame_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fill_bank      (fill_bank),
    .fill_start     (fill_start),
    .fill_abort     (fill_abort),
    .fill_done      (fill_done),
    .fill_done_bank (fill_done_bank),
    .bank_free      (bank_free),
    .builds_clear   (builds_clear),
    .config_lambda  (config_lambda),
    .seq_build      (seq_build),
    .seq_sweep      (seq_sweep),
    .seq_bank       (seq_bank),
    .seq_lambda     (seq_lambda),
    .seq_build_done (seq_build_done),
    .seq_sweep_done (seq_sweep_done),
    .drain_start    (drain_start),
    .drain_bank     (drain_bank),
    .drain_done     (drain_done)
  );

  // ===========================================================================
  // Map former
  // ===========================================================================

  wire [3:0]  res_rd;
  wire [7:0]  res_addr;
  wire        res_bank;
  wire [63:0] res_data [0:3];

  mde_map_former u_map_former (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .drain_start       (drain_start),
    .drain_bank        (drain_bank),
    .drain_done        (drain_done),
    .config_water      (config_water),
    .config_calcium    (config_calcium),
    .config_threshold  (config_threshold),
    .res_rd            (res_rd),
    .res_addr          (res_addr),
    .res_bank          (res_bank),
    .res_data_nw       (res_data[0][62:0]),
    .res_data_ne       (res_data[1][62:0]),
    .res_data_sw       (res_data[2][62:0]),
    .res_data_se       (res_data[3][62:0]),
    .m_axis_map_tdata  (m_axis_map_tdata),
    .m_axis_map_tvalid (m_axis_map_tvalid),
    .m_axis_map_tready (m_axis_map_tready),
    .m_axis_map_tlast  (m_axis_map_tlast),
    .m_axis_map_tuser  (m_axis_map_tuser),
    .frame_sent        (frame_sent)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  // Border estimates pass unregistered, so a write reaches the shadow
  // register in two cycles.
  wire [3:0]  spine_valid;
  wire [3:0]  spine_index [0:3];
  wire [62:0] spine_data  [0:3];
  wire [3:0]  channel_valid;
  wire [3:0]  channel_index [0:3];
  wire [62:0] channel_data  [0:3];

  // Ring order after the station: nw, ne, se, sw
  mde_slice u_slice_nw (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (core_rst_n),
    .ring_rst_n       (ring_domain_rst_n),
    .pix_valid        (pix_valid[0]),
    .pix_dest         (pix_dest),
    .pix_addr         (pix_addr),
    .pix_data         (pix_data),
    .res_rd           (res_rd[0]),
    .res_addr         (res_addr),
    .res_bank         (res_bank),
    .res_data         (res_data[0]),
    .seq_build        (seq_build),
    .seq_sweep        (seq_sweep),
    .seq_bank         (seq_bank),
    .seq_lambda       (seq_lambda),
    .seq_build_done   (seq_build_done[0]),
    .seq_sweep_done   (seq_sweep_done[0]),
    .bnd_sp_out_valid (spine_valid[0]),
    .bnd_sp_out_index (spine_index[0]),
    .bnd_sp_out_data  (spine_data[0]),
    .bnd_sp_in_valid  (spine_valid[1]),
    .bnd_sp_in_index  (spine_index[1]),
    .bnd_sp_in_data   (spine_data[1]),
    .bnd_ch_out_valid (channel_valid[0]),
    .bnd_ch_out_index (channel_index[0]),
    .bnd_ch_out_data  (channel_data[0]),
    .bnd_ch_in_valid  (channel_valid[2]),
    .bnd_ch_in_index  (channel_index[2]),
    .bnd_ch_in_data   (channel_data[2]),
    .ring_in_data     (ring_hop_data[0]),
    .ring_in_valid    (ring_hop_valid[0]),
    .ring_in_first    (ring_hop_first[0]),
    .ring_in_ready    (ring_hop_ready[0]),
    .ring_out_data    (ring_hop_data[1]),
    .ring_out_valid   (ring_hop_valid[1]),
    .ring_out_first   (ring_hop_first[1]),
    .ring_out_ready   (ring_hop_ready[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         ()
  );
  mde_slice u_slice_ne (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (core_rst_n),
    .ring_rst_n       (ring_domain_rst_n),
    .pix_valid        (pix_valid[1]),
    .pix_dest         (pix_dest),
    .pix_addr         (pix_addr),
    .pix_data         (pix_data),
    .res_rd           (res_rd[1]),
    .res_addr         (res_addr),
    .res_bank         (res_bank),
    .res_data         (res_data[1]),
    .seq_build        (seq_build),
    .seq_sweep        (seq_sweep),
    .seq_bank         (seq_bank),
    .seq_lambda       (seq_lambda),
    .seq_build_done   (seq_build_done[1]),
    .seq_sweep_done   (seq_sweep_done[1]),
    .bnd_sp_out_valid (spine_valid[1]),
    .bnd_sp_out_index (spine_index[1]),
    .bnd_sp_out_data  (spine_data[1]),
    .bnd_sp_in_valid  (spine_valid[0]),
    .bnd_sp_in_index  (spine_index[0]),
    .bnd_sp_in_data   (spine_data[0]),
    .bnd_ch_out_valid (channel_valid[1]),
    .bnd_ch_out_index (channel_index[1]),
    .bnd_ch_out_data  (channel_data[1]),
    .bnd_ch_in_valid  (channel_valid[3]),
    .bnd_ch_in_index  (channel_index[3]),
    .bnd_ch_in_data   (channel_data[3]),
    .ring_in_data     (ring_hop_data[1]),
    .ring_in_valid    (ring_hop_valid[1]),
    .ring_in_first    (ring_hop_first[1]),
    .ring_in_ready    (ring_hop_ready[1]),
    .ring_out_data    (ring_hop_data[2]),
    .ring_out_valid   (ring_hop_valid[2]),
    .ring_out_first   (ring_hop_first[2]),
    .ring_out_ready   (ring_hop_ready[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         ()
  );
  mde_slice u_slice_sw (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (core_rst_n),
    .ring_rst_n       (ring_domain_rst_n),
    .pix_valid        (pix_valid[2]),
    .pix_dest         (pix_dest),
    .pix_addr         (pix_addr),
    .pix_data         (pix_data),
    .res_rd           (res_rd[2]),
    .res_addr         (res_addr),
    .res_bank         (res_bank),
    .res_data         (res_data[2]),
    .seq_build        (seq_build),
    .seq_sweep        (seq_sweep),
    .seq_bank         (seq_bank),
    .seq_lambda       (seq_lambda),
    .seq_build_done   (seq_build_done[2]),
    .seq_sweep_done   (seq_sweep_done[2]),
    .bnd_sp_out_valid (spine_valid[2]),
    .bnd_sp_out_index (spine_index[2]),
    .bnd_sp_out_data  (spine_data[2]),
    .bnd_sp_in_valid  (spine_valid[3]),
    .bnd_sp_in_index  (spine_index[3]),
    .bnd_sp_in_data   (spine_data[3]),
    .bnd_ch_out_valid (channel_valid[2]),
    .bnd_ch_out_index (channel_index[2]),
    .bnd_ch_out_data  (channel_data[2]),
    .bnd_ch_in_valid  (channel_valid[0]),
    .bnd_ch_in_index  (channel_index[0]),
    .bnd_ch_in_data   (channel_data[0]),
    .ring_in_data     (ring_hop_data[3]),
    .ring_in_valid    (ring_hop_valid[3]),
    .ring_in_first    (ring_hop_first[3]),
    .ring_in_ready    (ring_hop_ready[3]),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_ready   (ring_out_ready),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         ()
  );
  mde_slice u_slice_se (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (core_rst_n),
    .ring_rst_n       (ring_domain_rst_n),
    .pix_valid        (pix_valid[3]),
    .pix_dest         (pix_dest),
    .pix_addr         (pix_addr),
    .pix_data         (pix_data),
    .res_rd           (res_rd[3]),
    .res_addr         (res_addr),
    .res_bank         (res_bank),
    .res_data         (res_data[3]),
    .seq_build        (seq_build),
    .seq_sweep        (seq_sweep),
    .seq_bank         (seq_bank),
    .seq_lambda       (seq_lambda),
    .seq_build_done   (seq_build_done[3]),
    .seq_sweep_done   (seq_sweep_done[3]),
    .bnd_sp_out_valid (spine_valid[3]),
    .bnd_sp_out_index (spine_index[3]),
    .bnd_sp_out_data  (spine_data[3]),
    .bnd_sp_in_valid  (spine_valid[2]),
    .bnd_sp_in_index  (spine_index[2]),
    .bnd_sp_in_data   (spine_data[2]),
    .bnd_ch_out_valid (channel_valid[3]),
    .bnd_ch_out_index (channel_index[3]),
    .bnd_ch_out_data  (channel_data[3]),
    .bnd_ch_in_valid  (channel_valid[1]),
    .bnd_ch_in_index  (channel_index[1]),
    .bnd_ch_in_data   (channel_data[1]),
    .ring_in_data     (ring_hop_data[2]),
    .ring_in_valid    (ring_hop_valid[2]),
    .ring_in_first    (ring_hop_first[2]),
    .ring_in_ready    (ring_hop_ready[2]),
    .ring_out_data    (ring_hop_data[3]),
    .ring_out_valid   (ring_hop_valid[3]),
    .ring_out_first   (ring_hop_first[3]),
    .ring_out_ready   (ring_hop_ready[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         ()
  );

endmodule
