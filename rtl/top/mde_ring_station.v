// =============================================================================
// mde_ring_station.v  Control ring hop 0 and configuration registers
// =============================================================================

module mde_ring_station #(
  parameter integer SOLVER_MULTIPLIERS = 6
) (
  input             ring_clk,
  input             ring_rst_n,
  input             scan_en,

  // Ring from the port
  input      [15:0] ring_in_data,
  input             ring_in_valid,
  input             ring_in_first,
  output            ring_in_ready,

  // Ring to the first slice
  output     [15:0] ring_out_data,
  output            ring_out_valid,
  output            ring_out_first,
  input             ring_out_ready,

  // Core reset, registered in the core domain
  input             core_rst_n,

  // Configuration crossing
  output reg        config_req,
  input             config_ack,
  output reg [15:0] committed_lambda,
  output reg [15:0] committed_water,
  output reg [15:0] committed_calcium,
  output reg [15:0] committed_threshold,

  // Status crossing
  input             status_req,
  output reg        status_ack,
  output reg [3:0]  status_clear,
  input      [3:0]  snapshot_sticky,
  input      [15:0] snapshot_frames_out,
  input      [15:0] snapshot_frames_dropped,
  input      [3:0]  snapshot_cal_valid
);

  localparam [1:0] STATE_COLLECT = 2'd0;
  localparam [1:0] STATE_EXECUTE = 2'd1;
  localparam [1:0] STATE_SEND    = 2'd2;

  localparam [1:0] OP_WRITE    = 2'd0;
  localparam [1:0] OP_READ     = 2'd1;
  localparam [1:0] OP_OK       = 2'd2;
  localparam [1:0] OP_ERROR    = 2'd3;

  localparam [15:0] ADDR_ID        = 16'h0000;
  localparam [15:0] ADDR_SOLVER    = 16'h0001;
  localparam [15:0] ADDR_LAMBDA    = 16'h0002;
  localparam [15:0] ADDR_WATER     = 16'h0003;
  localparam [15:0] ADDR_CALCIUM   = 16'h0004;
  localparam [15:0] ADDR_THRESHOLD = 16'h0005;
  localparam [15:0] ADDR_COMMIT    = 16'h0006;
  localparam [15:0] ADDR_STATUS    = 16'h0007;
  localparam [15:0] ADDR_OUT       = 16'h0008;
  localparam [15:0] ADDR_DROPPED   = 16'h0009;
  localparam [15:0] ADDR_SCRATCH   = 16'h000A;

  localparam [15:0] ID_VALUE          = 16'h4D44;
  localparam [15:0] DEFAULT_LAMBDA    = 16'h0100;
  localparam [15:0] DEFAULT_WATER     = 16'h4000;
  localparam [15:0] DEFAULT_CALCIUM   = 16'h4000;
  localparam [15:0] DEFAULT_THRESHOLD = 16'h0100;

  localparam [15:0] ERROR_NO_REGISTER = 16'd3;
  localparam [15:0] SOLVER_VALUE      = SOLVER_MULTIPLIERS;

  // ===========================================================================
  // Crossing synchronizers
  // ===========================================================================

  wire core_running;
  wire config_ack_seen;
  wire status_req_seen;

  mde_sync u_core_alive_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  mde_sync u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_seen)
  );

  mde_sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // ===========================================================================
  // Message collection
  // ===========================================================================

  reg [1:0]  state;
  reg [1:0]  word_count;
  reg [1:0]  send_count;
  reg [15:0] header;
  reg [15:0] address;
  reg [15:0] payload;

  wire        take;
  wire [1:0]  op;
  wire [9:0]  hop;
  wire        command;
  wire        local_command;
  wire        known_address;
  wire        crossing_busy;
  wire        execute_stall;
  wire        write_strobe;
  reg  [15:0] read_value;
  reg  [15:0] execute_header;
  reg  [15:0] execute_payload;

  assign ring_in_ready    = ring_rst_n & (state == STATE_COLLECT);
  assign take             = ring_in_valid & ring_in_ready;

  assign op            = header[15:14];
  assign hop           = header[13:4];
  assign command       = (op == OP_WRITE) | (op == OP_READ);
  assign local_command = command & (hop == 10'd0);
  assign known_address = (address <= ADDR_SCRATCH);

  // COMMIT waits while the previous copy is still crossing
  assign crossing_busy = config_req | config_ack_seen;
  assign execute_stall = local_command & (op == OP_WRITE) & (address == ADDR_COMMIT) & crossing_busy;
  assign write_strobe  = (state == STATE_EXECUTE) & local_command & (op == OP_WRITE) & ~execute_stall;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state      <= STATE_COLLECT;
      word_count <= 2'd0;
      send_count <= 2'd0;
    end else begin
      case (state)
        STATE_COLLECT: begin
          if (take) begin
            if (ring_in_first) begin
              word_count <= 2'd1;
            end else if (word_count == 2'd1) begin
              word_count <= 2'd2;
            end else if (word_count == 2'd2) begin
              word_count <= 2'd0;
              state      <= STATE_EXECUTE;
            end
          end
        end
        STATE_EXECUTE: begin
          if (~execute_stall) begin
            state <= STATE_SEND;
          end
        end
        default: begin
          if (ring_out_ready) begin
            if (send_count == 2'd2) begin
              send_count <= 2'd0;
              state      <= STATE_COLLECT;
            end else begin
              send_count <= send_count + 2'd1;
            end
          end
        end
      endcase
    end
  end

  wire header_clk;
  wire header_enable;

  assign header_enable = (take & (ring_in_first | (word_count != 2'd0))) | ((state == STATE_EXECUTE) & ~execute_stall);

  mde_clock_gate u_message_gate (
    .clk       (ring_clk),
    .enable    (header_enable),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always @(posedge header_clk) begin
    if (state == STATE_EXECUTE) begin
      header  <= execute_header;
      payload <= execute_payload;
    end else if (ring_in_first) begin
      header <= ring_in_data;
    end else if (word_count == 2'd1) begin
      address <= ring_in_data;
    end else begin
      payload <= ring_in_data;
    end
  end

  // ===========================================================================
  // Execution and response
  // ===========================================================================

  reg [15:0] lambda;
  reg [15:0] water;
  reg [15:0] calcium;
  reg [15:0] threshold;
  reg [15:0] scratch;
  reg        commit_pending;
  reg [3:0]  status_sticky;
  reg [3:0]  cal_valid_copy;
  reg [15:0] frames_out;
  reg [15:0] frames_dropped;

  always @(*) begin
    case (address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_SOLVER:    read_value = SOLVER_VALUE;
      ADDR_LAMBDA:    read_value = lambda;
      ADDR_WATER:     read_value = water;
      ADDR_CALCIUM:   read_value = calcium;
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_COMMIT:    read_value = {15'd0, commit_pending};
      ADDR_STATUS:    read_value = {6'd0, commit_pending, ~core_running, cal_valid_copy, status_sticky};
      ADDR_OUT:       read_value = frames_out;
      ADDR_DROPPED:   read_value = frames_dropped;
      default:        read_value = scratch;
    endcase
  end

  // Commands for later hops lose one hop, responses pass unchanged
  always @(*) begin
    if (~command) begin
      execute_header  = header;
      execute_payload = payload;
    end else if (~local_command) begin
      execute_header  = {op, hop - 10'd1, header[3:0]};
      execute_payload = payload;
    end else if (~known_address) begin
      execute_header  = {OP_ERROR, 14'd0};
      execute_payload = ERROR_NO_REGISTER;
    end else if (op == OP_READ) begin
      execute_header  = {OP_OK, 14'd0};
      execute_payload = read_value;
    end else begin
      execute_header  = {OP_OK, 14'd0};
      execute_payload = payload;
    end
  end

  assign ring_out_valid = (state == STATE_SEND);
  assign ring_out_first = (send_count == 2'd0);
  assign ring_out_data  = (send_count == 2'd0) ? header : (send_count == 2'd1) ? address : payload;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  wire write_lambda;
  wire write_water;
  wire write_calcium;
  wire write_threshold;
  wire write_scratch;
  wire write_commit;
  wire write_status;
  wire lambda_clk;
  wire water_clk;
  wire calcium_clk;
  wire threshold_clk;
  wire scratch_clk;
  wire committed_clk;

  assign write_lambda    = write_strobe & (address == ADDR_LAMBDA);
  assign write_water     = write_strobe & (address == ADDR_WATER);
  assign write_calcium   = write_strobe & (address == ADDR_CALCIUM);
  assign write_threshold = write_strobe & (address == ADDR_THRESHOLD);
  assign write_scratch   = write_strobe & (address == ADDR_SCRATCH);
  assign write_commit    = write_strobe & (address == ADDR_COMMIT);
  assign write_status    = write_strobe & (address == ADDR_STATUS);

  mde_clock_gate u_lambda_gate (
    .clk       (ring_clk),
    .enable    (write_lambda | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (lambda_clk)
  );

  mde_clock_gate u_water_gate (
    .clk       (ring_clk),
    .enable    (write_water | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (water_clk)
  );

  mde_clock_gate u_calcium_gate (
    .clk       (ring_clk),
    .enable    (write_calcium | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (calcium_clk)
  );

  mde_clock_gate u_threshold_gate (
    .clk       (ring_clk),
    .enable    (write_threshold | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  mde_clock_gate u_scratch_gate (
    .clk       (ring_clk),
    .enable    (write_scratch | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  mde_clock_gate u_committed_gate (
    .clk       (ring_clk),
    .enable    (write_commit | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always @(posedge lambda_clk) begin
    lambda <= ring_rst_n ? payload : DEFAULT_LAMBDA;
  end

  always @(posedge water_clk) begin
    water <= ring_rst_n ? payload : DEFAULT_WATER;
  end

  always @(posedge calcium_clk) begin
    calcium <= ring_rst_n ? payload : DEFAULT_CALCIUM;
  end

  always @(posedge threshold_clk) begin
    threshold <= ring_rst_n ? payload : DEFAULT_THRESHOLD;
  end

  always @(posedge scratch_clk) begin
    scratch <= ring_rst_n ? payload : 16'd0;
  end

  always @(posedge committed_clk) begin
    if (!ring_rst_n) begin
      committed_lambda    <= DEFAULT_LAMBDA;
      committed_water     <= DEFAULT_WATER;
      committed_calcium   <= DEFAULT_CALCIUM;
      committed_threshold <= DEFAULT_THRESHOLD;
    end else begin
      committed_lambda    <= lambda;
      committed_water     <= water;
      committed_calcium   <= calcium;
      committed_threshold <= threshold;
    end
  end

  // ===========================================================================
  // Configuration crossing, ring end
  // ===========================================================================

  // A full copy is owed after either reset, so the core copy always ends
  // equal to the committed set.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_req     <= 1'b0;
      commit_pending <= 1'b1;
    end else if (~core_running) begin
      config_req     <= 1'b0;
      commit_pending <= 1'b1;
    end else if (config_req & config_ack_seen) begin
      config_req     <= 1'b0;
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end else if (~crossing_busy & commit_pending) begin
      config_req <= 1'b1;
    end
  end

  // ===========================================================================
  // Status crossing, ring end
  // ===========================================================================

  reg  [3:0] clear_pending;

  wire       snapshot_take;
  wire [3:0] sticky_clear;
  wire       snapshot_clk;
  wire       clear_clk;

  assign snapshot_take = status_req_seen & ~status_ack & core_running;
  assign sticky_clear  = write_status ? payload[3:0] : 4'h0;

  // Clears collect here and leave with the next acknowledge
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack    <= 1'b0;
      clear_pending <= 4'h0;
    end else begin
      status_ack    <= status_req_seen & core_running;
      clear_pending <= (snapshot_take ? 4'h0 : clear_pending) | sticky_clear;
    end
  end

  mde_clock_gate u_snapshot_gate (
    .clk       (ring_clk),
    .enable    (snapshot_take | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!ring_rst_n) begin
      status_sticky  <= 4'h0;
      cal_valid_copy <= 4'h0;
      frames_out     <= 16'd0;
      frames_dropped <= 16'd0;
    end else begin
      status_sticky  <= snapshot_sticky;
      cal_valid_copy <= snapshot_cal_valid;
      frames_out     <= snapshot_frames_out;
      frames_dropped <= snapshot_frames_dropped;
    end
  end

  // status_clear changes only as the acknowledge rises and has no reset, so a
  // ring reset cannot change it while the core samples it.
  mde_clock_gate u_clear_gate (
    .clk       (ring_clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always @(posedge clear_clk) begin
    status_clear <= clear_pending;
  end

endmodule
