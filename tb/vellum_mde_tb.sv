// =============================================================================
// vellum_mde_tb.sv  Self-checking testbench of the engine
// =============================================================================

`timescale 1ns/1ps

module vellum_mde_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  FRAME_BEATS       = 1024;
  localparam int  PLANE_BEATS       = 4 * FRAME_BEATS;
  localparam int  CASE_LINES        = 16384;
  localparam int  FRAME_TIMEOUT     = 24000;
  localparam int  RING_TIMEOUT      = 20000;
  localparam int  ERROR_LIMIT       = 20;

  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD       = 4.0;
  localparam real RING_PHASE        = 1.317;

  // the specified 32 ring cycles of a status snapshot, and 8 for the read
  localparam int  SNAPSHOT_CYCLES   = 40;

  // ring operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_OK    = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // ring error codes
  localparam logic [15:0] CODE_BUSY    = 16'd1;
  localparam logic [15:0] CODE_RESET   = 16'd2;
  localparam logic [15:0] CODE_MISSING = 16'd3;

  // top station registers
  localparam logic [15:0] REG_ID              = 16'h00;
  localparam logic [15:0] REG_SOLVER          = 16'h01;
  localparam logic [15:0] REG_LAMBDA          = 16'h02;
  localparam logic [15:0] REG_VNC_WATER       = 16'h03;
  localparam logic [15:0] REG_VNC_CALCIUM     = 16'h04;
  localparam logic [15:0] REG_KEDGE_THRESHOLD = 16'h05;
  localparam logic [15:0] REG_COMMIT          = 16'h06;
  localparam logic [15:0] REG_STATUS          = 16'h07;
  localparam logic [15:0] REG_FRAMES_OUT      = 16'h08;
  localparam logic [15:0] REG_FRAMES_DROPPED  = 16'h09;
  localparam logic [15:0] REG_SCRATCH         = 16'h0A;

  // slice station registers
  localparam logic [15:0] REG_SLICE_STATUS    = 16'h00;
  localparam logic [15:0] REG_WIN_ADDR        = 16'h01;
  localparam logic [15:0] REG_WIN_DATA        = 16'h02;
  localparam logic [15:0] REG_WIN_CMD         = 16'h0A;

  // register defaults
  localparam logic [15:0] ID_VALUE            = 16'h4D44;
  localparam logic [15:0] DEFAULT_LAMBDA      = 16'h0100;
  localparam logic [15:0] DEFAULT_VNC         = 16'h4000;
  localparam logic [15:0] DEFAULT_THRESHOLD   = 16'h0100;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk               = 1'b0;
  logic         ring_clk          = 1'b0;
  logic         rst_n             = 1'b0;
  logic         ring_rst_n        = 1'b0;
  logic [127:0] s_axis_det_tdata  = '0;
  logic         s_axis_det_tvalid = 1'b0;
  wire          s_axis_det_tready;
  logic         s_axis_det_tlast  = 1'b0;
  logic [3:0]   s_axis_det_tuser  = '0;
  wire  [63:0]  m_axis_map_tdata;
  wire          m_axis_map_tvalid;
  logic         m_axis_map_tready = 1'b1;
  wire          m_axis_map_tlast;
  wire          m_axis_map_tuser;
  logic [511:0] arc_in_data       = '0;
  logic         arc_in_valid      = 1'b0;
  wire  [511:0] arc_out_data;
  wire          arc_out_valid;
  logic [15:0]  ring_in_data      = '0;
  logic         ring_in_valid     = 1'b0;
  logic         ring_in_first     = 1'b0;
  wire          ring_in_ready;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  logic         ring_out_ready    = 1'b1;
  logic         scan_en           = 1'b0;
  logic         scan_mode         = 1'b0;
  logic [19:0]  scan_in           = '0;
  wire  [19:0]  scan_out;

  vellum_mde dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_det_tdata  (s_axis_det_tdata),
    .s_axis_det_tvalid (s_axis_det_tvalid),
    .s_axis_det_tready (s_axis_det_tready),
    .s_axis_det_tlast  (s_axis_det_tlast),
    .s_axis_det_tuser  (s_axis_det_tuser),
    .m_axis_map_tdata  (m_axis_map_tdata),
    .m_axis_map_tvalid (m_axis_map_tvalid),
    .m_axis_map_tready (m_axis_map_tready),
    .m_axis_map_tlast  (m_axis_map_tlast),
    .m_axis_map_tuser  (m_axis_map_tuser),
    .arc_in_data       (arc_in_data),
    .arc_in_valid      (arc_in_valid),
    .arc_out_data      (arc_out_data),
    .arc_out_valid     (arc_out_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_first     (ring_in_first),
    .ring_in_ready     (ring_in_ready),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_first    (ring_out_first),
    .ring_out_ready    (ring_out_ready),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Clocks, errors and watchdog
  // ===========================================================================

  real    clk_period  = 0.8888;
  longint cycle       = 0;
  string  test_name   = "workload";
  int     error_count = 0;
  bit     finished    = 1'b0;
  real    watchdog_ns = 1.0e5;

  // outputs are judged only once the power-up reset has acted
  bit     judge       = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8888;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0.3f ns) in %s: %s", cycle, $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
      $finish;
    end
  endtask

  initial begin : watchdog
    forever begin
      #(500.0);
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
        finish_run();
      end
      if (error_count > ERROR_LIMIT) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
    end
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [511:0] random512();
    return {random128(), random128(), random128(), random128()};
  endfunction

  // ===========================================================================
  // Reset monitors
  // ===========================================================================

  // The port logic clears at the fourth edge after a reset edge (two
  // synchronizer stages, a register and the clearing edge), so the ready and
  // valid outputs are held to their reset level from the sixth edge after
  // assertion to the second edge after release.

  int core_low_edges  = 0;
  int core_high_edges = 1000;
  int ring_low_edges  = 0;
  int ring_high_edges = 1000;

  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    // In scan_mode the reset bypasses the synchronizer and ends sooner.
    if (core_low_edges >= 6 && core_high_edges <= (scan_mode ? 0 : 2)) begin
      if (s_axis_det_tready !== 1'b0) error("s_axis_det_tready is not low in a core reset");
      if (m_axis_map_tvalid !== 1'b0) error("m_axis_map_tvalid is not low in a core reset");
    end
    if (rst_n && core_high_edges > 2) core_low_edges = 0;
  end

  always @(posedge ring_clk) begin : ring_reset_monitor
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end
    if (ring_low_edges >= 6 && ring_high_edges <= (scan_mode ? 0 : 2)) begin
      if (ring_in_ready !== 1'b0) error("ring_in_ready is not low in a ring reset");
      if (ring_out_valid !== 1'b0) error("ring_out_valid is not low in a ring reset");
    end
    if (ring_rst_n && ring_high_edges > 2) ring_low_edges = 0;
  end

  // Transfers in reset

  // The top's logic first samples a reset at the fourth edge that samples the
  // port low, and samples the release at the fourth edge that samples it high.
  // A slice's logic lags by one edge at both ends. In scan_mode the reset
  // skips the synchronizer, so both windows open and close two edges sooner.

  int core_fall_edges = 0;
  int core_rise_edges = 0;
  int ring_fall_edges = 0;
  int ring_rise_edges = 0;

  function automatic bit logic_in_reset(int fall_edges, int rise_edges, int slice_lag);
    int first_edge;
    first_edge = (scan_mode ? 2 : 4) + slice_lag;
    return fall_edges >= first_edge && rise_edges < first_edge;
  endfunction

  function automatic string reset_edge(string port, int fall_edges, int rise_edges);
    if (rise_edges == 0) return $sformatf("edge %0d that samples %s low", fall_edges, port);
    return $sformatf("edge %0d that samples %s high again", rise_edges, port);
  endfunction

  always @(posedge clk) begin : core_transfer_monitor
    string at;
    if (!rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
    end else if (core_fall_edges != 0) begin
      core_rise_edges++;
    end
    at = reset_edge("rst_n", core_fall_edges, core_rise_edges);
    if (logic_in_reset(core_fall_edges, core_rise_edges, 0)) begin
      if (s_axis_det_tvalid && s_axis_det_tready)
        error({"s_axis_det beat taken at clk ", at, ", with the detector port logic in reset"});
      if (m_axis_map_tvalid && m_axis_map_tready)
        error({"m_axis_map word taken at clk ", at, ", with the map former in reset"});
    end
    if (core_rise_edges == 3) core_fall_edges = 0;
  end

  always @(posedge ring_clk) begin : ring_transfer_monitor
    string at;
    if (!ring_rst_n) begin
      ring_fall_edges++;
      ring_rise_edges = 0;
    end else if (ring_fall_edges != 0) begin
      ring_rise_edges++;
    end
    at = reset_edge("ring_rst_n", ring_fall_edges, ring_rise_edges);
    if (logic_in_reset(ring_fall_edges, ring_rise_edges, 0) && ring_in_valid && ring_in_ready)
      error({"ring_in word taken at ring_clk ", at, ", with the top station in reset"});
    if (logic_in_reset(ring_fall_edges, ring_rise_edges, 1) && ring_out_valid && ring_out_ready)
      error({"ring_out word taken at ring_clk ", at, ", with the last slice station in reset"});
    if (ring_rise_edges == 4) ring_fall_edges = 0;
  end

  // ===========================================================================
  // Detector stream
  // ===========================================================================

  logic [135:0] det_queue[$];
  int           det_gap_percent   = 0;
  bit           det_flush         = 1'b0;
  longint       det_taken         = 0;
  bit           det_first_waiting = 1'b0;
  bit           det_wait_ready    = 1'b1;
  int           det_wait_edges    = 0;

  function automatic logic [135:0] stray_beat();
    logic [135:0] beat;
    beat = {3'b000, 1'(random32()), 3'(random32()), 1'b0, random128()};
    return beat;
  endfunction

  always @(posedge clk) begin : detector_driver
    logic [135:0] beat;
    bit           replace;
    if (s_axis_det_tvalid && s_axis_det_tready) det_taken++;
    replace = det_flush;
    if (det_flush) begin
      det_queue.delete();
      repeat (3) det_queue.push_back(stray_beat());
      det_flush = 1'b0;
    end
    if (replace || !s_axis_det_tvalid || s_axis_det_tready) begin
      if (det_queue.size() != 0 && (replace || random_below(100) >= det_gap_percent)) begin
        beat = det_queue.pop_front();
        s_axis_det_tdata  <= beat[127:0];
        s_axis_det_tuser  <= beat[131:128];
        s_axis_det_tlast  <= beat[132];
        s_axis_det_tvalid <= 1'b1;
      end else begin
        s_axis_det_tvalid <= 1'b0;
      end
    end
  end

  // The port may hold tready low only in reset, for a few cycles after it,
  // and after a first beat has been taken until its frame can start.
  always @(posedge clk) begin : detector_ready_rules
    if (!rst_n || !judge) begin
      det_wait_ready    = 1'b1;
      det_wait_edges    = 0;
      det_first_waiting = 1'b0;
    end else if (det_wait_ready) begin
      if (s_axis_det_tready) begin
        det_wait_ready = 1'b0;
      end else begin
        det_wait_edges++;
        if (det_wait_edges == 64) error("s_axis_det_tready still low 64 cycles after a core reset");
      end
    end else if (!s_axis_det_tready && !det_first_waiting) begin
      error("s_axis_det_tready low inside a frame or between frames");
    end
    if (s_axis_det_tvalid && s_axis_det_tready) det_first_waiting = s_axis_det_tuser[0];
  end

  function automatic bit detector_idle();
    return det_queue.size() == 0 && !s_axis_det_tvalid;
  endfunction

  // ===========================================================================
  // Map stream
  // ===========================================================================

  logic [53:0] expect_queue[$];
  int          map_ready_percent = 100;
  int          out_pixel         = 0;
  int          out_frame         = 0;
  longint      out_words         = 0;
  longint      frame_first_cycle[$];
  bit          map_stalled       = 1'b0;
  logic [65:0] map_held          = '0;

  function automatic string map_fields(logic [63:0] word);
    return $sformatf("%016h (vnc %06h kedge %06h flag %0d pixel %0d frame %0d)", word, word[20:0], word[41:21],
                     word[42], word[53:44], word[63:54]);
  endfunction

  function automatic void check_map_word();
    logic [53:0] wanted;
    logic [63:0] full;
    out_words++;
    if (expect_queue.size() == 0) begin
      error($sformatf("unexpected map word %s", map_fields(m_axis_map_tdata)));
      return;
    end
    wanted = expect_queue.pop_front();
    full   = {10'(out_frame), wanted};
    if (m_axis_map_tdata !== full)
      error($sformatf("map word: expected %s, seen %s", map_fields(full), map_fields(m_axis_map_tdata)));
    if (m_axis_map_tuser !== (out_pixel == 0))
      error($sformatf("m_axis_map_tuser %b on pixel %0d of frame %0d", m_axis_map_tuser, out_pixel, out_frame));
    if (m_axis_map_tlast !== (out_pixel == FRAME_BEATS - 1))
      error($sformatf("m_axis_map_tlast %b on pixel %0d of frame %0d", m_axis_map_tlast, out_pixel, out_frame));
    if (out_pixel == 0) frame_first_cycle.push_back(cycle);
    out_pixel++;
    if (out_pixel == FRAME_BEATS) begin
      out_pixel = 0;
      out_frame++;
    end
  endfunction

  always @(posedge clk) begin : map_receiver
    if (judge && map_stalled && core_low_edges == 0 && rst_n) begin
      if (!m_axis_map_tvalid)
        error("m_axis_map_tvalid fell before its word was taken");
      else if ({m_axis_map_tuser, m_axis_map_tlast, m_axis_map_tdata} !== map_held)
        error("m_axis_map word changed before it was taken");
    end
    map_stalled = m_axis_map_tvalid && !m_axis_map_tready;
    map_held    = {m_axis_map_tuser, m_axis_map_tlast, m_axis_map_tdata};
    if (judge && m_axis_map_tvalid && m_axis_map_tready) check_map_word();
    m_axis_map_tready <= random_below(100) < map_ready_percent;
  end

  // A core reset ends the frame in flight, and numbering restarts at 0.
  function automatic void abandon_output();
    expect_queue.delete();
    out_pixel = 0;
    out_frame = 0;
  endfunction

  // ===========================================================================
  // Archive bus
  // ===========================================================================

  int           arc_mode  = 0;
  logic [512:0] arc_sent [4];
  int           arc_edges = 0;
  longint       arc_words = 0;
  logic [511:0] arc_last;
  bit           arc_seen  = 1'b0;

  always @(posedge clk) begin : archive
    if (arc_edges >= 4) begin
      if (arc_out_valid !== arc_sent[3][512])
        error($sformatf("arc_out_valid %b, expected %b from four cycles before", arc_out_valid, arc_sent[3][512]));
      else if (arc_out_valid && arc_out_data !== arc_sent[3][511:0])
        error($sformatf("arc_out_data %0h, expected %0h from four cycles before", arc_out_data, arc_sent[3][511:0]));
      else if (!arc_out_valid && arc_seen && arc_out_data !== arc_last)
        error($sformatf("arc_out_data %0h while idle, expected the last word %0h held", arc_out_data, arc_last));
      if (arc_out_valid) begin
        arc_words++;
        arc_last = arc_out_data;
        arc_seen = 1'b1;
      end
    end
    arc_sent[3] = arc_sent[2];
    arc_sent[2] = arc_sent[1];
    arc_sent[1] = arc_sent[0];
    arc_sent[0] = {arc_in_valid, arc_in_data};
    arc_edges++;
    case (arc_mode)
      1: begin
        arc_in_valid <= random32() > 32'h7FFF_FFFF;
        arc_in_data  <= random512();
      end
      2: begin
        arc_in_valid <= cycle % 32 == 0;
        if (cycle % 32 == 0) arc_in_data <= random512();
      end
      default: arc_in_valid <= 1'b0;
    endcase
  end

  // ===========================================================================
  // Vector files
  // ===========================================================================

  logic [135:0] beats_one  [CASE_LINES];
  logic [135:0] beats_two  [CASE_LINES];
  logic [63:0]  expect_one [CASE_LINES];
  logic [63:0]  expect_two [CASE_LINES];
  logic [15:0]  config_one [4];
  logic [15:0]  config_two [4];
  logic [15:0]  status_file [3];
  int           beats_one_count;
  int           beats_two_count;
  int           expect_one_count;
  int           expect_two_count;
  bit           two_parts;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path)) begin
      error({"vector file missing: ", path});
      finish_run();
    end
  endtask

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (beats_one[index]) begin
      beats_one[index]  = '1;
      beats_two[index]  = '1;
      expect_one[index] = '1;
      expect_two[index] = '1;
    end
    require_file({folder, "beats.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "status.hex"});
    $readmemh({folder, "beats.hex"}, beats_one);
    $readmemh({folder, "expect.hex"}, expect_one);
    $readmemh({folder, "config.hex"}, config_one);
    $readmemh({folder, "status.hex"}, status_file);
    two_parts = file_exists({folder, "beats2.hex"});
    if (two_parts) begin
      require_file({folder, "expect2.hex"});
      require_file({folder, "config2.hex"});
      $readmemh({folder, "beats2.hex"}, beats_two);
      $readmemh({folder, "expect2.hex"}, expect_two);
      $readmemh({folder, "config2.hex"}, config_two);
    end
    beats_one_count  = 0;
    beats_two_count  = 0;
    expect_one_count = 0;
    expect_two_count = 0;
    while (beats_one_count < CASE_LINES && beats_one[beats_one_count] !== '1) beats_one_count++;
    while (beats_two_count < CASE_LINES && beats_two[beats_two_count] !== '1) beats_two_count++;
    while (expect_one_count < CASE_LINES && expect_one[expect_one_count] !== '1) expect_one_count++;
    while (expect_two_count < CASE_LINES && expect_two[expect_two_count] !== '1) expect_two_count++;
    if (beats_one_count == 0 || expect_one_count % FRAME_BEATS != 0 || expect_two_count % FRAME_BEATS != 0)
      error($sformatf("case %s: %0d beats and %0d + %0d map words", name, beats_one_count, expect_one_count,
                      expect_two_count));
    note($sformatf("case %s: %0d + %0d beats, %0d + %0d map words", name, beats_one_count, beats_two_count,
                   expect_one_count, expect_two_count));
  endtask

  function automatic logic [135:0] case_beat(int part, int index);
    return part == 2 ? beats_two[index] : beats_one[index];
  endfunction

  task automatic send_beats(int part, int first, int count);
    for (int index = first; index < first + count; index++) det_queue.push_back(case_beat(part, index));
  endtask

  task automatic send_planes();
    send_beats(1, 0, PLANE_BEATS);
  endtask

  // Count frame k of a case whose four planes come first.
  task automatic send_frame(int part, int frame);
    send_beats(part, (part == 2 ? 0 : PLANE_BEATS) + frame * FRAME_BEATS, FRAME_BEATS);
  endtask

  task automatic expect_frames(int part, int first, int count);
    logic [63:0] word;
    for (int index = first * FRAME_BEATS; index < (first + count) * FRAME_BEATS; index++) begin
      word = part == 2 ? expect_two[index] : expect_one[index];
      expect_queue.push_back(word[53:0]);
    end
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  // Every posted message carries a note that tells the checker what its
  // response must be. Responses are matched to notes in order, because
  // messages never overtake one another.
  localparam logic [2:0] NOTE_WRITE  = 3'd0;
  localparam logic [2:0] NOTE_READ   = 3'd1;
  localparam logic [2:0] NOTE_EXPECT = 3'd2;
  localparam logic [2:0] NOTE_ERROR  = 3'd3;
  localparam logic [2:0] NOTE_RAW    = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [9:0]  hop;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
  } ring_note_t;

  logic [16:0] ring_queue[$];
  logic [47:0] ring_responses[$];
  ring_note_t  ring_notes[$];
  logic [47:0] ring_results[$];
  longint      ring_result_cycles[$];
  int          ring_gap_percent   = 0;
  int          ring_ready_percent = 100;
  longint      ring_taken         = 0;
  logic [15:0] ring_words [3];
  int          ring_word_count    = 0;
  bit          ring_lenient       = 1'b0;
  bit          ring_stalled       = 1'b0;
  logic [16:0] ring_held          = '0;
  int          ring_silent        = 0;

  longint      ring_cycle         = 0;

  always @(posedge ring_clk) begin : ring_driver
    logic [16:0] word;
    ring_cycle++;
    if (ring_in_valid && ring_in_ready) ring_taken++;
    if (!ring_in_valid || ring_in_ready) begin
      if (ring_queue.size() != 0 && random_below(100) >= ring_gap_percent) begin
        word = ring_queue.pop_front();
        ring_in_first <= word[16];
        ring_in_data  <= word[15:0];
        ring_in_valid <= 1'b1;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin : ring_receiver
    if (judge && ring_stalled && ring_low_edges == 0 && ring_rst_n) begin
      if (!ring_out_valid)
        error("ring_out_valid fell before its word was taken");
      else if ({ring_out_first, ring_out_data} !== ring_held)
        error("ring_out word changed before it was taken");
    end
    ring_stalled = ring_out_valid && !ring_out_ready;
    ring_held    = {ring_out_first, ring_out_data};
    if (judge && ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        if (ring_word_count != 0 && !ring_lenient)
          error($sformatf("ring_out message cut short after %0d words", ring_word_count));
        ring_words[0]   = ring_out_data;
        ring_word_count = 1;
      end else if (ring_word_count == 0) begin
        if (!ring_lenient) error($sformatf("ring_out word %04h outside a message", ring_out_data));
      end else begin
        ring_words[ring_word_count] = ring_out_data;
        ring_word_count++;
        if (ring_word_count == 3) begin
          ring_responses.push_back({ring_words[0], ring_words[1], ring_words[2]});
          ring_word_count = 0;
        end
      end
    end
    ring_out_ready <= random_below(100) < ring_ready_percent;
  end

  function automatic string slice_name(int hop);
    case (hop)
      1:       return "NW";
      2:       return "NE";
      3:       return "SE";
      4:       return "SW";
      default: return $sformatf("hop %0d", hop);
    endcase
  endfunction

  function automatic string register_name(int hop, logic [15:0] address);
    if (hop == 0) begin
      case (address)
        REG_ID:              return "ID";
        REG_SOLVER:          return "SOLVER";
        REG_LAMBDA:          return "LAMBDA";
        REG_VNC_WATER:       return "VNC_WATER";
        REG_VNC_CALCIUM:     return "VNC_CALCIUM";
        REG_KEDGE_THRESHOLD: return "KEDGE_THRESHOLD";
        REG_COMMIT:          return "COMMIT";
        REG_STATUS:          return "STATUS";
        REG_FRAMES_OUT:      return "FRAMES_OUT";
        REG_FRAMES_DROPPED:  return "FRAMES_DROPPED";
        REG_SCRATCH:         return "SCRATCH";
        default:             return $sformatf("top 0x%04h", address);
      endcase
    end
    if (address == REG_SLICE_STATUS) return {slice_name(hop), " SLICE_STATUS"};
    if (address == REG_WIN_ADDR) return {slice_name(hop), " WIN_ADDR"};
    if (address >= REG_WIN_DATA && address < REG_WIN_DATA + 8)
      return $sformatf("%s WIN_DATA%0d", slice_name(hop), address - REG_WIN_DATA);
    if (address == REG_WIN_CMD) return {slice_name(hop), " WIN_CMD"};
    return $sformatf("%s 0x%04h", slice_name(hop), address);
  endfunction

  function automatic string operation_name(logic [1:0] op);
    case (op)
      OP_WRITE: return "write";
      OP_READ:  return "read";
      OP_OK:    return "OK";
      default:  return "ERROR";
    endcase
  endfunction

  function automatic void check_response(ring_note_t message, logic [47:0] response);
    logic [15:0] header;
    logic [15:0] echo;
    logic [15:0] value;
    string       name;
    {header, echo, value} = response;
    if (message.kind == NOTE_RAW) begin
      ring_results.push_back(response);
      ring_result_cycles.push_back(cycle);
      return;
    end
    name = register_name(int'(message.hop), message.address);
    if (header[13:0] !== 14'h0) error($sformatf("response to %s: header %04h has a hop count or low bits", name, header));
    if (echo !== message.address) error($sformatf("response to %s: address %04h", name, echo));
    case (message.kind)
      NOTE_WRITE:
        if (header[15:14] != OP_OK || value !== message.data)
          error($sformatf("write %04h to %s: answer %0d data %04h", message.data, name, header[15:14], value));
      NOTE_READ: begin
        if (header[15:14] != OP_OK) error($sformatf("read of %s: answer %0d code %0d", name, header[15:14], value));
        ring_results.push_back(response);
        ring_result_cycles.push_back(cycle);
      end
      NOTE_EXPECT:
        if (header[15:14] != OP_OK || (value & message.mask) !== (message.data & message.mask))
          error($sformatf("read of %s: answer %0d value %04h, expected %04h (mask %04h)", name, header[15:14], value,
                          message.data, message.mask));
      default:
        if (header[15:14] != OP_ERROR || value !== message.data)
          error($sformatf("%s: answer %0d data %0d, expected ERROR %0d", name, header[15:14], value, message.data));
    endcase
  endfunction

  always @(posedge clk) begin : ring_checker
    while (ring_notes.size() != 0 && ring_responses.size() != 0) begin
      check_response(ring_notes.pop_front(), ring_responses.pop_front());
      ring_silent = 0;
    end
    if (ring_notes.size() == 0) begin
      ring_silent = 0;
    end else if (++ring_silent > RING_TIMEOUT) begin
      error($sformatf("no ring response to %s, %0d messages outstanding",
                      register_name(int'(ring_notes[0].hop), ring_notes[0].address), ring_notes.size()));
      ring_notes.delete();
      ring_silent = 0;
    end
  end

  function automatic void ring_words_post(logic [15:0] header, logic [15:0] address, logic [15:0] data);
    ring_queue.push_back({1'b1, header});
    ring_queue.push_back({1'b0, address});
    ring_queue.push_back({1'b0, data});
  endfunction

  function automatic void ring_post(logic [1:0] op, int hop, logic [15:0] address, logic [15:0] data);
    ring_words_post({op, 10'(hop), 4'h0}, address, data);
  endfunction

  function automatic void post_write(int hop, logic [15:0] address, logic [15:0] data);
    ring_post(OP_WRITE, hop, address, data);
    ring_notes.push_back('{NOTE_WRITE, 10'(hop), address, data, 16'hFFFF});
  endfunction

  function automatic void post_read(int hop, logic [15:0] address);
    ring_post(OP_READ, hop, address, 16'h0);
    ring_notes.push_back('{NOTE_READ, 10'(hop), address, 16'h0, 16'hFFFF});
  endfunction

  function automatic void post_expect(int hop, logic [15:0] address, logic [15:0] wanted, logic [15:0] mask = 16'hFFFF);
    ring_post(OP_READ, hop, address, 16'h0);
    ring_notes.push_back('{NOTE_EXPECT, 10'(hop), address, wanted, mask});
  endfunction

  function automatic void post_error(logic [1:0] op, int hop, logic [15:0] address, logic [15:0] data,
                                     logic [15:0] code);
    ring_post(op, hop, address, data);
    ring_notes.push_back('{NOTE_ERROR, 10'(hop), address, code, 16'hFFFF});
  endfunction

  // Any message, with the whole response going to ring_results
  function automatic void post_raw(logic [15:0] header, logic [15:0] address, logic [15:0] data);
    ring_words_post(header, address, data);
    ring_notes.push_back('{NOTE_RAW, 10'h0, address, data, 16'hFFFF});
  endfunction

  function automatic logic [47:0] take_result();
    if (ring_results.size() == 0) return '1;
    void'(ring_result_cycles.pop_front());
    return ring_results.pop_front();
  endfunction

  function automatic logic [15:0] take_value();
    logic [47:0] response;
    response = take_result();
    return response[15:0];
  endfunction

  task automatic ring_sync();
    while (ring_notes.size() != 0) @(posedge clk);
  endtask

  task automatic reg_write(int hop, logic [15:0] address, logic [15:0] data);
    post_write(hop, address, data);
    ring_sync();
  endtask

  task automatic reg_read(int hop, logic [15:0] address, output logic [15:0] value);
    ring_results.delete();
    ring_result_cycles.delete();
    post_read(hop, address);
    ring_sync();
    value = take_value();
  endtask

  task automatic reg_expect(int hop, logic [15:0] address, logic [15:0] wanted, logic [15:0] mask = 16'hFFFF);
    post_expect(hop, address, wanted, mask);
    ring_sync();
  endtask

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && !ring_in_valid;
  endfunction

  // Words around a ring reset may be lost, so the master forgets them. A read
  // of an unused address is sent behind them, and once its error answer is
  // out no earlier response can follow.
  localparam logic [15:0] SETTLE_ADDRESS = 16'h00EE;

  task automatic ring_settle();
    longint limit;
    bit     answered;
    limit = cycle + RING_TIMEOUT;
    while (!ring_idle() && cycle < limit) @(posedge clk);
    if (!ring_idle()) error("ring_in words not taken after a ring reset");
    ring_notes.delete();
    ring_post(OP_READ, 0, SETTLE_ADDRESS, 16'h0);
    answered = 1'b0;
    limit    = cycle + RING_TIMEOUT;
    while (!answered && cycle < limit) begin
      @(posedge clk);
      foreach (ring_responses[index])
        if (ring_responses[index] === {OP_ERROR, 14'h0, SETTLE_ADDRESS, CODE_MISSING}) answered = 1'b1;
    end
    if (!answered) error("no answer to the settling read after a ring reset");
    ring_notes.delete();
    ring_responses.delete();
    ring_results.delete();
    ring_result_cycles.delete();
    ring_word_count = 0;
    ring_lenient    = 1'b0;
  endtask

  // ===========================================================================
  // Configuration and status
  // ===========================================================================

  function automatic void post_config(logic [15:0] lambda, logic [15:0] water, logic [15:0] calcium,
                                      logic [15:0] threshold);
    post_write(0, REG_LAMBDA, lambda);
    post_write(0, REG_VNC_WATER, water);
    post_write(0, REG_VNC_CALCIUM, calcium);
    post_write(0, REG_KEDGE_THRESHOLD, threshold);
  endfunction

  function automatic void post_part_config(int part);
    if (part == 2)
      post_config(config_two[0], config_two[1], config_two[2], config_two[3]);
    else
      post_config(config_one[0], config_one[1], config_one[2], config_one[3]);
  endfunction

  // COMMIT reads 1 until the committed set has reached the core. Reads go out
  // in groups of four to save a ring round trip on each.
  task automatic wait_commit_done(string what);
    logic [15:0] value;
    int          tries;
    tries = 0;
    do begin
      ring_results.delete();
      ring_result_cycles.delete();
      repeat (4) post_read(0, REG_COMMIT);
      ring_sync();
      repeat (4) begin
        value = take_value();
        if (value !== 16'h0 && value !== 16'h1) error($sformatf("%s: COMMIT reads %04h", what, value));
      end
      tries++;
    end while (value === 16'h1 && tries < 10);
    if (value !== 16'h0) error($sformatf("%s: COMMIT still reads %04h", what, value));
  endtask

  task automatic apply_config(int part);
    post_part_config(part);
    post_write(0, REG_COMMIT, 16'h1);
    ring_sync();
    wait_commit_done($sformatf("config of part %0d", part));
  endtask

  // The status is read once, after the specified snapshot delay has passed
  // twice.
  task automatic expect_status(logic [7:0] bits, logic [15:0] frames_out, logic [15:0] frames_dropped, string what,
                               longint since = -1);
    int errors_before;
    errors_before = error_count;
    if (since < 0) since = ring_cycle;
    while (ring_cycle < since + SNAPSHOT_CYCLES) @(posedge ring_clk);
    post_expect(0, REG_STATUS, {8'h00, bits});
    post_expect(0, REG_FRAMES_OUT, frames_out);
    post_expect(0, REG_FRAMES_DROPPED, frames_dropped);
    ring_sync();
    if (error_count != errors_before) note({"status check: ", what});
  endtask

  function automatic void post_defaults();
    post_expect(0, REG_LAMBDA, DEFAULT_LAMBDA);
    post_expect(0, REG_VNC_WATER, DEFAULT_VNC);
    post_expect(0, REG_VNC_CALCIUM, DEFAULT_VNC);
    post_expect(0, REG_KEDGE_THRESHOLD, DEFAULT_THRESHOLD);
    post_expect(0, REG_SCRATCH, 16'h0);
    for (int hop = 1; hop <= 4; hop++) begin
      post_expect(hop, REG_WIN_ADDR, 16'h0);
      post_expect(hop, REG_WIN_DATA, 16'h0);
    end
  endfunction

  task automatic expect_defaults(string what);
    int errors_before;
    errors_before = error_count;
    post_defaults();
    ring_sync();
    if (error_count != errors_before) note({"defaults check: ", what});
  endtask

  // ===========================================================================
  // Memory window
  // ===========================================================================

  function automatic int global_index(int hop, int local_address);
    int local_row;
    int local_column;
    int row;
    int column;
    local_row    = local_address / 16;
    local_column = local_address % 16;
    row          = (hop == 1 || hop == 2) ? local_row : 31 - local_row;
    column       = (hop == 1 || hop == 4) ? local_column : 31 - local_column;
    return row * 32 + column;
  endfunction

  function automatic void post_window_load(int hop, int memory, int address, logic [127:0] word);
    post_write(hop, REG_WIN_ADDR, {4'h0, 4'(memory), 8'(address)});
    for (int lane = 0; lane < 8; lane++) post_write(hop, REG_WIN_DATA + 16'(lane), word[16 * lane +: 16]);
  endfunction

  // Without all_lanes only lanes 0 and 7 are read.
  function automatic void post_window_expect(int hop, logic [127:0] word, bit all_lanes = 1'b1);
    for (int lane = 0; lane < 8; lane++)
      if (all_lanes || lane == 0 || lane == 7) post_expect(hop, REG_WIN_DATA + 16'(lane), word[16 * lane +: 16]);
  endfunction

  // Reads a word through the window and compares it. A 64-bit memory reads
  // lanes 4 to 7 as 0. Without preload, WIN_DATA must already differ from
  // the word, so that a read that loads nothing is seen.
  function automatic void post_window_check(int hop, int memory, int address, logic [127:0] wanted,
                                           bit preload = 1'b1, bit all_lanes = 1'b1);
    if (preload)
      post_window_load(hop, memory, address, ~wanted);
    else
      post_write(hop, REG_WIN_ADDR, {4'h0, 4'(memory), 8'(address)});
    post_write(hop, REG_WIN_CMD, 16'd1);
    post_window_expect(hop, memory >= 7 ? {64'h0, wanted[63:0]} : wanted, all_lanes);
  endfunction

  task automatic window_check(int hop, int memory, int address, logic [127:0] wanted, bit preload = 1'b1,
                              bit all_lanes = 1'b1);
    int errors_before;
    errors_before = error_count;
    post_window_check(hop, memory, address, wanted, preload, all_lanes);
    ring_sync();
    if (error_count != errors_before) note($sformatf("window check of %s memory %0d address %02h", slice_name(hop), memory, address));
  endtask

  // ===========================================================================
  // Waits
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_taken(longint count, string what);
    longint limit;
    limit = cycle + 4 * (count - det_taken) + FRAME_TIMEOUT;
    while (det_taken < count && cycle < limit) @(posedge clk);
    if (det_taken < count) error($sformatf("%s: %0d beats taken, expected %0d", what, det_taken, count));
  endtask

  task automatic wait_detector_idle(string what);
    longint limit;
    limit = cycle + 4 * det_queue.size() + 4 * FRAME_TIMEOUT;
    while (!detector_idle() && cycle < limit) @(posedge clk);
    if (!detector_idle()) error($sformatf("%s: %0d beats still waiting at the detector port", what, det_queue.size()));
  endtask

  task automatic wait_words(longint count, string what);
    longint limit;
    limit = cycle + FRAME_TIMEOUT + 4 * det_queue.size();
    while (out_words < count && cycle < limit) @(posedge clk);
    if (out_words < count) error($sformatf("%s: %0d map words, expected %0d", what, out_words, count));
  endtask

  // Ring traffic while frames run: 1 reads, 2 uncommitted writes followed by
  // a commit of the part 1 set as it stands, 3 the same with the part 2 set.
  task automatic ring_activity(int activity);
    if (activity == 1) begin
      post_expect(0, REG_ID, ID_VALUE);
      post_expect(2 + random_below(3), REG_WIN_ADDR, 16'h0);
    end else begin
      post_config(16'(random32()), 16'(random32()), 16'(random32()), 16'(random32()));
      post_part_config(activity == 3 ? 2 : 1);
      post_write(0, REG_COMMIT, 16'h1);
      post_read(0, REG_COMMIT);
    end
    ring_sync();
    ring_results.delete();
    ring_result_cycles.delete();
  endtask

  task automatic wait_outputs(string what, int activity = 0);
    longint limit;
    longint next_action;
    int     frames;
    frames      = (expect_queue.size() + FRAME_BEATS - 1) / FRAME_BEATS;
    limit       = cycle + longint'(frames + 1) * FRAME_TIMEOUT + 4 * det_queue.size();
    next_action = cycle + 1500;
    while (expect_queue.size() != 0 && cycle < limit) begin
      @(posedge clk);
      if (activity != 0 && cycle >= next_action) begin
        ring_activity(activity);
        next_action = cycle + 1500 + random_below(1000);
      end
    end
    if (expect_queue.size() != 0)
      error($sformatf("%s: %0d map words missing (frame %0d pixel %0d)", what, expect_queue.size(), out_frame, out_pixel));
    wait_cycles(100);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    judge      = 1'b1;
    wait_cycles(60);
  endtask

  // Either reset or both, asserted together between clock edges, each for its
  // own length. A core reset brings the detector source down to stray beats
  // and forgets the frame in flight once the outputs must be quiet. With
  // ring_access, a ring read is posted just before a core reset ends, so that
  // the first cycles after it carry a beat and a ring word.
  task automatic apply_reset(bit core, bit ring, int core_cycles = CORE_RESET_CYCLES,
                             int ring_cycles = RING_RESET_CYCLES, bit ring_access = 1'b0);
    real start;
    real core_end;
    real ring_end;
    #(0.05 + 0.3 * real'(random_below(1000)) / 1000.0);
    start    = $realtime;
    core_end = start + core_cycles * clk_period;
    ring_end = start + ring_cycles * RING_PERIOD;
    if (ring) ring_lenient = 1'b1;
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (core) begin
      repeat (8) @(posedge clk);
      det_flush = 1'b1;
      abandon_output();
    end
    if (ring && (!core || core_end < ring_end)) begin
      if (core) begin
        #(core_end - $realtime);
        rst_n = 1'b1;
      end
      #(ring_end - $realtime);
      ring_rst_n = 1'b1;
    end else begin
      if (ring) begin
        #(ring_end - $realtime);
        ring_rst_n = 1'b1;
      end
      if (ring_access) begin
        #(core_end - 0.5 - $realtime);
        post_read(0, REG_STATUS);
      end
      #(core_end - $realtime);
      rst_n = 1'b1;
    end
    if (ring_access) begin
      ring_sync();
      ring_results.delete();
      ring_result_cycles.delete();
    end
  endtask

  // A reset beside the caller, which waits for it with wait_reset.
  bit reset_running = 1'b0;

  task automatic start_reset(bit core, bit ring, int core_cycles = CORE_RESET_CYCLES);
    reset_running = 1'b1;
    fork
      begin
        apply_reset(core, ring, core_cycles);
        reset_running = 1'b0;
      end
    join_none
  endtask

  task automatic wait_reset();
    while (reset_running) @(posedge clk);
  endtask

  // State after a core reset alone
  task automatic after_core_reset(string what, logic [15:0] scratch, logic [15:0] lambda);
    wait_detector_idle({what, ": stray beats"});
    expect_status(8'h00, 16'h0, 16'h0, what);
    wait_commit_done(what);
    post_expect(0, REG_SCRATCH, scratch);
    post_expect(0, REG_LAMBDA, lambda);
    ring_sync();
  endtask

  // Power-up state after both resets
  task automatic after_both_resets(string what);
    ring_settle();
    wait_detector_idle({what, ": stray beats"});
    expect_status(8'h00, 16'h0, 16'h0, what);
    post_defaults();
    post_expect(0, REG_COMMIT, 16'h0);
    for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0);
    ring_sync();
  endtask

  // ===========================================================================
  // Case runner
  // ===========================================================================

  task automatic run_case(int activity = 0);
    apply_config(1);
    send_beats(1, 0, beats_one_count);
    expect_frames(1, 0, expect_one_count / FRAME_BEATS);
    wait_outputs("part 1", activity);
    if (two_parts) begin
      apply_config(2);
      send_beats(2, 0, beats_two_count);
      expect_frames(2, 0, expect_two_count / FRAME_BEATS);
      wait_outputs("part 2", activity);
    end
    wait_detector_idle("end of case");
    expect_status(status_file[0][7:0], status_file[1], status_file[2], "end of case");
  endtask

  function automatic bit selected(string name);
    string wanted;
    if (!$value$plusargs("test=%s", wanted)) wanted = "workload";
    return wanted == name;
  endfunction

  // ===========================================================================
  // test=workload
  // ===========================================================================

  initial begin : workload
    int          frames;
    longint      interval;
    logic [15:0] solver;
    if (selected("workload")) begin
      watchdog_ns = 2.0e5;
      frames      = 4;
      void'($value$plusargs("frames=%d", frames));
      load_case("workload");
      if (frames < 3 || frames > expect_one_count / FRAME_BEATS) frames = 4;
      power_up();
      apply_config(1);

      // a raw frame's worth of archive words each frame interval
      arc_mode = 2;
      send_planes();
      for (int frame = 0; frame < frames; frame++) send_frame(1, frame);
      expect_frames(1, 0, frames);
      wait_outputs("workload");
      arc_mode = 0;

      interval = 0;
      for (int frame = 1; frame < frame_first_cycle.size(); frame++) begin
        interval = frame_first_cycle[frame] - frame_first_cycle[frame - 1];
        note($sformatf("frame %0d to frame %0d: %0d cycles", frame - 1, frame, interval));
      end
      reg_read(0, REG_SOLVER, solver);
      if (frame_first_cycle.size() == frames) begin
        $display("FIGURE solver_multipliers %0d", solver);
        $display("FIGURE frame_cycles %0d", interval);
      end else begin
        error($sformatf("%0d frames seen, expected %0d", frame_first_cycle.size(), frames));
      end
      if (solver < 5 || solver > 8) error($sformatf("SOLVER reads %0d, accepted 5 to 8", solver));
      if (interval * solver > 49152)
        error($sformatf("frame interval %0d cycles exceeds 49152 / %0d = %0d", interval, solver, 49152 / solver));
      expect_status(status_file[0][7:0], 16'(frames), status_file[2], "workload");
      finish_run();
    end
  end

  // ===========================================================================
  // test=cal_behind
  // ===========================================================================

  initial begin : cal_behind
    if (selected("cal_behind")) begin
      watchdog_ns = 1.5e5;
      load_case("cal_behind");
      power_up();
      run_case();
      finish_run();
    end
  end

  // ===========================================================================
  // test=backpressure
  // ===========================================================================

  // The map stream stops in the first frame's drain until the next frame has
  // been built. That frame's sweeps must wait, and its slices must then read
  // idle, because the build is over and the sweeps have not begun.
  task automatic hold_drain_over_build();
    logic [15:0] value;
    longint      limit;
    bit          built;
    limit = cycle + FRAME_TIMEOUT;
    while (out_words == 0 && cycle < limit) @(posedge clk);
    map_ready_percent = 0;
    built = 1'b0;
    limit = cycle + FRAME_TIMEOUT;
    do begin
      wait_cycles(300);
      reg_read(1, REG_SLICE_STATUS, value);
      if (value == 16'h0005) built = 1'b1;
    end while (!(built && value == 16'h0000) && cycle < limit);
    if (!built || value !== 16'h0000)
      error($sformatf("NW SLICE_STATUS %04h with the drain held, expected the build (0005) and then idle (0000)", value));
    for (int hop = 2; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0000);
    ring_sync();
    map_ready_percent = 55;
  endtask

  initial begin : backpressure
    if (selected("backpressure")) begin
      watchdog_ns = 1.5e5;
      load_case("random_small");
      power_up();
      det_gap_percent    = 35;
      map_ready_percent  = 55;
      ring_gap_percent   = 30;
      ring_ready_percent = 60;
      apply_config(1);
      send_beats(1, 0, PLANE_BEATS + 2 * FRAME_BEATS);
      expect_frames(1, 0, 2);
      hold_drain_over_build();
      wait_outputs("random_small", 1);
      wait_detector_idle("end of case");
      expect_status(status_file[0][7:0], 16'd2, status_file[2], "two frames");
      finish_run();
    end
  end

  // ===========================================================================
  // test=core_reset
  // ===========================================================================

  initial begin : core_reset
    longint      base;
    longint      words;
    logic [47:0] response;
    if (selected("core_reset")) begin
      watchdog_ns = 2.0e5;
      load_case("workload");
      power_up();
      apply_config(1);

      // uncommitted values, which the core's full copy must not take
      post_write(0, REG_SCRATCH, 16'hA55A);
      post_write(0, REG_LAMBDA, 16'h0333);
      ring_sync();

      // in a calibration plane
      base = det_taken;
      send_planes();
      send_frame(1, 0);
      expect_frames(1, 0, 1);
      wait_taken(base + 2600, "plane");
      apply_reset(1'b1, 1'b0, CORE_RESET_CYCLES, RING_RESET_CYCLES, 1'b1);
      after_core_reset("reset in a plane", 16'hA55A, 16'h0333);

      // in the second frame's fill, while the first is solved
      base  = det_taken;
      words = out_words;
      send_planes();
      send_frame(1, 0);
      send_frame(1, 1);
      expect_frames(1, 0, 2);
      wait_taken(base + PLANE_BEATS + FRAME_BEATS + 500, "fill");
      if (out_words != words) error("map words before the first frame can have been solved");
      apply_reset(1'b1, 1'b0, CORE_RESET_CYCLES, RING_RESET_CYCLES, 1'b1);
      after_core_reset("reset in a fill and a solve", 16'hA55A, 16'h0333);

      // in a drain, while the next frame builds
      send_planes();
      send_frame(1, 2);
      send_frame(1, 3);
      expect_frames(1, 2, 2);
      wait_words(out_words + 500, "drain");
      apply_reset(1'b1, 1'b0, CORE_RESET_CYCLES, RING_RESET_CYCLES, 1'b1);
      after_core_reset("reset in a drain", 16'hA55A, 16'h0333);

      // during a window command, which answers OK or error 2
      post_window_load(2, 0, 8'h21, '0);
      ring_sync();
      base = ring_taken;
      post_raw({OP_WRITE, 10'd2, 4'h0}, REG_WIN_CMD, 16'd1);
      while (ring_taken < base + 3) @(posedge clk);
      wait_cycles(3);
      start_reset(1'b1, 1'b0);
      ring_sync();
      response = take_result();
      wait_reset();
      if (!(response[47:46] == OP_OK || (response[47:46] == OP_ERROR && response[15:0] == CODE_RESET)))
        error($sformatf("window command cut by a core reset: answer %0d code %0d", response[47:46], response[15:0]));
      after_core_reset("reset in a window command", 16'hA55A, 16'h0333);
      window_check(2, 0, 8'h21, beats_one[global_index(2, 8'h21)][127:0]);

      // a whole frame after the last reset
      send_planes();
      send_frame(1, 0);
      expect_frames(1, 0, 1);
      wait_outputs("frame after the resets");
      expect_status(8'hF0, 16'd1, 16'd0, "after the resets");
      post_expect(0, REG_SCRATCH, 16'hA55A);
      post_expect(0, REG_LAMBDA, 16'h0333);
      ring_sync();
      finish_run();
    end
  end

  // ===========================================================================
  // test=ring_reset
  // ===========================================================================

  initial begin : ring_reset
    longint      base;
    longint      limit;
    logic [15:0] solver;
    logic [47:0] response;
    if (selected("ring_reset")) begin
      watchdog_ns = 1.0e5;
      load_case("workload");
      power_up();
      apply_config(1);
      reg_read(0, REG_SOLVER, solver);

      // ring registers away from their defaults
      post_write(0, REG_SCRATCH, 16'h1234);
      post_write(0, REG_LAMBDA, 16'h0777);
      post_write(0, REG_VNC_WATER, 16'h1111);
      post_write(0, REG_VNC_CALCIUM, 16'h2222);
      post_write(0, REG_KEDGE_THRESHOLD, 16'h7777);
      for (int hop = 1; hop <= 4; hop++) begin
        post_write(hop, REG_WIN_ADDR, 16'h0345);
        post_write(hop, REG_WIN_DATA, 16'hBEEF);
      end
      ring_sync();

      send_planes();
      send_frame(1, 0);
      expect_frames(1, 0, 1);

      // in the middle of a message, while the frame fills, and the last
      // message, sent whole after the reset, must be answered
      wait_taken(PLANE_BEATS + 300, "frame");
      ring_lenient = 1'b1;
      base = ring_taken;
      for (int index = 0; index < 6; index++) ring_post(OP_READ, 0, REG_SCRATCH, 16'h0);
      ring_post(OP_READ, 0, REG_ID, 16'h0);
      while (ring_taken < base + 4) @(posedge ring_clk);
      apply_reset(1'b0, 1'b1);
      limit = cycle + RING_TIMEOUT;
      while (!ring_idle() && cycle < limit) @(posedge clk);
      wait_ring_cycles(200);
      if (ring_responses.size() == 0) begin
        error("no response after a ring reset in mid-message");
      end else begin
        response = ring_responses[ring_responses.size() - 1];
        if (response !== {OP_OK, 14'h0, REG_ID, ID_VALUE})
          error($sformatf("last response after a ring reset: %012h, expected an ID read", response));
      end
      ring_settle();
      expect_defaults("after a ring reset in mid-message");
      wait_commit_done("full copy after a ring reset");
      wait_ring_cycles(SNAPSHOT_CYCLES);
      reg_expect(0, REG_STATUS, 16'h00F0, 16'h03FF);

      // words offered throughout a ring reset in the frame's drain, none of
      // which may be lost, and the COMMIT meets the full copy that follows
      // the reset and waits for it
      wait_words(300, "drain");
      start_reset(1'b0, 1'b1);
      wait_ring_cycles(6);
      post_write(0, REG_COMMIT, 16'h1);
      post_expect(0, REG_ID, ID_VALUE);
      post_expect(0, REG_SOLVER, solver);
      post_expect(3, REG_WIN_ADDR, 16'h0);
      post_expect(0, REG_LAMBDA, DEFAULT_LAMBDA);
      wait_reset();
      ring_sync();
      ring_lenient = 1'b0;

      wait_outputs("frame through two ring resets");
      expect_status(8'hF0, 16'd1, 16'd0, "after the ring resets");
      finish_run();
    end
  end

  // ===========================================================================
  // test=both_resets
  // ===========================================================================

  // Order 0 asserts both at once, 1 the core reset first, 2 the ring reset
  // first, the second within 20 cycles of the first. Each is held for its
  // minimum length.
  task automatic both_resets(int order);
    int  gap;
    real start;
    gap = 1 + random_below(20);
    note($sformatf("both resets, order %0d, gap %0d cycles", order, gap));
    if (order == 0) begin
      apply_reset(1'b1, 1'b1);
    end else begin
      start_reset(order == 1, order == 2);
      wait_cycles(gap);
      #(0.2);
      start = $realtime;
      if (order == 1) begin
        ring_lenient = 1'b1;
        ring_rst_n   = 1'b0;
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n   = 1'b1;
      end else begin
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        det_flush = 1'b1;
        abandon_output();

        // Timed from the fall, because eight periods after the eighth edge
        // can land on the sixteenth edge itself.
        #(start + CORE_RESET_CYCLES * clk_period - $realtime);
        rst_n = 1'b1;
      end
      wait_reset();
    end
    after_both_resets($sformatf("both resets, order %0d", order));
  endtask

  initial begin : both_resets_run
    int     seed;
    longint stop;
    longint base;
    if (selected("both_resets")) begin
      watchdog_ns = 1.5e5;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));

      // random state: part of a case under random stalls and ring reads
      load_case("random_small");
      power_up();
      apply_config(1);
      det_gap_percent    = 20;
      map_ready_percent  = 70;
      ring_ready_percent = 80;
      send_beats(1, 0, beats_one_count);
      expect_frames(1, 0, expect_one_count / FRAME_BEATS);
      stop = cycle + 3000 + random_below(15000);
      while (cycle < stop) begin
        wait_cycles(1000);
        reg_expect(0, REG_ID, ID_VALUE);
      end
      ring_lenient = 1'b1;
      ring_post(OP_READ, 0, REG_SCRATCH, 16'h0);
      both_resets(seed % 3);
      det_gap_percent    = 0;
      map_ready_percent  = 100;
      ring_ready_percent = 100;

      // a second pair in another order, in a calibration plane
      load_case("workload");
      base = det_taken;
      send_planes();
      wait_taken(base + 500 + random_below(3000), "plane");
      both_resets((seed + 1) % 3);

      // the third order in a plane, with a commit of another set crossing
      base = det_taken;
      send_planes();
      wait_taken(base + 500 + random_below(3000), "plane");
      base = ring_taken + 12;
      ring_post(OP_WRITE, 0, REG_LAMBDA, 16'h0C00);
      ring_post(OP_WRITE, 0, REG_VNC_WATER, 16'h3000);
      ring_post(OP_WRITE, 0, REG_VNC_CALCIUM, 16'hE800);
      ring_post(OP_WRITE, 0, REG_KEDGE_THRESHOLD, 16'h0200);
      ring_post(OP_WRITE, 0, REG_COMMIT, 16'h1);
      wait_command_taken(base, 1'b1, random_below(12));
      both_resets((seed + 2) % 3);

      // the defaults are in the core with no commit
      send_planes();
      send_frame(1, 0);
      expect_frames(1, 0, 1);
      wait_outputs("default configuration after both resets");
      finish_run();
    end
  end

  // ===========================================================================
  // test=reset_crossing
  // ===========================================================================

  // Offsets count edges after the last word of a command is taken at ring_in,
  // ring_clk edges for ring resets and clk edges for core resets. Each sweep
  // must reach past the end of the crossing as measured at the ports, and a
  // frame checks the core's configuration every so many offsets.
  task automatic wait_command_taken(longint base, bit ring_edges, int offset);
    if (ring_edges) begin
      @(posedge ring_clk);
      while (ring_taken < base + 3) @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
    end else begin
      @(posedge clk);
      while (ring_taken < base + 3) @(posedge clk);
      repeat (offset) @(posedge clk);
    end
  endtask

  // Cycles from the last word of a message taken at ring_in to its response.
  task automatic command_latency(logic [15:0] header, logic [15:0] address, logic [15:0] data, output longint latency,
                                 output logic [47:0] response);
    longint base;
    longint taken_cycle;
    ring_results.delete();
    ring_result_cycles.delete();
    base = ring_taken;
    post_raw(header, address, data);
    wait_command_taken(base, 1'b0, 0);
    taken_cycle = cycle;
    ring_sync();
    latency  = ring_result_cycles.size() != 0 ? ring_result_cycles[0] - taken_cycle : 0;
    response = take_result();
  endtask

  // An idle NW window write of the complement of a calibration 2 word, cut by
  // a core reset at the given offset, then read back. Lanes 0 and 7 are set
  // to a third value before the read, so a read that loads nothing is seen.
  task automatic window_write_lands(int offset, int address, output bit landed);
    logic [127:0] word;
    logic [47:0]  response;
    logic [15:0]  lane_first;
    logic [15:0]  lane_last;
    longint       base;
    word = beats_one[2 * FRAME_BEATS + global_index(1, address)][127:0];
    post_window_load(1, 2, address, ~word);
    ring_sync();
    ring_results.delete();
    ring_result_cycles.delete();
    base = ring_taken;
    post_raw({OP_WRITE, 10'd1, 4'h0}, REG_WIN_CMD, 16'd2);
    wait_command_taken(base, 1'b0, offset);
    apply_reset(1'b1, 1'b0);

    post_write(1, REG_WIN_DATA, word[15:0] ^ 16'h00FF);
    post_write(1, REG_WIN_DATA + 16'd7, word[127:112] ^ 16'h00FF);
    post_write(1, REG_WIN_CMD, 16'd1);
    post_raw({OP_READ, 10'd1, 4'h0}, REG_WIN_DATA, 16'h0);
    post_raw({OP_READ, 10'd1, 4'h0}, REG_WIN_DATA + 16'd7, 16'h0);
    ring_sync();
    response   = take_result();
    lane_first = take_value();
    lane_last  = take_value();
    landed     = {lane_first, lane_last} === ~{word[15:0], word[127:112]};
    if (!landed && {lane_first, lane_last} !== {word[15:0], word[127:112]})
      error($sformatf("idle window write with a core reset at offset %0d: read back %04h %04h, expected %04h %04h %s",
                      offset, lane_first, lane_last, word[15:0], word[127:112],
                      $sformatf("or %04h %04h", ~word[15:0], ~word[127:112])));
    if (!(response[47:46] == OP_ERROR && response[15:0] == CODE_RESET) && !(response[47:46] == OP_OK && landed))
      error($sformatf("idle window write with a core reset at offset %0d: answer %0d code %0d, written %0d", offset,
                      response[47:46], response[15:0], landed));
  endtask

  // A NW window command (1 read, 2 write) while the slice builds a count
  // frame, cut by a core reset at the given offset. The calibration word must
  // be unchanged and WIN_DATA must hold the complement loaded before it. When
  // timed, a refused command without a reset is timed first.
  task automatic refused_window_offset(int command, int offset, int memory, int address, bit all_lanes, bit timed,
                                       output longint latency);
    logic [127:0] word;
    logic [47:0]  response;
    longint       base;
    int           errors_before;
    string        kind;
    string        what;
    kind = command == 1 ? "read" : "write";
    what = $sformatf("window %s in a build with a core reset at offset %0d", kind, offset);
    word = beats_one[memory * FRAME_BEATS + global_index(1, address)][127:0];

    // planes and a count frame, the window loaded meanwhile
    send_planes();
    send_frame(1, 0);
    post_window_load(1, memory, address, ~word);
    ring_sync();
    wait_detector_idle("planes and frame");
    latency = 0;
    if (timed) begin
      command_latency({OP_WRITE, 10'd1, 4'h0}, REG_WIN_CMD, 16'(command), latency, response);
      if (response[47:46] != OP_ERROR || response[15:0] != CODE_BUSY)
        error($sformatf("window %s in a build: answer %0d code %0d, expected ERROR 1", kind, response[47:46],
                        response[15:0]));
    end

    // the command, with the build shown running just before it
    errors_before = error_count;
    ring_results.delete();
    ring_result_cycles.delete();
    base = ring_taken + 3;
    post_expect(1, REG_SLICE_STATUS, 16'h0005);
    post_raw({OP_WRITE, 10'd1, 4'h0}, REG_WIN_CMD, 16'(command));
    wait_command_taken(base, 1'b0, offset);
    apply_reset(1'b1, 1'b0);

    // WIN_DATA untouched, then the word read with the slice idle
    post_window_expect(1, ~word, all_lanes);
    post_window_check(1, memory, address, word, 1'b0, all_lanes);
    ring_sync();
    response = take_result();
    if (response[47:46] != OP_ERROR || !(response[15:0] == CODE_RESET || response[15:0] == CODE_BUSY))
      error($sformatf("%s: answer %s %04h, expected ERROR 2 or ERROR 1", what, operation_name(response[47:46]),
                      response[15:0]));
    if (error_count != errors_before) note($sformatf("%s, memory %0d address %02h", what, memory, address));
  endtask

  initial begin : reset_crossing
    int          core_span;
    int          core_frames;
    int          ring_span;
    int          ring_frames;
    int          window_core_span;
    int          window_ring_span;
    int          busy_lead;
    int          busy_span;
    int          busy_first;
    int          busy_last;
    int          low;
    int          high;
    int          middle;
    bit          landed;
    bit          landed_late;
    longint      served_read_cycles;
    longint      served_write_cycles;
    longint      served_cycles;
    longint      busy_cycles;
    string       kind;
    int          frame;
    int          hop;
    int          address;
    longint      base;
    longint      commit_cycles;
    longint      window_cycles;
    longint      plain_cycles;
    longint      released;
    logic [47:0] response;
    logic [127:0] word;
    logic [127:0] previous;
    logic [127:0] expected;
    logic [15:0] lane_first;
    logic [15:0] lane_last;
    int          errors_before;
    bit          all_lanes;
    bit          use_two;
    if (selected("reset_crossing")) begin
      watchdog_ns      = 5.0e5;
      core_span        = 52;
      core_frames      = 52;
      ring_span        = 12;
      ring_frames      = 12;
      window_core_span = 80;
      window_ring_span = 18;
      busy_lead        = 1;
      busy_span        = 8;
      void'($value$plusargs("core_span=%d", core_span));
      void'($value$plusargs("core_frames=%d", core_frames));
      void'($value$plusargs("ring_span=%d", ring_span));
      void'($value$plusargs("ring_frames=%d", ring_frames));
      void'($value$plusargs("window_core_span=%d", window_core_span));
      void'($value$plusargs("window_ring_span=%d", window_ring_span));
      void'($value$plusargs("busy_lead=%d", busy_lead));
      void'($value$plusargs("busy_span=%d", busy_span));
      load_case("workload");
      power_up();
      apply_config(1);
      send_planes();
      wait_detector_idle("planes");

      // Crossing lengths at the ports. The COMMIT copy lasts from the COMMIT
      // response to the first read of 0 behind it, and a window read lasts as
      // long as its answer comes later than that of a plain register read of
      // the same station. Half the plain read's latency is allowed for the
      // way in, and 4 ring cycles for the top station to execute the COMMIT.
      command_latency({OP_READ, 10'd1, 4'h0}, REG_WIN_ADDR, 16'h0, plain_cycles, response);
      command_latency({OP_WRITE, 10'd1, 4'h0}, REG_WIN_CMD, 16'd1, window_cycles, response);
      if (response[47:46] != OP_OK)
        error($sformatf("idle window read: answer %0d code %0d", response[47:46], response[15:0]));
      command_latency({OP_WRITE, 10'd1, 4'h0}, REG_WIN_CMD, 16'd2, served_write_cycles, response);
      if (response[47:46] != OP_OK)
        error($sformatf("idle window write: answer %0d code %0d", response[47:46], response[15:0]));
      served_read_cycles = window_cycles;
      ring_results.delete();
      ring_result_cycles.delete();
      post_raw({OP_WRITE, 10'd0, 4'h0}, REG_COMMIT, 16'h1);
      for (int index = 0; index < 16; index++) post_raw({OP_READ, 10'd0, 4'h0}, REG_COMMIT, 16'h0);
      ring_sync();
      commit_cycles = 0;
      for (int index = 16; index > 0; index--)
        if (ring_results.size() == 17 && ring_results[index][15:0] == 16'h0)
          commit_cycles = ring_result_cycles[index] - ring_result_cycles[0];
      ring_results.delete();
      ring_result_cycles.delete();
      commit_cycles = commit_cycles + longint'(4.0 * RING_PERIOD / clk_period);
      window_cycles = window_cycles - plain_cycles / 2;
      note($sformatf("sweeps to cover: COMMIT %0d cycles, window read %0d cycles", commit_cycles, window_cycles));
      if (core_span < commit_cycles)
        error($sformatf("core_span %0d does not cover the COMMIT crossing of %0d cycles", core_span, commit_cycles));
      if (real'(ring_span) * RING_PERIOD < real'(commit_cycles) * clk_period)
        error($sformatf("ring_span %0d does not cover the COMMIT crossing of %0d cycles", ring_span, commit_cycles));
      if (window_core_span < window_cycles)
        error($sformatf("window_core_span %0d does not cover the window crossing of %0d cycles", window_core_span,
                        window_cycles));
      if (real'(window_ring_span) * RING_PERIOD < real'(window_cycles) * clk_period)
        error($sformatf("window_ring_span %0d does not cover the window crossing of %0d cycles", window_ring_span,
                        window_cycles));

      // ring reset in a COMMIT crossing: the core ends with the defaults
      frame = 0;
      for (int offset = 0; offset < ring_span; offset++) begin
        // responses around the reset may be lost, so these carry no notes
        base = ring_taken + 12;
        ring_post(OP_WRITE, 0, REG_LAMBDA, 16'h0C00);
        ring_post(OP_WRITE, 0, REG_VNC_WATER, 16'h3000);
        ring_post(OP_WRITE, 0, REG_VNC_CALCIUM, 16'hE800);
        ring_post(OP_WRITE, 0, REG_KEDGE_THRESHOLD, 16'h0200);
        ring_post(OP_WRITE, 0, REG_COMMIT, 16'h1);
        wait_command_taken(base, 1'b1, offset);
        apply_reset(1'b0, 1'b1);
        released = ring_cycle;
        ring_settle();
        wait_commit_done($sformatf("ring reset at COMMIT offset %0d", offset));
        if (offset % 4 == 3)
          expect_status(8'hF0, 16'(frame), 16'h0, $sformatf("ring reset at COMMIT offset %0d", offset), released);
        if (offset % ring_frames == ring_frames / 2) begin
          send_frame(1, frame % 6);
          expect_frames(1, frame % 6, 1);
          wait_outputs($sformatf("defaults after a ring reset at COMMIT offset %0d", offset));
          frame++;
        end
      end

      // ring reset in a window read, which may be lost, and the station
      // resets WIN_DATA to 0, so the check after it needs no preload
      for (int offset = 0; offset < window_ring_span; offset++) begin
        hop     = 1 + offset % 4;
        address = 8'h40 + offset;
        post_write(hop, REG_WIN_ADDR, 16'(address));
        post_write(hop, REG_WIN_DATA + 16'd7, 16'hFFFF);
        ring_sync();
        base = ring_taken;
        ring_post(OP_WRITE, hop, REG_WIN_CMD, 16'd1);
        wait_command_taken(base, 1'b1, offset);
        apply_reset(1'b0, 1'b1);
        ring_settle();
        post_expect(0, REG_LAMBDA, DEFAULT_LAMBDA);
        post_expect(hop, REG_WIN_ADDR, 16'h0);
        post_expect(hop, REG_WIN_DATA + 16'd7, 16'h0);
        word      = beats_one[global_index(hop, address)][127:0];
        all_lanes = offset % 4 == 3 || word[15:0] == 16'h0 || word[127:112] == 16'h0;
        window_check(hop, 0, address, word, 1'b0, all_lanes);
      end

      // core reset in a window read of the first slice: OK or error 2, then a
      // read of a new address that must work, which the next offset reuses
      hop      = 1;
      previous = beats_one[3 * FRAME_BEATS + global_index(hop, 8'h80)][127:0];
      post_write(hop, REG_WIN_ADDR, 16'h0380);
      post_write(hop, REG_WIN_DATA, ~previous[15:0]);
      post_write(hop, REG_WIN_DATA + 16'd7, ~previous[127:112]);
      ring_sync();
      for (int offset = 0; offset < window_core_span; offset++) begin
        address = 8'h81 + offset;
        base = ring_taken;
        post_raw({OP_WRITE, 10'(hop), 4'h0}, REG_WIN_CMD, 16'd1);
        wait_command_taken(base, 1'b0, offset);
        apply_reset(1'b1, 1'b0);
        released = ring_cycle;

        // WIN_DATA behind the answer
        post_raw({OP_READ, 10'(hop), 4'h0}, REG_WIN_DATA, 16'h0);
        post_raw({OP_READ, 10'(hop), 4'h0}, REG_WIN_DATA + 16'd7, 16'h0);

        // read of the next word
        errors_before = error_count;
        word          = beats_one[3 * FRAME_BEATS + global_index(hop, address)][127:0];
        all_lanes     = offset % 4 == 3 || offset == 0 || word[15:0] == previous[15:0] ||
                        word[127:112] == previous[127:112] || word[15:0] == ~previous[15:0] ||
                        word[127:112] == ~previous[127:112];
        post_window_check(hop, 3, address, word, 1'b0, all_lanes);

        // The next offset reads this word again, so lanes 0 and 7 are written
        // with its complement to show an OK answer that loads nothing.
        post_write(hop, REG_WIN_DATA, ~word[15:0]);
        post_write(hop, REG_WIN_DATA + 16'd7, ~word[127:112]);
        ring_sync();
        if (error_count != errors_before)
          note($sformatf("window check of %s memory 3 address %02h", slice_name(hop), address));

        // OK loads the word, error 2 leaves WIN_DATA as it was
        response   = take_result();
        lane_first = take_value();
        lane_last  = take_value();
        if (response[47:46] == OP_OK)
          expected = previous;
        else
          expected = ~previous;
        if (!(response[47:46] == OP_OK || (response[47:46] == OP_ERROR && response[15:0] == CODE_RESET)))
          error($sformatf("window read with a core reset at offset %0d: answer %0d code %0d", offset, response[47:46],
                          response[15:0]));
        else if (lane_first !== expected[15:0] || lane_last !== expected[127:112])
          error($sformatf("window read with a core reset at offset %0d, answer %0d: lanes 0 and 7 %04h %04h, expected %04h %04h",
                          offset, response[47:46], lane_first, lane_last, expected[15:0], expected[127:112]));
        previous = word;
        if (offset % 4 == 3)
          expect_status(8'h00, 16'h0, 16'h0, $sformatf("core reset at window offset %0d", offset), released);
      end

      // Access boundary: the first offset at which a core reset no longer
      // stops an idle window write. A refused command is answered as late as
      // a served one, so the core end decides it at the same access.
      window_write_lands(0, 8'h00, landed);
      window_write_lands(int'(window_cycles), 8'h01, landed_late);
      if (landed || !landed_late)
        error($sformatf("no access boundary: idle window write landed %0d with a core reset at offset 0, %0d at %0d",
                        landed, landed_late, window_cycles));
      low     = 0;
      high    = int'(window_cycles);
      address = 8'h02;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        window_write_lands(middle, address, landed);
        address++;
        if (landed)
          high = middle;
        else
          low = middle;
      end
      busy_first = high - busy_lead;
      busy_last  = busy_first + busy_span - 1;
      note($sformatf("window access boundary at offset %0d, refused commands swept from %0d to %0d", high, busy_first,
                     busy_last));
      if (busy_first > high - 1 || busy_last < high + 6 || busy_first < 0)
        error($sformatf("busy sweep %0d to %0d does not cover offsets %0d to %0d around the access boundary",
                        busy_first, busy_last, high - 1, high + 6));

      // core reset in a window read, then a window write, refused in a build
      for (int command = 1; command <= 2; command++) begin
        kind = command == 1 ? "read" : "write";
        for (int offset = busy_first; offset <= busy_last; offset++) begin
          refused_window_offset(command, offset, command, 8'h10 * command + offset - busy_first,
                                (offset - busy_first) % 4 == 3, offset == busy_first, busy_cycles);
          if (offset == busy_first) begin
            served_cycles = command == 1 ? served_read_cycles : served_write_cycles;
            note($sformatf("window %s answered after %0d cycles when served, %0d when refused", kind, served_cycles,
                           busy_cycles));
            if (real'(busy_cycles - served_cycles) * clk_period < -RING_PERIOD ||
                real'(busy_cycles - served_cycles) * clk_period > RING_PERIOD)
              error($sformatf("refused window %s answered after %0d cycles, served after %0d", kind, busy_cycles,
                              served_cycles));
          end
        end
      end

      // core reset in a COMMIT crossing: the core ends with the committed set
      load_case("config_change");
      apply_config(1);
      use_two = 1'b0;
      for (int offset = 0; offset < core_span; offset++) begin
        use_two = !use_two;
        base    = ring_taken + 12;
        post_part_config(use_two ? 2 : 1);
        post_write(0, REG_COMMIT, 16'h1);
        wait_command_taken(base, 1'b0, offset);
        apply_reset(1'b1, 1'b0);
        released = ring_cycle;
        wait_commit_done($sformatf("core reset at COMMIT offset %0d", offset));
        if (offset % 4 == 3)
          expect_status(8'h00, 16'h0, 16'h0, $sformatf("core reset at COMMIT offset %0d", offset), released);
        if (offset % core_frames == core_frames / 2) begin
          wait_detector_idle("stray beats");
          send_planes();
          send_frame(use_two ? 2 : 1, 0);
          expect_frames(use_two ? 2 : 1, 0, 1);
          wait_outputs($sformatf("committed set after a core reset at COMMIT offset %0d", offset));
        end
      end
      finish_run();
    end
  end

  // ===========================================================================
  // test=config_change
  // ===========================================================================

  initial begin : config_change
    longint limit;
    if (selected("config_change")) begin
      watchdog_ns = 1.0e5;
      load_case("config_change");
      power_up();
      apply_config(1);

      // part 1, with uncommitted writes and commits of the unchanged set
      send_beats(1, 0, PLANE_BEATS + FRAME_BEATS);
      expect_frames(1, 0, 1);
      limit = cycle + 3 * FRAME_TIMEOUT;
      while (out_words == 0 && cycle < limit) begin
        ring_activity(2);
        wait_cycles(random_below(1000));
      end
      if (out_words == 0) error("frame 0 has not started its drain");

      // part 2 is committed while frame 0 drains, before its own build
      apply_config(2);
      send_beats(2, 0, FRAME_BEATS);
      expect_frames(2, 0, 1);
      wait_outputs("both parts", 3);
      post_expect(0, REG_LAMBDA, config_two[0]);
      post_expect(0, REG_VNC_WATER, config_two[1]);
      post_expect(0, REG_VNC_CALCIUM, config_two[2]);
      post_expect(0, REG_KEDGE_THRESHOLD, config_two[3]);
      ring_sync();
      expect_status(status_file[0][7:0], status_file[1], status_file[2], "config_change");
      finish_run();
    end
  end

  // ===========================================================================
  // test=malformed_edge
  // ===========================================================================

  initial begin : malformed_edge
    if (selected("malformed_edge")) begin
      watchdog_ns = 2.0e5;
      load_case("malformed");
      power_up();
      run_case();

      // the sticky bits clear with a write of 1, CAL_VALID stays
      reg_write(0, REG_STATUS, 16'hFFFF);
      expect_status({status_file[0][7:4], 4'h0}, status_file[1], status_file[2], "sticky bits cleared");

      apply_reset(1'b1, 1'b1);
      after_both_resets("between cases");
      load_case("edge_values");
      run_case();
      finish_run();
    end
  end

  // ===========================================================================
  // test=archive
  // ===========================================================================

  initial begin : archive_run
    if (selected("archive")) begin
      watchdog_ns = 2.0e4;
      power_up();
      arc_mode = 1;
      wait_cycles(1500);

      // the archive stages have no reset
      apply_reset(1'b1, 1'b0);
      wait_cycles(100);
      apply_reset(1'b0, 1'b1);
      ring_settle();
      wait_cycles(500);
      arc_mode = 0;
      wait_cycles(10);
      if (arc_words < 1000) error($sformatf("only %0d archive words passed", arc_words));
      finish_run();
    end
  end

  // ===========================================================================
  // test=registers
  // ===========================================================================

  logic [15:0] pattern_list    [2] = '{16'hFFFF, 16'h0000};

  task automatic check_pass_through(logic [15:0] header, logic [15:0] address, logic [15:0] data, logic [15:0] leaving);
    logic [47:0] response;
    ring_results.delete();
    post_raw(header, address, data);
    ring_sync();
    response = take_result();
    if (response !== {leaving, address, data})
      error($sformatf("message %04h %04h %04h left ring_out as %012h, expected %04h %04h %04h", header, address, data,
                      response, leaving, address, data));
  endtask

  initial begin : registers
    logic [15:0]  solver;
    logic [15:0]  value;
    logic [15:0]  pattern;
    longint       write_cycle;
    longint       first_zero;
    longint       limit;
    logic [135:0] beat;
    int           hop;
    int           address;
    logic [127:0] memory_words [9];
    if (selected("registers")) begin
      watchdog_ns = 2.0e5;
      load_case("workload");
      power_up();

      // reset values
      post_expect(0, REG_ID, ID_VALUE);
      post_expect(0, REG_COMMIT, 16'h0);
      ring_sync();
      reg_read(0, REG_SOLVER, solver);
      if (solver < 5 || solver > 8) error($sformatf("SOLVER reads %0d, accepted 5 to 8", solver));
      expect_defaults("reset values");
      expect_status(8'h00, 16'h0, 16'h0, "reset values");
      for (int hop = 1; hop <= 4; hop++) begin
        post_expect(hop, REG_SLICE_STATUS, 16'h0);
        for (int lane = 0; lane < 8; lane++) post_expect(hop, REG_WIN_DATA + 16'(lane), 16'h0);
        post_expect(hop, REG_WIN_CMD, 16'h0);
      end
      ring_sync();

      // read and write
      foreach (pattern_list[index]) begin
        pattern = pattern_list[index];
        for (int offset = 0; offset < 4; offset++) post_write(0, REG_LAMBDA + 16'(offset), pattern ^ 16'(offset));
        post_write(0, REG_SCRATCH, pattern ^ 16'h0F0F);
        for (int hop = 1; hop <= 4; hop++) begin
          post_write(hop, REG_WIN_ADDR, pattern);
          for (int lane = 0; lane < 8; lane++) post_write(hop, REG_WIN_DATA + 16'(lane), pattern ^ 16'(lane * 16'h0101));
        end
        for (int offset = 0; offset < 4; offset++) post_expect(0, REG_LAMBDA + 16'(offset), pattern ^ 16'(offset));
        post_expect(0, REG_SCRATCH, pattern ^ 16'h0F0F);
        for (int hop = 1; hop <= 4; hop++) begin
          post_expect(hop, REG_WIN_ADDR, pattern & 16'h0FFF);
          for (int lane = 0; lane < 8; lane++) post_expect(hop, REG_WIN_DATA + 16'(lane), pattern ^ 16'(lane * 16'h0101));
        end
        ring_sync();
      end
      post_config(DEFAULT_LAMBDA, DEFAULT_VNC, DEFAULT_VNC, DEFAULT_THRESHOLD);
      post_write(0, REG_SCRATCH, 16'h0);

      // read-only registers ignore writes and answer OK
      post_write(0, REG_ID, 16'h1234);
      post_write(0, REG_SOLVER, 16'h0003);
      post_write(0, REG_FRAMES_OUT, 16'h5555);
      post_write(0, REG_FRAMES_DROPPED, 16'hAAAA);
      post_write(0, REG_STATUS, 16'hFFF0);
      for (int hop = 1; hop <= 4; hop++) post_write(hop, REG_SLICE_STATUS, 16'hFFFF);
      post_write(3, REG_WIN_CMD, 16'h0);
      post_write(4, REG_WIN_CMD, 16'h7);
      post_expect(0, REG_ID, ID_VALUE);
      post_expect(0, REG_SOLVER, solver);
      for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0);
      post_expect(3, REG_WIN_CMD, 16'h0);
      ring_sync();
      expect_status(8'h00, 16'h0, 16'h0, "read-only writes");

      // unknown addresses and memory codes
      post_error(OP_READ, 0, 16'h000B, 16'h0, CODE_MISSING);
      post_error(OP_READ, 0, 16'h000F, 16'h0, CODE_MISSING);
      post_error(OP_READ, 0, 16'h0100, 16'h0, CODE_MISSING);
      post_error(OP_READ, 0, 16'hFFFF, 16'h0, CODE_MISSING);
      post_error(OP_WRITE, 0, 16'h000B, 16'h0, CODE_MISSING);
      for (int hop = 1; hop <= 4; hop++) begin
        post_error(OP_READ, hop, 16'h000B, 16'h0, CODE_MISSING);
        post_error(OP_WRITE, hop, 16'h0040, 16'h0, CODE_MISSING);
      end
      post_write(1, REG_WIN_ADDR, 16'h0910);
      post_error(OP_WRITE, 1, REG_WIN_CMD, 16'd1, CODE_MISSING);
      post_write(1, REG_WIN_ADDR, 16'h0F10);
      post_error(OP_WRITE, 1, REG_WIN_CMD, 16'd2, CODE_MISSING);
      ring_sync();

      // commands past the last station and responses pass through
      check_pass_through({OP_READ, 10'd5, 4'h0}, 16'h0007, 16'h1234, {OP_READ, 10'd0, 4'h0});
      check_pass_through({OP_READ, 10'd12, 4'h0}, 16'h0002, 16'h0000, {OP_READ, 10'd7, 4'h0});
      check_pass_through({OP_WRITE, 10'd6, 4'h0}, 16'h000A, 16'h4321, {OP_WRITE, 10'd1, 4'h0});
      check_pass_through({OP_OK, 10'd0, 4'h0}, 16'h0055, 16'hBEEF, {OP_OK, 10'd0, 4'h0});
      check_pass_through({OP_ERROR, 10'd9, 4'h0}, 16'h0003, 16'h0002, {OP_ERROR, 10'd9, 4'h0});

      // a lone word and two partial messages are dropped
      ring_queue.push_back({1'b0, 16'h0777});
      ring_queue.push_back({1'b1, OP_WRITE, 10'd0, 4'h0});
      ring_queue.push_back({1'b0, REG_SCRATCH});
      ring_queue.push_back({1'b1, OP_READ, 10'd2, 4'h0});
      ring_queue.push_back({1'b0, REG_WIN_ADDR});
      post_expect(0, REG_ID, ID_VALUE);
      ring_sync();
      if (ring_responses.size() != 0) error($sformatf("%0d responses to dropped words", ring_responses.size()));
      reg_expect(0, REG_SCRATCH, 16'h0);

      // COMMIT reads 1 until the copy has crossed, within 32 ring cycles
      ring_results.delete();
      ring_result_cycles.delete();
      post_raw({OP_WRITE, 10'd0, 4'h0}, REG_COMMIT, 16'h0);
      for (int index = 0; index < 24; index++) post_raw({OP_READ, 10'd0, 4'h0}, REG_COMMIT, 16'h0);
      ring_sync();
      first_zero = 0;
      if (ring_results.size() == 25) begin
        write_cycle = ring_result_cycles[0];
        for (int index = 1; index < 25; index++) begin
          value = ring_results[index][15:0];
          if (value === 16'h0 && first_zero == 0) first_zero = ring_result_cycles[index];
          if (value === 16'h1 && first_zero != 0) error("COMMIT read 1 again after it read 0");
        end
        note($sformatf("COMMIT read 0 %0d cycles after the COMMIT response", first_zero - write_cycle));
        if (first_zero == 0 || real'(first_zero - write_cycle) * clk_period > 40.0 * RING_PERIOD)
          error($sformatf("COMMIT did not read 0 within 32 ring cycles and a read (%0d cycles)", first_zero - write_cycle));
      end
      ring_results.delete();
      ring_result_cycles.delete();

      // sticky bits: a count frame with no calibration and an undefined kind
      send_frame(1, 0);
      beat = beats_one[PLANE_BEATS];
      beat[131:129] = 3'd6;
      det_queue.push_back(beat);
      send_beats(1, PLANE_BEATS + 1, FRAME_BEATS - 1);
      wait_detector_idle("dropped frames");
      expect_status(8'h0C, 16'h0, 16'h1, "no calibration and undefined kind");
      reg_write(0, REG_STATUS, 16'h0004);
      expect_status(8'h08, 16'h0, 16'h1, "count_no_cal cleared");
      reg_write(0, REG_STATUS, 16'h00F8);
      expect_status(8'h00, 16'h0, 16'h1, "kind_error cleared");

      // a short plane, the whole planes, then a short count frame
      send_beats(1, FRAME_BEATS, 10);
      beat = beats_one[FRAME_BEATS + 10];
      beat[132] = 1'b1;
      det_queue.push_back(beat);
      send_planes();
      send_beats(1, PLANE_BEATS, 300);
      beat = beats_one[PLANE_BEATS + 300];
      beat[132] = 1'b1;
      det_queue.push_back(beat);
      wait_detector_idle("short frames");
      expect_status(8'hF3, 16'h0, 16'h2, "malformed plane and count frame");
      reg_write(0, REG_STATUS, 16'h0003);
      expect_status(8'hF0, 16'h0, 16'h2, "malformed bits cleared");

      // each slice's calibration memories hold its own quadrant, mirrored
      for (int hop = 1; hop <= 4; hop++) begin
        post_window_check(hop, 0, 8'h5B, beats_one[global_index(hop, 8'h5B)][127:0]);
        post_window_check(hop, 3, 8'hA4, beats_one[3 * FRAME_BEATS + global_index(hop, 8'hA4)][127:0], 1'b0);
        post_window_check(hop, 1, 8'h8D, beats_one[FRAME_BEATS + global_index(hop, 8'h8D)][127:0], 1'b0);
        post_window_check(hop, 2, 8'h36, beats_one[2 * FRAME_BEATS + global_index(hop, 8'h36)][127:0], 1'b0);
      end
      ring_sync();

      // busy while a frame builds and sweeps, and WIN_DATA unchanged
      post_window_load(3, 0, 8'h11, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677);
      ring_sync();
      send_frame(1, 0);
      expect_frames(1, 0, 1);
      wait_detector_idle("frame");
      wait_cycles(100);
      for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0005);
      post_error(OP_WRITE, 3, REG_WIN_CMD, 16'd1, CODE_BUSY);
      post_error(OP_WRITE, 3, REG_WIN_CMD, 16'd2, CODE_BUSY);
      ring_sync();
      limit = cycle + FRAME_TIMEOUT;
      do reg_read(1, REG_SLICE_STATUS, value); while (value[3:2] != 2'd2 && cycle < limit && out_words == 0);
      if (value !== 16'h0009) error($sformatf("NW SLICE_STATUS %04h, expected the sweeps (0009)", value));
      for (int hop = 2; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0009);
      post_error(OP_WRITE, 3, REG_WIN_CMD, 16'd1, CODE_BUSY);
      post_window_expect(3, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677);
      ring_sync();
      wait_outputs("frame with window commands");
      for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0000);
      ring_sync();

      // every memory while idle, each in one slice and the slices in turn: all
      // are written, then read back, so each read must replace the word of the
      // one before
      for (int memory = 0; memory < 9; memory++) begin
        hop     = 1 + memory % 4;
        address = (37 * memory + 11 * hop + 5) % 256;
        memory_words[memory] = random128();
        post_window_load(hop, memory, address, memory_words[memory]);
        post_write(hop, REG_WIN_CMD, 16'd2);
      end
      for (int memory = 0; memory < 9; memory++) begin
        hop = 1 + memory % 4;
        post_window_check(hop, memory, (37 * memory + 11 * hop + 5) % 256, memory_words[memory], 1'b0);
      end
      ring_sync();
      expect_status(8'hF0, 16'h1, 16'h2, "window writes leave CAL_VALID");

      // a long core reset: live bits, error 2 and a commit into the reset
      start_reset(1'b1, 1'b0, 1200);
      wait_cycles(40);
      post_expect(0, REG_STATUS, 16'h0100, 16'h0100);
      for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0002);
      post_error(OP_WRITE, 4, REG_WIN_CMD, 16'd1, CODE_RESET);
      post_expect(0, REG_COMMIT, 16'h1);
      post_write(0, REG_SCRATCH, 16'h00C3);
      post_write(0, REG_LAMBDA, 16'h0080);
      post_write(0, REG_COMMIT, 16'h1);
      post_expect(0, REG_COMMIT, 16'h1);
      post_expect(0, REG_STATUS, 16'h0300, 16'h0300);
      ring_sync();
      if (!reset_running) error("the long core reset ended before its ring checks");
      wait_reset();
      wait_detector_idle("stray beats");
      expect_status(8'h00, 16'h0, 16'h0, "after a long core reset");
      wait_commit_done("after a long core reset");
      post_expect(0, REG_SCRATCH, 16'h00C3);
      post_expect(0, REG_LAMBDA, 16'h0080);
      for (int hop = 1; hop <= 4; hop++) post_expect(hop, REG_SLICE_STATUS, 16'h0000);
      ring_sync();
      finish_run();
    end
  end

  // ===========================================================================
  // test=scan_reset
  // ===========================================================================

  // In scan_mode each reset is taken from its port past the synchronizer, so
  // both resets must still act and release with the clocks running.
  initial begin : scan_reset_run
    if (selected("scan_reset")) begin
      watchdog_ns = 2.0e4;
      load_case("workload");
      power_up();
      apply_config(1);
      scan_mode = 1'b1;
      wait_cycles(20);
      if (s_axis_det_tready !== 1'b1) error("s_axis_det_tready low on an idle engine in scan_mode");
      if (ring_in_ready !== 1'b1) error("ring_in_ready low on an idle ring in scan_mode");
      fork
        apply_reset(1'b1, 1'b1);
        begin
          wait (rst_n === 1'b0);
          repeat (4) @(posedge clk);
          @(negedge clk);
          if (s_axis_det_tready !== 1'b0) error("s_axis_det_tready high four clk edges into a core reset in scan_mode");
        end
        begin
          wait (ring_rst_n === 1'b0);
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          if (ring_in_ready !== 1'b0) error("ring_in_ready high four ring_clk edges into a ring reset in scan_mode");
        end
      join
      wait_cycles(100);
      if (s_axis_det_tready !== 1'b1) error("s_axis_det_tready still low after a core reset in scan_mode");
      if (ring_in_ready !== 1'b1) error("ring_in_ready still low after a ring reset in scan_mode");
      scan_mode = 1'b0;
      wait_cycles(20);

      // functional again after both resets: a commit and a window word crossing
      apply_reset(1'b1, 1'b1);
      after_both_resets("after scan_mode");
      apply_config(1);
      post_window_load(2, 6, 8'h3C, 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);
      post_write(2, REG_WIN_CMD, 16'd2);
      ring_sync();
      window_check(2, 6, 8'h3C, 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);
      finish_run();
    end
  end

  // ===========================================================================
  // test=reset_handshake
  // ===========================================================================

  // Each reset is asserted just after a falling edge and held for its minimum
  // length, counted in rising edges. The values seen at the falling edge after
  // rising edge N are those that edge N + 1 samples.

  // A detector beat is offered in every cycle, and a map word held since before
  // the reset is offered with tready high from the fourth edge on.
  task automatic core_reset_with_transfers();
    @(negedge clk);
    if (m_axis_map_tvalid !== 1'b1) error("no map word held as the core reset starts");
    rst_n = 1'b0;
    for (int count = 1; count <= CORE_RESET_CYCLES; count++) begin
      @(posedge clk);
      @(negedge clk);
      if (count == 2) map_ready_percent = 100;
      if (count == 3) begin
        if (s_axis_det_tvalid !== 1'b1) error("no detector beat offered at the fourth edge of the core reset");
        if (m_axis_map_tready !== 1'b1) error("m_axis_map_tready low at the fourth edge of the core reset");
      end
      if (count == 8) begin
        det_flush = 1'b1;
        abandon_output();
      end
    end
    rst_n = 1'b1;
  endtask

  // A response is held on ring_out with ring_out_ready low, and is offered
  // ready from the fifth edge on. A read is offered at ring_in from the fourth
  // edge, while the top station is idle, and must be answered after the reset.
  task automatic ring_reset_with_transfers();
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1) error("no response held on ring_out as the ring reset starts");
    if (!ring_idle()) error("ring_in words still offered as the ring reset starts");
    ring_lenient = 1'b1;
    ring_rst_n   = 1'b0;
    for (int count = 1; count <= RING_RESET_CYCLES; count++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (count == 2) post_expect(0, REG_ID, ID_VALUE);
      if (count == 3) begin
        ring_ready_percent = 100;
        if (ring_in_valid !== 1'b1 || ring_in_first !== 1'b1)
          error("no message offered at ring_in at the fourth edge of the ring reset");
      end
      if (count == 4 && ring_out_ready !== 1'b1) error("ring_out_ready low at the fifth edge of the ring reset");
    end
    ring_rst_n = 1'b1;
  endtask

  initial begin : reset_handshake_run
    longint limit;
    if (selected("reset_handshake")) begin
      watchdog_ns = 6.0e4;
      load_case("workload");
      power_up();
      apply_config(1);

      // core reset in a drain held by the map receiver, stray beats offered
      send_planes();
      send_frame(1, 0);
      expect_frames(1, 0, 1);
      wait_words(200, "drain");
      map_ready_percent = 0;
      wait_cycles(50);
      repeat (64) det_queue.push_back(stray_beat());
      wait_cycles(8);
      core_reset_with_transfers();
      after_core_reset("core reset with transfers offered", 16'h0, config_one[0]);

      // ring reset with a response held at ring_out
      ring_ready_percent = 0;
      ring_post(OP_READ, 0, REG_SCRATCH, 16'h0);
      limit = cycle + RING_TIMEOUT;
      while (!(ring_idle() && ring_out_valid) && cycle < limit) @(posedge clk);
      wait_ring_cycles(4);
      ring_reset_with_transfers();
      ring_sync();
      ring_settle();
      reg_expect(0, REG_SCRATCH, 16'h0);
      finish_run();
    end
  end

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin : seed_and_names
    string  name;
    int     seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    case (name)
      "workload", "cal_behind", "backpressure", "core_reset", "ring_reset", "both_resets", "reset_crossing",
      "config_change", "malformed_edge", "archive", "registers", "scan_reset", "reset_handshake": ;
      default: begin
        error({"unknown test ", name});
        finish_run();
      end
    endcase
  end

endmodule
