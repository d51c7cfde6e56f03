// =============================================================================
// mde_slice_station.v  Control ring hop and memory window of a slice
// =============================================================================

module mde_slice_station (
  input              ring_clk,
  input              ring_rst,
  input              clk,
  input              rst,
  input              scan_en,
  input              scan_mode,

  // Ring
  input      [15:0]  ring_in_data,
  input              ring_in_valid,
  input              ring_in_first,
  output             ring_in_ready,
  output     [15:0]  ring_out_data,
  output             ring_out_valid,
  output             ring_out_first,
  input              ring_out_ready,

  // Slice state, core domain
  input      [1:0]   core_phase,
  input              slice_idle,
  input              port_access,
  input              sequence_pulse,

  // Memory window, core domain
  output             window_access,
  output             window_write,
  output     [3:0]   window_memory,
  output     [7:0]   window_address,
  output     [127:0] window_write_data,
  input      [127:0] window_read_data
);

  localparam [2:0] STATE_COLLECT = 3'd0;
  localparam [2:0] STATE_EXECUTE = 3'd1;
  localparam [2:0] STATE_SETTLE  = 3'd2;
  localparam [2:0] STATE_CROSS   = 3'd3;
  localparam [2:0] STATE_RELEASE = 3'd4;
  localparam [2:0] STATE_SEND    = 3'd5;

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ  = 2'd1;
  localparam [1:0] OP_OK    = 2'd2;
  localparam [1:0] OP_ERROR = 2'd3;

  localparam [15:0] ADDR_STATUS   = 16'h0000;
  localparam [15:0] ADDR_WINDOW   = 16'h0001;
  localparam [15:0] ADDR_DATA     = 16'h0002;
  localparam [15:0] ADDR_COMMAND  = 16'h000A;

  localparam [15:0] ERROR_BUSY        = 16'd1;
  localparam [15:0] ERROR_RESET       = 16'd2;
  localparam [15:0] ERROR_NO_REGISTER = 16'd3;

  localparam [1:0] RESULT_OK   = 2'd0;
  localparam [1:0] RESULT_BUSY = 2'd1;

  // ===========================================================================
  // Core state synchronizers
  // ===========================================================================

  // The ring end watches the core reset itself, so a command that crosses
  // into a core in reset is answered and never waits for an acknowledge.
  wire [1:0] phase_seen;
  wire       core_reset_seen;

  mde_sync u_phase0_sync (
    .clk (ring_clk),
    .d   (core_phase[0]),
    .q   (phase_seen[0])
  );

  mde_sync u_phase1_sync (
    .clk (ring_clk),
    .d   (core_phase[1]),
    .q   (phase_seen[1])
  );

  mde_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // ===========================================================================
  // Message collection
  // ===========================================================================

  reg  [2:0]  state;
  reg  [1:0]  word_count;
  reg  [1:0]  send_count;
  reg  [15:0] header;
  reg  [15:0] address;
  reg  [15:0] payload;

  wire        take;
  wire [1:0]  op;
  wire [9:0]  hop;
  wire        command;
  wire        local_command;
  wire        window_command;

  assign ring_in_ready  = ~ring_rst & (state == STATE_COLLECT);
  assign take           = ring_in_valid & ring_in_ready;
  assign op             = header[15:14];
  assign hop            = header[13:4];
  assign command        = (op == OP_WRITE) | (op == OP_READ);
  assign local_command  = command & (hop == 10'd0);
  assign window_command = local_command & (op == OP_WRITE) & (address == ADDR_COMMAND)
                        & ((payload == 16'd1) | (payload == 16'd2));

  // A first word always opens a message, and words before one are dropped.
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      word_count <= 2'd0;
    end
    else if (take) begin
      if (ring_in_first)
        word_count <= 2'd1;
      else if (word_count == 2'd2)
        word_count <= 2'd0;
      else if (word_count != 2'd0)
        word_count <= word_count + 2'd1;
    end
  end


  // ===========================================================================
  // Window registers
  // ===========================================================================

  reg  [11:0]  window_register;
  reg  [127:0] window_data;
  reg          request;
  reg          answer_error;
  reg  [15:0]  answer_code;
  wire         acknowledge;
  wire         acknowledge_seen;
  wire [1:0]   crossing_result;
  wire [127:0] crossing_data;
  wire         write_strobe;
  wire         read_back;

  // The read data is taken only with an OK answer, once the acknowledge has
  // fallen with no core reset seen. A core reset clears the acknowledge one
  // clk cycle after it starts, and the crossing's maximum delay of one core
  // period keeps core_reset_seen from rising later than the fall is seen.
  assign write_strobe = (state == STATE_EXECUTE) & local_command & (op == OP_WRITE);
  assign read_back    = (state == STATE_RELEASE) & ~acknowledge_seen & ~core_reset_seen
                      & ~answer_error & (payload == 16'd1);

  always @(posedge ring_clk) begin
    if (ring_rst)
      window_register <= 12'd0;
    else if (write_strobe & (address == ADDR_WINDOW))
      window_register <= payload[11:0];
  end

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_data
      wire lane_clk;
      wire lane_write = write_strobe & (address == ADDR_DATA + lane);

      mde_clock_gate u_gate (
        .clk       (ring_clk),
        .enable    (lane_write | read_back | ring_rst | scan_mode),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always @(posedge lane_clk) begin
        if (ring_rst)
          window_data[16*lane +: 16] <= 16'd0;
        else if (read_back)
          window_data[16*lane +: 16] <= crossing_data[16*lane +: 16];
        else
          window_data[16*lane +: 16] <= payload;
      end
    end
  endgenerate

  reg [15:0] read_value;

  always @(*) begin
    case (address)
      ADDR_STATUS: read_value = {12'd0, phase_seen, core_reset_seen, phase_seen != 2'd0};
      ADDR_WINDOW: read_value = {4'd0, window_register};
      16'h0002:    read_value = window_data[15:0];
      16'h0003:    read_value = window_data[31:16];
      16'h0004:    read_value = window_data[47:32];
      16'h0005:    read_value = window_data[63:48];
      16'h0006:    read_value = window_data[79:64];
      16'h0007:    read_value = window_data[95:80];
      16'h0008:    read_value = window_data[111:96];
      16'h0009:    read_value = window_data[127:112];
      default:     read_value = 16'd0;
    endcase
  end

  // ===========================================================================
  // Execution
  // ===========================================================================

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= STATE_COLLECT;
      send_count <= 2'd0;
      request <= 1'b0;
      answer_error <= 1'b0;
      answer_code <= 16'd0;
    end
    else begin
      case (state)
        STATE_COLLECT: begin
          send_count <= 2'd0;
          answer_error <= 1'b0;
          if (take & ring_in_first)
            header <= ring_in_data;
          if (take & ~ring_in_first & (word_count == 2'd1))
            address <= ring_in_data;
          if (take & ~ring_in_first & (word_count == 2'd2)) begin
            payload <= ring_in_data;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (~command) begin
            state <= STATE_SEND;
          end
          else if (~local_command) begin
            header <= {op, hop - 10'd1, header[3:0]};
            state <= STATE_SEND;
          end
          else if (address > ADDR_COMMAND) begin
            header <= {OP_ERROR, 14'd0};
            payload <= ERROR_NO_REGISTER;
            state <= STATE_SEND;
          end
          else if (window_command & core_reset_seen) begin
            header <= {OP_ERROR, 14'd0};
            payload <= ERROR_RESET;
            state <= STATE_SEND;
          end
          else if (window_command) begin
            state <= STATE_SETTLE;
          end
          else if (op == OP_READ) begin
            header <= {OP_OK, 14'd0};
            payload <= read_value;
            state <= STATE_SEND;
          end
          else begin
            header <= {OP_OK, 14'd0};
            state <= STATE_SEND;
          end
        end
        STATE_SETTLE: begin
          if (core_reset_seen) begin
            answer_error <= 1'b1;
            answer_code <= ERROR_RESET;
            state <= STATE_RELEASE;
          end
          else if (~acknowledge_seen) begin
            request <= 1'b1;
            state <= STATE_CROSS;
          end
        end
        STATE_CROSS: begin
          if (core_reset_seen) begin
            request <= 1'b0;
            answer_error <= 1'b1;
            answer_code <= ERROR_RESET;
            state <= STATE_RELEASE;
          end
          else if (acknowledge_seen) begin
            request <= 1'b0;
            answer_error <= (crossing_result != RESULT_OK);
            answer_code <= (crossing_result == RESULT_BUSY) ? ERROR_BUSY : ERROR_NO_REGISTER;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (core_reset_seen) begin
            header <= {OP_ERROR, 14'd0};
            payload <= ERROR_RESET;
            state <= STATE_SEND;
          end
          else if (~acknowledge_seen) begin
            header <= {answer_error ? OP_ERROR : OP_OK, 14'd0};
            if (answer_error)
              payload <= answer_code;
            state <= STATE_SEND;
          end
        end
        default: begin
          if (ring_out_ready) begin
            send_count <= send_count + 2'd1;
            if (send_count == 2'd2)
              state <= STATE_COLLECT;
          end
        end
      endcase
    end
  end

  // Valid is gated like ready. Without the gate the last slice could pass a
  // word to ring_out at the edge at which it first samples the ring reset.
  assign ring_out_valid = ~ring_rst & (state == STATE_SEND);
  assign ring_out_first = (send_count == 2'd0);
  assign ring_out_data  = (send_count == 2'd0) ? header : (send_count == 2'd1) ? address : payload;

  // ===========================================================================
  // Core end of the crossing
  // ===========================================================================

  mde_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  mde_slice_station_window u_window (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .request           (request),
    .command_write     (payload[1]),
    .command_memory    (window_register[11:8]),
    .command_address   (window_register[7:0]),
    .command_data      (window_data),
    .acknowledge       (acknowledge),
    .result            (crossing_result),
    .result_data       (crossing_data),
    .slice_idle        (slice_idle),
    .port_access       (port_access),
    .sequence_pulse    (sequence_pulse),
    .window_access     (window_access),
    .window_write      (window_write),
    .window_memory     (window_memory),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_read_data  (window_read_data)
  );

endmodule
