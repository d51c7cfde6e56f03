// =============================================================================
// mde_slice_station_window.v  Memory window access, core end
// =============================================================================

module mde_slice_station_window (
  input              clk,
  input              rst,
  input              scan_en,
  input              scan_mode,

  // Crossing from the ring end, held while the request is high
  input              request,
  input              command_write,
  input      [3:0]   command_memory,
  input      [7:0]   command_address,
  input      [127:0] command_data,
  output reg         acknowledge,
  output reg [1:0]   result,
  output reg [127:0] result_data,

  // Slice activity in this cycle
  input              slice_idle,
  input              port_access,
  input              sequence_pulse,

  // Memory access
  output             window_access,
  output reg         window_write,
  output reg [3:0]   window_memory,
  output reg [7:0]   window_address,
  output     [127:0] window_write_data,
  input      [127:0] window_read_data
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_ACCESS = 2'd1;
  localparam [1:0] STATE_READ   = 2'd2;
  localparam [1:0] STATE_ANSWER = 2'd3;

  localparam [1:0] RESULT_OK        = 2'd0;
  localparam [1:0] RESULT_BUSY      = 2'd1;
  localparam [1:0] RESULT_NO_TARGET = 2'd3;

  // ===========================================================================
  // Request synchronizer
  // ===========================================================================

  wire request_seen;

  mde_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ===========================================================================
  // Access sequence
  // ===========================================================================

  // A request still high from before a core reset is not served. The core end
  // waits for it to drop first. The result has no reset, because the ring end
  // may still take it behind an acknowledge that the reset has just cleared.
  reg  [1:0] state;
  reg        armed;
  wire       take;
  wire       known_memory;
  wire       free;

  assign take          = (state == STATE_IDLE) & armed & request_seen;
  assign known_memory  = (window_memory <= 4'd8);
  assign free          = slice_idle & ~port_access & ~sequence_pulse;
  assign window_access = (state == STATE_ACCESS) & known_memory & free;

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (~request_seen)
            armed <= 1'b1;
          if (take)
            state <= STATE_ACCESS;
        end
        STATE_ACCESS: begin
          if (~known_memory) begin
            result <= RESULT_NO_TARGET;
            state <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end
          else if (~free) begin
            result <= RESULT_BUSY;
            state <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end
          else if (window_write) begin
            result <= RESULT_OK;
            state <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end
          else begin
            result <= RESULT_OK;
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= STATE_ANSWER;
          acknowledge <= 1'b1;
        end
        default: begin
          if (~request_seen) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Command and data registers
  // ===========================================================================

  wire data_clk;

  mde_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take | (state == STATE_READ) | scan_mode),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge clk) begin
    if (take) begin
      window_write <= command_write;
      window_memory <= command_memory;
      window_address <= command_address;
    end
  end

  // one register carries the write data in and the read data out
  always @(posedge data_clk) begin
    result_data <= take ? command_data : window_read_data;
  end

  assign window_write_data = result_data;

endmodule
