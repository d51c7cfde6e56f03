// =============================================================================
// mde_frame_sequencer.v  Tile bank states and slice build and sweep starts
// =============================================================================

module mde_frame_sequencer (
  input             clk,
  input             rst_n,

  // Fill events from the detector port
  input             fill_bank,
  input             fill_start,
  input             fill_abort,
  input             fill_done,
  input             fill_done_bank,
  output     [1:0]  bank_free,
  output            builds_clear,

  // Configuration copy
  input      [15:0] config_lambda,

  // Slices
  output reg        seq_build,
  output reg        seq_sweep,
  output reg        seq_bank,
  output reg [15:0] seq_lambda,
  input      [3:0]  seq_build_done,
  input      [3:0]  seq_sweep_done,

  // Map former
  output reg        drain_start,
  output reg        drain_bank,
  input             drain_done
);

  localparam [2:0] BANK_FREE     = 3'd0;
  localparam [2:0] BANK_FILLING  = 3'd1;
  localparam [2:0] BANK_FULL     = 3'd2;
  localparam [2:0] BANK_BUILDING = 3'd3;
  localparam [2:0] BANK_BUILT    = 3'd4;
  localparam [2:0] BANK_SWEEPING = 3'd5;
  localparam [2:0] BANK_SWEPT    = 3'd6;
  localparam [2:0] BANK_DRAINING = 3'd7;

  reg [2:0] bank_state [0:1];
  reg       build_pointer;
  reg [3:0] build_done_seen;
  reg [3:0] sweep_done_seen;

  // ===========================================================================
  // Start conditions
  // ===========================================================================

  wire [1:0] engine_busy;
  wire [1:0] drain_pending;
  wire [1:0] built;
  wire [1:0] swept;
  wire       build_go;
  wire       sweep_go;
  wire       sweep_bank;
  wire       drain_go;
  wire       builds_finished;
  wire       sweeps_finished;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_bank_flags
      assign bank_free[b]     = (bank_state[b] == BANK_FREE);
      assign engine_busy[b]   = (bank_state[b] == BANK_BUILDING) | (bank_state[b] == BANK_BUILT) | (bank_state[b] == BANK_SWEEPING);
      assign drain_pending[b] = (bank_state[b] == BANK_SWEPT) | (bank_state[b] == BANK_DRAINING);
      assign built[b]         = (bank_state[b] == BANK_BUILT);
      assign swept[b]         = (bank_state[b] == BANK_SWEPT);
    end
  endgenerate

  // A calibration plane waits for every earlier count frame to finish its build
  assign builds_clear = ~(bank_state[0] == BANK_FILLING) & ~(bank_state[0] == BANK_FULL) & ~(bank_state[0] == BANK_BUILDING)
                      & ~(bank_state[1] == BANK_FILLING) & ~(bank_state[1] == BANK_FULL) & ~(bank_state[1] == BANK_BUILDING);

  assign build_go   = (bank_state[build_pointer] == BANK_FULL) & ~engine_busy[~build_pointer];
  assign sweep_bank = built[1];
  assign sweep_go   = (built[0] | built[1]) & ~drain_pending[~sweep_bank];
  assign drain_go   = swept[0] | swept[1];

  assign builds_finished = &(build_done_seen | seq_build_done);
  assign sweeps_finished = &(sweep_done_seen | seq_sweep_done);

  // ===========================================================================
  // Bank states
  // ===========================================================================

  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      for (k = 0; k < 2; k = k + 1) begin
        case (bank_state[k])
          BANK_FREE: begin
            if (fill_start & (fill_bank == k[0])) bank_state[k] <= BANK_FILLING;
          end
          BANK_FILLING: begin
            if (fill_abort & (fill_bank == k[0])) bank_state[k] <= BANK_FREE;
            else if (fill_done & (fill_done_bank == k[0])) bank_state[k] <= BANK_FULL;
          end
          BANK_FULL: begin
            if (build_go & (build_pointer == k[0])) bank_state[k] <= BANK_BUILDING;
          end
          BANK_BUILDING: begin
            if (builds_finished) bank_state[k] <= BANK_BUILT;
          end
          BANK_BUILT: begin
            if (sweep_go) bank_state[k] <= BANK_SWEEPING;
          end
          BANK_SWEEPING: begin
            if (sweeps_finished) bank_state[k] <= BANK_SWEPT;
          end
          BANK_SWEPT: begin
            if (drain_go) bank_state[k] <= BANK_DRAINING;
          end
          default: begin
            if (drain_done) bank_state[k] <= BANK_FREE;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // Slice sequencing
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      build_pointer   <= 1'b0;
      seq_build       <= 1'b0;
      seq_sweep       <= 1'b0;
      drain_start     <= 1'b0;
      build_done_seen <= 4'h0;
      sweep_done_seen <= 4'h0;
    end else begin
      seq_build   <= build_go;
      seq_sweep   <= sweep_go;
      drain_start <= drain_go;
      if (build_go) begin
        build_pointer <= ~build_pointer;
      end
      build_done_seen <= builds_finished ? 4'h0 : (build_done_seen | seq_build_done);
      sweep_done_seen <= sweeps_finished ? 4'h0 : (sweep_done_seen | seq_sweep_done);
    end
  end

  // Lambda is taken from the configuration copy when the build starts
  always @(posedge clk) begin
    if (build_go) begin
      seq_bank   <= build_pointer;
      seq_lambda <= config_lambda;
    end
    if (drain_go) begin
      drain_bank <= swept[1];
    end
  end

endmodule
