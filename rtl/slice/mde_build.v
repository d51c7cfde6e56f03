// =============================================================================
// mde_build.v  Normal system build through the solver multipliers
// =============================================================================

module mde_build #(
  parameter integer LANES = 6
) (
  input                  clk,
  input                  rst,
  input                  scan_en,
  input                  scan_mode,
  input                  start,
  input  [15:0]          lambda,
  output reg             busy,
  output reg             done,

  output reg             read_enable,
  output reg [7:0]       read_address,
  input  [127:0]         cal0_data,
  input  [127:0]         cal1_data,
  input  [127:0]         cal2_data,
  input  [127:0]         cal3_data,
  input  [127:0]         tile_data,

  output reg             norm_a_write,
  output [7:0]           norm_a_address,
  output [125:0]         norm_a_data,
  output reg             norm_b_write,
  output [7:0]           norm_b_address,
  output [62:0]          norm_b_data,
  output reg             tile_write,
  output [7:0]           tile_address,
  output [62:0]          tile_data_out,
  output reg             border_valid,
  output [7:0]           border_address,
  output [62:0]          border_data,

  output [LANES*24-1:0]  mult_a,
  output [LANES*24-1:0]  mult_b,
  input  [LANES*48-1:0]  mult_product
);

`include "mde_mult.vh"

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Every pixel issues the same 112 products at fixed offsets from its start,
  // and a new pixel starts every PERIOD cycles. A slot (phase, lane) of the
  // period belongs to one product of one pixel. The 40 chain products (from
  // the cofactors on) are placed first, each as early as its operands allow.
  // The 72 data terms then fill the free slots of the period that begins at
  // offset 3, so their sums are complete after one period.

  localparam integer PERIOD     = (112 + LANES - 1) / LANES;
  localparam integer TERMS      = 72;
  localparam integer CHAIN      = 40;
  localparam integer TERM_FIRST = 3;

  localparam integer CHAIN_OFFSET = 0;
  localparam integer CHAIN_LANE   = 1;
  localparam integer TERM_OFFSET  = 2;
  localparam integer TERM_LANE    = 3;
  localparam integer SLOT_OWNER   = 4;

  function integer symmetric;
    input integer row;
    input integer column;
    integer low;
    integer high;
    begin
      low = (row < column) ? row : column;
      high = (row < column) ? column : row;
      symmetric = (low == 0) ? high : (low == 1) ? 2 + high : 5;
    end
  endfunction

  function integer later;
    input integer first;
    input integer second;
    begin
      later = (first > second) ? first : second;
    end
  endfunction

  // Kogge-Stone sum with carry out in bit 64. The wide sums of the build use
  // it because the default adder mapping ripples and misses the clock above
  // about 16 bits. Unused upper bits are removed by synthesis.
  function [64:0] add_fast;
    input [63:0] first;
    input [63:0] second;
    input        carry_in;
    reg   [63:0] make;
    reg   [63:0] pass;
    integer      span;
    begin
      make = (first & second) | ((first ^ second) & {63'b0, carry_in});
      pass = first ^ second;
      for (span = 1; span < 64; span = span * 2) begin
        make = make | (pass & (make << span));
        pass = pass & ((pass << span) | ~({64{1'b1}} << span));
      end
      add_fast = {make[63], first ^ second ^ {make[62:0], carry_in}};
    end
  endfunction

  // Plan fields: chain product k at bit 16k (offset 12 bits, lane 4 bits),
  // data term q at bit 640 + 16q, owner of slot (phase * LANES + lane) plus
  // one at bit 1792 + 8 * slot (data terms 0..71, chain products from 72).
  // Chain order: cofactor pairs 0..11, determinant 12..14, Newton 15..18,
  // scaled inverse 19..24, K 25..30, c 31..39.
  function [2815:0] plan;
    input integer unused;
    reg [127:0] used;
    integer     product;
    integer     ready;
    integer     lane;
    integer     free;
    integer     term;
    integer     pair;
    integer     slot;
    begin
      used = 128'b0;
      plan = 2816'b0;

      for (product = 0; product < CHAIN; product = product + 1) begin
        if (product < 12) begin
          ready = PERIOD + MULT_LATENCY + 7;
        end else if (product < 15) begin
          pair = product - 12;
          ready = later(plan[32*pair +: 12], plan[32*pair + 16 +: 12]) + MULT_LATENCY + 3;
        end else if (product == 15) begin
          ready = later(later(plan[192 +: 12], plan[208 +: 12]), plan[224 +: 12]) + MULT_LATENCY + 5;
        end else if (product < 19) begin
          ready = plan[16*(product - 1) +: 12] + MULT_LATENCY + 2;
        end else if (product < 25) begin
          ready = plan[288 +: 12] + MULT_LATENCY + 2;
        end else if (product < 31) begin
          ready = plan[16*(product - 6) +: 12] + MULT_LATENCY + 2;
        end else begin
          ready = plan[16*(19 + symmetric((product - 31) / 3, (product - 31) % 3)) +: 12] + MULT_LATENCY + 2;
        end

        free = -1;
        while (free < 0) begin
          for (lane = LANES - 1; lane >= 0; lane = lane - 1)
            if (!used[(ready % PERIOD) * LANES + lane])
              free = lane;
          if (free < 0)
            ready = ready + 1;
        end

        slot = (ready % PERIOD) * LANES + free;
        used[slot] = 1'b1;
        plan[16*product +: 12] = ready;
        plan[16*product + 12 +: 4] = free;
        plan[1792 + 8*slot +: 8] = TERMS + product + 1;
      end

      term = 0;
      for (ready = TERM_FIRST; ready < TERM_FIRST + PERIOD; ready = ready + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          slot = (ready % PERIOD) * LANES + lane;
          if (!used[slot] && term < TERMS) begin
            used[slot] = 1'b1;
            plan[640 + 16*term +: 12] = ready;
            plan[640 + 16*term + 12 +: 4] = lane;
            plan[1792 + 8*slot +: 8] = term + 1;
            term = term + 1;
          end
        end
      end
    end
  endfunction

  localparam [2815:0] PLAN = plan(0);

  function integer schedule;
    input integer kind;
    input integer index;
    begin
      if (kind == CHAIN_OFFSET)
        schedule = PLAN[16*index +: 12];
      else if (kind == CHAIN_LANE)
        schedule = PLAN[16*index + 12 +: 4];
      else if (kind == TERM_OFFSET)
        schedule = PLAN[640 + 16*index +: 12];
      else if (kind == TERM_LANE)
        schedule = PLAN[640 + 16*index + 12 +: 4];
      else
        schedule = PLAN[1792 + 8*index +: 8] - 1;
    end
  endfunction

  function integer arrival;
    input integer product;
    begin
      arrival = schedule(CHAIN_OFFSET, product) + MULT_LATENCY;
    end
  endfunction

  function integer phase;
    input integer offset;
    begin
      phase = offset % PERIOD;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register times, offsets from the pixel start
  // ---------------------------------------------------------------------------

  // A register loaded at the end of cycle T holds the pixel from T + 1 to
  // T + PERIOD.

  localparam integer RAW_TIME         = 1;
  localparam integer WEIGHT_TIME      = 1 + MULT_LATENCY;
  localparam integer PREPARE_TIME     = 2 + MULT_LATENCY;
  localparam integer NORMAL_TIME      = PERIOD + MULT_LATENCY + 4;
  localparam integer SCALED_TIME      = NORMAL_TIME + 1;
  localparam integer GRADIENT_TIME    = NORMAL_TIME + 2;
  localparam integer DETERMINANT_TIME = later(later(arrival(12), arrival(13)), arrival(14)) + 1;
  localparam integer LENGTH_TIME      = DETERMINANT_TIME + 1;
  localparam integer MANTISSA_TIME    = DETERMINANT_TIME + 2;

  function integer solution_time;
    input integer entry;
    begin
      solution_time = later(later(arrival(31 + 3*entry), arrival(32 + 3*entry)), arrival(33 + 3*entry)) + 1;
    end
  endfunction

  function integer last_output;
    input integer unused;
    integer entry;
    integer result;
    begin
      result = 0;
      for (entry = 0; entry < 6; entry = entry + 1)
        result = later(result, arrival(25 + entry));
      for (entry = 0; entry < 3; entry = entry + 1)
        result = later(result, solution_time(entry));
      last_output = result;
    end
  endfunction

  localparam integer ROUND_TIME  = last_output(0) + 1;
  localparam integer WRITE_EARLY = ROUND_TIME + 11;
  localparam integer WRITE_TIME  = (WRITE_EARLY % PERIOD == 0) ? WRITE_EARLY + 1 : WRITE_EARLY;
  localparam integer WRITE_STAGE = (WRITE_TIME - 1) / PERIOD;

  localparam integer WEIGHT_PHASE      = phase(WEIGHT_TIME);
  localparam integer PREPARE_PHASE     = phase(PREPARE_TIME);
  localparam integer NORMAL_PHASE      = phase(NORMAL_TIME);
  localparam integer SCALED_PHASE      = phase(SCALED_TIME);
  localparam integer GRADIENT_PHASE    = phase(GRADIENT_TIME);
  localparam integer LENGTH_PHASE      = phase(LENGTH_TIME);
  localparam integer MANTISSA_PHASE    = phase(MANTISSA_TIME);
  localparam integer SETTING_PHASE     = phase(ROUND_TIME - 1);
  localparam integer WRITE_PHASE       = phase(WRITE_TIME - 1);

  // ---------------------------------------------------------------------------
  // Operand sources
  // ---------------------------------------------------------------------------

  // Source bus entries: A 0..23, y 24..31, scaled system 32..37, lambda 38,
  // zero 39, then four period copies of every held value from 40 on.
  // Held values: C 0..5, g' 6..8, dm 9, r0 10, u1 11, r1 12, u2 13, R 14,
  // scaled inverse 15..20.

  localparam integer SOURCE_SCALED = 32;
  localparam integer SOURCE_LAMBDA = 38;
  localparam integer SOURCE_ZERO   = 39;
  localparam integer SOURCE_HELD   = 40;
  localparam integer HELD          = 21;
  localparam integer HELD_DEPTH    = 4;
  localparam integer SOURCES       = SOURCE_HELD + HELD * HELD_DEPTH;

  function integer held_time;
    input integer value;
    begin
      if (value < 6)
        held_time = later(arrival(2*value), arrival(2*value + 1)) + 1;
      else if (value < 9)
        held_time = GRADIENT_TIME;
      else if (value < 11)
        held_time = MANTISSA_TIME;
      else
        held_time = arrival(value + 4);
    end
  endfunction

  function integer copy_index;
    input integer load;
    input integer read;
    begin
      copy_index = (read - load - 1) / PERIOD;
    end
  endfunction

  localparam integer WEIGHT_EARLY_COPY = copy_index(WEIGHT_TIME, PREPARE_TIME);
  localparam integer WEIGHT_LATE_COPY  = copy_index(WEIGHT_TIME, GRADIENT_TIME);
  localparam integer SCALE_COPY        = copy_index(GRADIENT_TIME, MANTISSA_TIME);
  localparam integer ROUND_COPY        = copy_index(MANTISSA_TIME, ROUND_TIME - 1);

  function integer held;
    input integer value;
    input integer read;
    begin
      held = SOURCE_HELD + HELD_DEPTH * value + copy_index(held_time(value), read);
    end
  endfunction

  // cofactor pairs in the order C00, C01, C02, C11, C12, C22, products
  // plus then minus, operands as scaled system entries
  function integer cofactor_operand;
    input integer product;
    input integer side;
    reg [95:0] table_bits;
    begin
      table_bits = {4'd3, 4'd5, 4'd4, 4'd4,
                    4'd2, 4'd4, 4'd1, 4'd5,
                    4'd1, 4'd4, 4'd2, 4'd3,
                    4'd0, 4'd5, 4'd2, 4'd2,
                    4'd1, 4'd2, 4'd0, 4'd4,
                    4'd0, 4'd3, 4'd1, 4'd1};
      cofactor_operand = table_bits[95 - 4*(2*product + side) -: 4];
    end
  endfunction

  function integer operand_source;
    input integer owner;
    input integer side;
    integer bin;
    integer sum;
    integer product;
    integer read;
    integer entry;
    begin
      if (owner < 0) begin
        operand_source = SOURCE_ZERO;
      end else if (owner < TERMS) begin
        bin = owner / 9;
        sum = owner % 9;
        if (sum < 6)
          operand_source = 3*bin + ((side == 0) ? ((sum < 3) ? 0 : (sum < 5) ? 1 : 2)
                                                : ((sum == 0) ? 0 : (sum == 1 || sum == 3) ? 1 : 2));
        else
          operand_source = (side == 0) ? 3*bin + sum - 6 : 24 + bin;
      end else begin
        product = owner - TERMS;
        read = schedule(CHAIN_OFFSET, product) - 1;
        if (product < 12) begin
          operand_source = SOURCE_SCALED + cofactor_operand(product, side);
        end else if (product < 15) begin
          operand_source = (side == 0) ? SOURCE_SCALED + product - 12 : held(product - 12, read);
        end else if (product == 15) begin
          operand_source = (side == 0) ? held(9, read) : held(10, read);
        end else if (product == 16) begin
          operand_source = (side == 0) ? held(10, read) : held(11, read);
        end else if (product == 17) begin
          operand_source = (side == 0) ? held(9, read) : held(12, read);
        end else if (product == 18) begin
          operand_source = (side == 0) ? held(12, read) : held(13, read);
        end else if (product < 25) begin
          operand_source = (side == 0) ? held(product - 19, read) : held(14, read);
        end else if (product < 31) begin
          operand_source = (side == 0) ? SOURCE_LAMBDA : held(product - 10, read);
        end else begin
          entry = product - 31;
          operand_source = (side == 0) ? held(15 + symmetric(entry / 3, entry % 3), read) : held(6 + entry % 3, read);
        end
      end
    end
  endfunction

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  reg  [PERIOD-1:0] phase_hot;
  reg  [8:0]        period_count;
  reg  [15:0]       lambda_value;
  reg               running;

  wire [PERIOD-1:0] at = phase_hot & {PERIOD{running}};

  // The phase logic reads its own copy of busy, which keeps the load on the
  // busy port light because the slice memories are addressed from it.
  (* keep *)
  always @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (running & done)
      running <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase_hot <= {{(PERIOD-1){1'b0}}, 1'b1};
      period_count <= 9'd0;
    end else if (start) begin
      busy <= 1'b1;
      phase_hot <= {{(PERIOD-1){1'b0}}, 1'b1};
      period_count <= 9'd0;
    end else if (running) begin
      phase_hot <= {phase_hot[PERIOD-2:0], phase_hot[PERIOD-1]};
      if (phase_hot[PERIOD-1])
        period_count <= period_count + 9'd1;
      if (done)
        busy <= 1'b0;
    end
  end

  always @(posedge clk)
    if (start)
      lambda_value <= lambda;

  // ---------------------------------------------------------------------------
  // Phase copies
  // ---------------------------------------------------------------------------

  // Every operand select, accumulator, sum of products and the rounder reads
  // its own copy of the gated phase, so that no phase bit drives a deep buffer
  // tree. The copies are marked keep because synthesis merges equal registers.

  localparam integer COPY_OPERAND = 0;
  localparam integer COPY_SUM     = 2 * LANES;
  localparam integer COPY_GATHER  = COPY_SUM + 9;
  localparam integer COPY_ROUND   = COPY_GATHER + 4;
  localparam integer COPY_PREPARE = COPY_ROUND + 1;
  localparam integer COPIES       = COPY_PREPARE + 1;

  wire [PERIOD-1:0]        at_next = rst ? {PERIOD{1'b0}}
                                   : start ? {{(PERIOD-1){1'b0}}, 1'b1}
                                   : (done | ~running) ? {PERIOD{1'b0}}
                                   : {phase_hot[PERIOD-2:0], phase_hot[PERIOD-1]};
  wire [COPIES*PERIOD-1:0] at_copy;

  genvar copy;

  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_phase_copy
      reg [PERIOD-1:0] hot;

      (* keep *)
      always @(posedge clk)
        hot <= at_next;

      assign at_copy[copy*PERIOD +: PERIOD] = hot;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= start | (at[PERIOD-1] & (period_count < 9'd255));
    end
  end

  always @(posedge clk)
    if (start)
      read_address <= 8'd0;
    else if (at[PERIOD-1])
      read_address <= period_count[7:0] + 8'd1;

  // ===========================================================================
  // Data terms
  // ===========================================================================

  reg  [127:0] raw_sensitivity0;
  reg  [127:0] raw_sensitivity1;
  reg  [127:0] raw_sensitivity2;
  reg  [127:0] raw_offset;
  reg  [127:0] raw_tile;
  wire         raw_clk;

  // The raw words and the normal system load once a period and hold for the
  // rest of it, so their clocks are gated instead of each flip-flop taking a
  // hold select.
  mde_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (at[RAW_TIME] | scan_mode),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always @(posedge raw_clk) begin
    raw_sensitivity0 <= cal0_data;
    raw_sensitivity1 <= cal1_data;
    raw_sensitivity2 <= cal2_data;
    raw_offset <= cal3_data;
    raw_tile <= tile_data;
  end

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------

  wire [31:0] weight_code;
  wire [7:0]  bin_active;
  wire [3:0]  weight_pair [0:3];
  wire [3:0]  weight_quad [0:1];
  wire [3:0]  weight_top;

  genvar bin;

  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : g_weight
      assign weight_code[4*bin +: 4] = raw_tile[16*bin + 12 +: 4];
      assign bin_active[bin] = |raw_tile[16*bin + 12 +: 4];
    end
    for (bin = 0; bin < 4; bin = bin + 1) begin : g_weight_pair
      wire [3:0] low = weight_code[8*bin +: 4];
      wire [3:0] high = weight_code[8*bin + 4 +: 4];
      assign weight_pair[bin] = (high > low) ? high : low;
    end
  endgenerate

  assign weight_quad[0] = (weight_pair[1] > weight_pair[0]) ? weight_pair[1] : weight_pair[0];
  assign weight_quad[1] = (weight_pair[3] > weight_pair[2]) ? weight_pair[3] : weight_pair[2];
  assign weight_top = (weight_quad[1] > weight_quad[0]) ? weight_quad[1] : weight_quad[0];

  reg  [3:0]  weight_max;
  wire [3:0]  weight_effective = (weight_top == 4'd0) ? 4'd1 : weight_top;
  wire [15:0] weight_copies;

  always @(posedge clk)
    if (at[WEIGHT_PHASE])
      weight_max <= weight_top;

  mde_build_hold #(
    .WIDTH (4),
    .DEPTH (4)
  ) u_weight_hold (
    .clk    (clk),
    .load   (at[WEIGHT_PHASE]),
    .value  (weight_effective),
    .copies (weight_copies)
  );

  // ---------------------------------------------------------------------------
  // Bin shifts and regularization
  // ---------------------------------------------------------------------------

  wire [3:0]  weight_now = weight_copies[4*WEIGHT_EARLY_COPY +: 4];
  wire [3:0]  row = period_count[7:4];
  wire [3:0]  column = period_count[3:0];
  wire [31:0] lambda_scaled = {16'b0, lambda_value} << (5'd17 - {1'b0, weight_now});
  wire [33:0] lambda_double = {1'b0, lambda_scaled, 1'b0};
  wire [64:0] lambda_sum = add_fast({30'b0, lambda_double}, {32'b0, lambda_scaled}, 1'b0);
  wire [33:0] lambda_triple = lambda_sum[33:0];
  wire [33:0] lambda_quad = {lambda_scaled, 2'b0};

  reg  [31:0] bin_shift;
  reg  [7:0]  bin_enable;
  reg  [33:0] regularization;

  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : g_shift
      always @(posedge clk)
        if (at_copy[COPY_PREPARE*PERIOD + PREPARE_PHASE])
          bin_shift[4*bin +: 4] <= weight_max - weight_code[4*bin +: 4];
    end
  endgenerate

  always @(posedge clk) begin
    if (at_copy[COPY_PREPARE*PERIOD + PREPARE_PHASE]) begin
      bin_enable <= bin_active;
      if (row != 4'd0 && column != 4'd0)
        regularization <= lambda_quad;
      else if (row != 4'd0 || column != 4'd0)
        regularization <= lambda_triple;
      else
        regularization <= lambda_double;
    end
  end

  // ---------------------------------------------------------------------------
  // Source bus
  // ---------------------------------------------------------------------------

  // Held values and the scaled system are kept inverted. The kit's
  // flip-flops only have an inverted output, so the operand selects then read
  // them without an inverter on every bit.
  wire [SOURCES*24-1:0]         source_bus;
  wire [HELD*HELD_DEPTH*24-1:0] held_bus_n;

  genvar basis;

  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : g_source
      wire [15:0] sensitivity0 = raw_sensitivity0[16*bin +: 16];
      wire [15:0] sensitivity1 = raw_sensitivity1[16*bin +: 16];
      wire [15:0] sensitivity2 = raw_sensitivity2[16*bin +: 16];
      wire [16:0] difference = {1'b0, raw_offset[16*bin +: 16]} - {5'b0, raw_tile[16*bin +: 12]};
      wire        high = ~difference[16] & difference[15];
      wire [15:0] attenuation = high ? 16'h7fff : difference[15:0];
      assign source_bus[(3*bin)*24 +: 24] = {{8{sensitivity0[15]}}, sensitivity0};
      assign source_bus[(3*bin + 1)*24 +: 24] = {{8{sensitivity1[15]}}, sensitivity1};
      assign source_bus[(3*bin + 2)*24 +: 24] = {{8{sensitivity2[15]}}, sensitivity2};
      assign source_bus[(24 + bin)*24 +: 24] = {{8{attenuation[15]}}, attenuation};
    end
  endgenerate

  reg  [23:0] scaled_n [0:5];

  generate
    for (basis = 0; basis < 6; basis = basis + 1) begin : g_source_scaled
      assign source_bus[(SOURCE_SCALED + basis)*24 +: 24] = ~scaled_n[basis];
    end
  endgenerate

  assign source_bus[SOURCE_LAMBDA*24 +: 24] = {8'b0, lambda_value};
  assign source_bus[SOURCE_ZERO*24 +: 24] = 24'b0;
  assign source_bus[SOURCES*24-1:SOURCE_HELD*24] = ~held_bus_n;

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  genvar lane;
  genvar slot;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_operand
      wire [PERIOD-1:0]    load_a;
      wire [PERIOD-1:0]    load_b;
      wire [PERIOD*24-1:0] choice_a;
      wire [PERIOD*24-1:0] choice_b;
      wire [23:0]          next_a;
      wire [23:0]          next_b;
      reg  [23:0]          operand_a;
      reg  [23:0]          operand_b;

      for (slot = 0; slot < PERIOD; slot = slot + 1) begin : g_slot
        localparam integer OWNER = schedule(SLOT_OWNER, slot * LANES + lane);
        localparam integer SOURCE_A = operand_source(OWNER, 0);
        localparam integer SOURCE_B = operand_source(OWNER, 1);
        assign load_a[slot] = at_copy[(COPY_OPERAND + 2*lane)*PERIOD + (slot + PERIOD - 1) % PERIOD];
        assign load_b[slot] = at_copy[(COPY_OPERAND + 2*lane + 1)*PERIOD + (slot + PERIOD - 1) % PERIOD];
        assign choice_a[slot*24 +: 24] = source_bus[SOURCE_A*24 +: 24];
        assign choice_b[slot*24 +: 24] = source_bus[SOURCE_B*24 +: 24];
      end

      mde_build_select #(
        .WIDTH  (24),
        .COUNT  (PERIOD)
      ) u_select_a (
        .select (load_a),
        .data   (choice_a),
        .result (next_a)
      );

      mde_build_select #(
        .WIDTH  (24),
        .COUNT  (PERIOD)
      ) u_select_b (
        .select (load_b),
        .data   (choice_b),
        .result (next_b)
      );

      always @(posedge clk) begin
        operand_a <= next_a;
        operand_b <= next_b;
      end

      assign mult_a[lane*24 +: 24] = operand_a;
      assign mult_b[lane*24 +: 24] = operand_b;
    end
  endgenerate

  // ===========================================================================
  // Data-term sums
  // ===========================================================================

  // Sum s of bin b is product 9b + s. At most LANES <= 8 consecutive data
  // terms share a cycle, so a sum takes one product per cycle.

  wire [LANES*32-1:0] product_low;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_product_low
      assign product_low[lane*32 +: 32] = mult_product[lane*48 +: 32];
    end
  endgenerate

  wire [35:0] sum [0:8];

  genvar index;

  generate
    for (index = 0; index < 9; index = index + 1) begin : g_sum
      wire [7:0]       hit;
      wire [LANES-1:0] lane_hit;
      wire [31:0]      chosen;
      wire [3:0]       shift;
      wire             enable = |(hit & bin_enable);
      wire [35:0]      widened = {{4{chosen[31]}}, chosen};
      wire [35:0]      shifted = $signed(widened) >>> shift;
      wire [35:0]      start_value;
      reg  [35:0]      addend;
      reg              valid_low;
      reg              valid_high;
      reg              first_low;
      reg              first_high;

      for (bin = 0; bin < 8; bin = bin + 1) begin : g_bin
        localparam integer HIT_PHASE = phase(schedule(TERM_OFFSET, 9*bin + index) + MULT_LATENCY);
        assign hit[bin] = at_copy[(COPY_SUM + index)*PERIOD + HIT_PHASE];
      end

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
        wire [7:0] from_lane;
        for (bin = 0; bin < 8; bin = bin + 1) begin : g_bin
          localparam integer SOURCE_LANE = schedule(TERM_LANE, 9*bin + index);
          assign from_lane[bin] = hit[bin] & (SOURCE_LANE == lane);
        end
        assign lane_hit[lane] = |from_lane;
      end

      mde_build_select #(
        .WIDTH  (32),
        .COUNT  (LANES)
      ) u_lane (
        .select (lane_hit),
        .data   (product_low),
        .result (chosen)
      );

      mde_build_select #(
        .WIDTH  (4),
        .COUNT  (8)
      ) u_shift (
        .select (hit),
        .data   (bin_shift),
        .result (shift)
      );

      if (index == 0 || index == 3 || index == 5) begin : g_diagonal
        assign start_value = {2'b0, regularization};
      end else begin : g_other
        assign start_value = 36'b0;
      end

      always @(posedge clk)
        addend <= enable ? shifted : 36'b0;

      // Each half of the accumulator has its own controls, kept apart from the
      // equal controls of the other sums.
      (* keep *)
      always @(posedge clk) begin
        valid_low <= |hit;
        first_low <= hit[0];
      end

      (* keep *)
      always @(posedge clk) begin
        valid_high <= |hit;
        first_high <= hit[0];
      end

      reg  [35:0]      accumulator;
      wire [35:0]      base = {first_high ? start_value[35:18] : accumulator[35:18],
                               first_low ? start_value[17:0] : accumulator[17:0]};
      wire [64:0]      total = add_fast({28'b0, base}, {28'b0, addend}, 1'b0);
      wire [35:0]      next = total[35:0];

      always @(posedge clk)
        if (valid_low)
          accumulator[17:0] <= next[17:0];

      always @(posedge clk)
        if (valid_high)
          accumulator[35:18] <= next[35:18];

      assign sum[index] = accumulator;
    end
  endgenerate

  // ===========================================================================
  // Normalization
  // ===========================================================================

  reg  [35:0] system [0:5];
  reg  [35:0] gradient [0:2];
  reg  [35:0] gradient_or;
  reg  [5:0]  system_msb;
  reg         system_singular;

  wire [35:0] diagonal_or = sum[0] | sum[3] | sum[5];
  wire        diagonal_found;
  wire [5:0]  diagonal_msb;
  wire [64:0] negation0 = add_fast({28'b0, ~sum[6]}, 64'b0, 1'b1);
  wire [35:0] magnitude0 = sum[6][35] ? negation0[35:0] : sum[6];
  wire [64:0] negation1 = add_fast({28'b0, ~sum[7]}, 64'b0, 1'b1);
  wire [35:0] magnitude1 = sum[7][35] ? negation1[35:0] : sum[7];
  wire [64:0] negation2 = add_fast({28'b0, ~sum[8]}, 64'b0, 1'b1);
  wire [35:0] magnitude2 = sum[8][35] ? negation2[35:0] : sum[8];

  mde_build_msb #(
    .WIDTH       (36),
    .INDEX_WIDTH (6)
  ) u_diagonal_msb (
    .value (diagonal_or),
    .found (diagonal_found),
    .msb   (diagonal_msb)
  );

  wire normal_clk;

  mde_clock_gate u_normal_gate (
    .clk       (clk),
    .enable    (at[NORMAL_PHASE] | scan_mode),
    .scan_en   (scan_en),
    .gated_clk (normal_clk)
  );

  always @(posedge normal_clk) begin
    system[0] <= sum[0];
    system[1] <= sum[1];
    system[2] <= sum[2];
    system[3] <= sum[3];
    system[4] <= sum[4];
    system[5] <= sum[5];
    gradient[0] <= sum[6];
    gradient[1] <= sum[7];
    gradient[2] <= sum[8];
    gradient_or <= magnitude0 | magnitude1 | magnitude2;
    system_msb <= diagonal_msb;
    system_singular <= ~diagonal_found;
  end

  // ---------------------------------------------------------------------------
  // Scaled system, M' = sat(M >> (bitlen(m) - 22), 24)
  // ---------------------------------------------------------------------------

  wire        gradient_found;
  wire [5:0]  gradient_msb;
  reg  [3:0]  gradient_shift;

  mde_build_msb #(
    .WIDTH       (36),
    .INDEX_WIDTH (6)
  ) u_gradient_msb (
    .value (gradient_or),
    .found (gradient_found),
    .msb   (gradient_msb)
  );

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_scaled
      wire [23:0] value;
      reg  [5:0]  amount;

      // Each shifter has its own copy of the amount to avoid one wide fanout.
      (* keep *)
      always @(posedge clk)
        if (at[NORMAL_PHASE])
          amount <= diagonal_msb;

      // Diagonal entries lie between 0 and m, so their scaled values always
      // fit and need no saturation.
      mde_build_shift #(
        .IN_WIDTH     (36),
        .LEFT         (21),
        .AMOUNT_WIDTH (6),
        .OUT_WIDTH    (24),
        .SATURATE     ((index == 0 || index == 3 || index == 5) ? 0 : 1)
      ) u_shift (
        .value  (system[index]),
        .amount (amount),
        .result (value)
      );

      always @(posedge clk)
        if (at[SCALED_PHASE])
          scaled_n[index] <= ~value;
    end
  endgenerate

  always @(posedge clk)
    if (at[SCALED_PHASE])
      gradient_shift <= (gradient_found && gradient_msb > 6'd22) ? gradient_msb[3:0] - 4'd6 : 4'd0;

  // ---------------------------------------------------------------------------
  // Scaled gradient and output shifts
  // ---------------------------------------------------------------------------

  // Shift bases: s_K = Weff + bitlen(m) + t_d - 60 and
  // s_c = bitlen(m) + t_d - r_g - 39, completed with t_d later.

  wire [3:0]  weight_late = weight_copies[4*WEIGHT_LATE_COPY +: 4];
  wire [7:0]  gain_base = {4'b0, weight_late} + {2'b0, system_msb} - 8'd59;
  wire [7:0]  solution_base = {2'b0, system_msb} - {4'b0, gradient_shift} - 8'd38;
  wire [67:0] scale_copies;

  mde_build_hold #(
    .WIDTH  (17),
    .DEPTH  (4)
  ) u_scale_hold (
    .clk    (clk),
    .load   (at[GRADIENT_PHASE]),
    .value  ({system_singular, solution_base, gain_base}),
    .copies (scale_copies)
  );

  generate
    for (index = 0; index < 3; index = index + 1) begin : g_gradient
      wire [23:0] value;

      mde_build_shift #(
        .IN_WIDTH     (36),
        .LEFT         (0),
        .AMOUNT_WIDTH (4),
        .OUT_WIDTH    (24)
      ) u_shift (
        .value  (gradient[index]),
        .amount (gradient_shift),
        .result (value)
      );

      mde_build_hold #(
        .WIDTH  (24),
        .DEPTH  (HELD_DEPTH)
      ) u_hold (
        .clk    (clk),
        .load   (at[GRADIENT_PHASE]),
        .value  (~value),
        .copies (held_bus_n[(6 + index)*HELD_DEPTH*24 +: HELD_DEPTH*24])
      );
    end
  endgenerate

  // ===========================================================================
  // Cofactors
  // ===========================================================================

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_cofactor
      localparam integer PLUS_ARRIVAL  = arrival(2*index);
      localparam integer MINUS_ARRIVAL = arrival(2*index + 1);
      localparam integer PLUS_LANE     = schedule(CHAIN_LANE, 2*index);
      localparam integer MINUS_LANE    = schedule(CHAIN_LANE, 2*index + 1);
      localparam integer READY         = later(PLUS_ARRIVAL, MINUS_ARRIVAL);
      localparam integer PLUS_PHASE    = phase(PLUS_ARRIVAL);
      localparam integer MINUS_PHASE   = phase(MINUS_ARRIVAL);
      localparam integer LOAD_PHASE    = phase(READY + 1);

      wire [47:0] plus;
      wire [47:0] minus;

      if (PLUS_ARRIVAL < READY) begin : g_plus_held
        reg [47:0] held_product;
        always @(posedge clk)
          if (at[PLUS_PHASE])
            held_product <= mult_product[PLUS_LANE*48 +: 48];
        assign plus = held_product;
      end else begin : g_plus_now
        assign plus = mult_product[PLUS_LANE*48 +: 48];
      end

      if (MINUS_ARRIVAL < READY) begin : g_minus_held
        reg [47:0] held_product;
        always @(posedge clk)
          if (at[MINUS_PHASE])
            held_product <= mult_product[MINUS_LANE*48 +: 48];
        assign minus = held_product;
      end else begin : g_minus_now
        assign minus = mult_product[MINUS_LANE*48 +: 48];
      end

      // Only the borrow of the low 21 bits is kept, and the upper bits are
      // subtracted in the next cycle.
      wire [64:0] low = add_fast({43'b0, plus[20:0]}, {43'b0, ~minus[20:0]}, 1'b1);
      reg  [23:0] plus_high;
      reg  [23:0] minus_high;
      reg         low_carry;

      always @(posedge clk) begin
        plus_high <= plus[44:21];
        minus_high <= minus[44:21];
        low_carry <= low[21];
      end

      wire [64:0] high = add_fast({40'b0, plus_high}, {40'b0, ~minus_high}, low_carry);
      wire [23:0] difference = high[23:0];

      mde_build_hold #(
        .WIDTH  (24),
        .DEPTH  (HELD_DEPTH)
      ) u_hold (
        .clk    (clk),
        .load   (at[LOAD_PHASE]),
        .value  (~difference),
        .copies (held_bus_n[index*HELD_DEPTH*24 +: HELD_DEPTH*24])
      );
    end
  endgenerate

  // ===========================================================================
  // Determinant and reciprocal seed
  // ===========================================================================

  wire [49:0] determinant;

  mde_build_gather #(
    .LANES    (LANES),
    .PERIOD   (PERIOD),
    .LANE0    (schedule(CHAIN_LANE, 12)),
    .LANE1    (schedule(CHAIN_LANE, 13)),
    .LANE2    (schedule(CHAIN_LANE, 14)),
    .ARRIVAL0 (arrival(12)),
    .ARRIVAL1 (arrival(13)),
    .ARRIVAL2 (arrival(14))
  ) u_determinant (
    .clk     (clk),
    .at      (at_copy[COPY_GATHER*PERIOD +: PERIOD]),
    .product (mult_product),
    .total   (determinant)
  );

  wire        determinant_found;
  wire [5:0]  determinant_msb;
  reg  [5:0]  length;
  reg         determinant_singular;

  mde_build_msb #(
    .WIDTH       (48),
    .INDEX_WIDTH (6)
  ) u_determinant_msb (
    .value (determinant[47:0]),
    .found (determinant_found),
    .msb   (determinant_msb)
  );

  always @(posedge clk) begin
    if (at[LENGTH_PHASE]) begin
      length <= determinant_msb;
      determinant_singular <= determinant[49] | ~determinant_found;
    end
  end

  // dm = D >> (t_d - 23), with t_d = length + 1
  wire [23:0] mantissa;
  wire [23:0] seed;

  mde_build_shift #(
    .IN_WIDTH     (50),
    .LEFT         (22),
    .AMOUNT_WIDTH (6),
    .OUT_WIDTH    (24)
  ) u_mantissa (
    .value  (determinant),
    .amount (length),
    .result (mantissa)
  );

  mde_recip_seed u_seed (
    .index (mantissa[21:18]),
    .seed  (seed)
  );

  mde_build_hold #(
    .WIDTH  (24),
    .DEPTH  (HELD_DEPTH)
  ) u_mantissa_hold (
    .clk    (clk),
    .load   (at[MANTISSA_PHASE]),
    .value  (~mantissa),
    .copies (held_bus_n[9*HELD_DEPTH*24 +: HELD_DEPTH*24])
  );

  mde_build_hold #(
    .WIDTH  (24),
    .DEPTH  (HELD_DEPTH)
  ) u_seed_hold (
    .clk    (clk),
    .load   (at[MANTISSA_PHASE]),
    .value  (~seed),
    .copies (held_bus_n[10*HELD_DEPTH*24 +: HELD_DEPTH*24])
  );

  // ---------------------------------------------------------------------------
  // Output shifts
  // ---------------------------------------------------------------------------

  wire [16:0] scale_now = scale_copies[17*SCALE_COPY +: 17];
  wire [7:0]  gain_shift = scale_now[7:0] + {2'b0, length} + 8'd1;
  wire [7:0]  solution_shift = scale_now[15:8] + {2'b0, length} + 8'd1;
  wire        singular = scale_now[16] | determinant_singular;
  wire [67:0] round_copies;

  mde_build_hold #(
    .WIDTH  (17),
    .DEPTH  (4)
  ) u_round_hold (
    .clk    (clk),
    .load   (at[MANTISSA_PHASE]),
    .value  ({singular, solution_shift, gain_shift}),
    .copies (round_copies)
  );

  // ===========================================================================
  // Newton steps and scaled inverse
  // ===========================================================================

  // Held values 11..14 are u1, r1, u2 and R from chain products 15..18, and
  // 15..20 the scaled inverse Q from products 19..24.

  generate
    for (index = 0; index < 10; index = index + 1) begin : g_newton
      localparam integer PRODUCT = 15 + index;
      localparam integer LANE = schedule(CHAIN_LANE, PRODUCT);
      localparam integer LOAD_PHASE = phase(arrival(PRODUCT));
      wire [23:0] shifted = mult_product[LANE*48 + 22 +: 24];
      wire [23:0] value;

      if (index == 0 || index == 2) begin : g_correction
        assign value = 24'h800000 - shifted;
      end else begin : g_product
        assign value = shifted;
      end

      mde_build_hold #(
        .WIDTH  (24),
        .DEPTH  (HELD_DEPTH)
      ) u_hold (
        .clk    (clk),
        .load   (at[LOAD_PHASE]),
        .value  (~value),
        .copies (held_bus_n[(11 + index)*HELD_DEPTH*24 +: HELD_DEPTH*24])
      );
    end
  endgenerate

  // ===========================================================================
  // K and c
  // ===========================================================================

  wire [9*50-1:0] output_value;

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_gain
      localparam integer PRODUCT = 25 + index;
      localparam integer LANE = schedule(CHAIN_LANE, PRODUCT);
      localparam integer LOAD_PHASE = phase(arrival(PRODUCT));
      reg  [40:0] captured;

      always @(posedge clk)
        if (at[LOAD_PHASE])
          captured <= mult_product[LANE*48 +: 41];

      assign output_value[index*50 +: 50] = {{9{captured[40]}}, captured};
    end

    for (index = 0; index < 3; index = index + 1) begin : g_solution
      localparam integer FIRST = 31 + 3*index;

      mde_build_gather #(
        .LANES    (LANES),
        .PERIOD   (PERIOD),
        .LANE0    (schedule(CHAIN_LANE, FIRST)),
        .LANE1    (schedule(CHAIN_LANE, FIRST + 1)),
        .LANE2    (schedule(CHAIN_LANE, FIRST + 2)),
        .ARRIVAL0 (arrival(FIRST)),
        .ARRIVAL1 (arrival(FIRST + 1)),
        .ARRIVAL2 (arrival(FIRST + 2))
      ) u_gather (
        .clk     (clk),
        .at      (at_copy[(COPY_GATHER + 1 + index)*PERIOD +: PERIOD]),
        .product (mult_product),
        .total   (output_value[(6 + index)*50 +: 50])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Rounding, one entry per cycle
  // ---------------------------------------------------------------------------

  // Entries K00..K22 then c0..c2 pass one shared rounder in nine cycles from
  // ROUND_TIME, which saves eight wide shifters at the cost of nine cycles.
  // rnd(v, s) is formed as (v >> s) plus bit s - 1 of v, which avoids a wide
  // add of the bias, and the sum saturates exactly as the biased form.

  reg  [16:0] round_setting;

  always @(posedge clk)
    if (at[SETTING_PHASE])
      round_setting <= round_copies[17*ROUND_COPY +: 17];

  wire [8:0]  round_step;
  wire [8:0]  store_step;

  generate
    for (index = 0; index < 9; index = index + 1) begin : g_step
      localparam integer ROUND_PHASE = phase(ROUND_TIME + index);
      localparam integer STORE_PHASE = phase(ROUND_TIME + index + 2);
      assign round_step[index] = at_copy[COPY_ROUND*PERIOD + ROUND_PHASE];
      assign store_step[index] = at_copy[COPY_ROUND*PERIOD + STORE_PHASE];
    end
  endgenerate

  // select
  wire [49:0]       round_input;
  wire              round_gain = |round_step[5:0];
  wire signed [7:0] round_shift = round_gain ? round_setting[7:0] : round_setting[15:8];
  wire signed [7:0] round_clamped = (round_shift < -8'sd21) ? -8'sd21 : (round_shift > 8'sd50) ? 8'sd50 : round_shift;
  reg  [49:0]       round_value;
  reg  [6:0]        round_amount;

  mde_build_select #(
    .WIDTH  (50),
    .COUNT  (9)
  ) u_round_select (
    .select (round_step),
    .data   (output_value),
    .result (round_input)
  );

  always @(posedge clk) begin
    round_value <= round_input;
    round_amount <= round_clamped[6:0] + 7'd21;
  end

  // shift
  wire [21:0] truncated;
  wire [71:0] round_window = {round_value, 22'b0};
  reg  [21:0] round_truncated;
  reg         round_carry;

  mde_build_shift #(
    .IN_WIDTH     (50),
    .LEFT         (21),
    .AMOUNT_WIDTH (7),
    .OUT_WIDTH    (22)
  ) u_round (
    .value  (round_value),
    .amount (round_amount),
    .result (truncated)
  );

  always @(posedge clk) begin
    round_truncated <= truncated;
    round_carry <= round_window[round_amount];
  end

  // increment and saturate
  wire [64:0] round_sum = add_fast({42'b0, round_truncated}, 64'b0, round_carry);
  wire [22:0] incremented = {round_truncated[21] ^ round_sum[22], round_sum[21:0]};
  wire        in_range = (incremented[22:20] == 3'b000) | (incremented[22:20] == 3'b111);
  wire [20:0] rounded = in_range ? incremented[20:0] : {incremented[22], {20{~incremented[22]}}};

  reg  [20:0] entry [0:8];

  generate
    for (index = 0; index < 9; index = index + 1) begin : g_entry
      always @(posedge clk)
        if (store_step[index])
          entry[index] <= round_setting[16] ? 21'd0 : rounded;
    end
  endgenerate

  // ===========================================================================
  // Writes
  // ===========================================================================

  reg  [7:0] write_address;
  wire [8:0] write_pixel = period_count - WRITE_STAGE;
  wire       write_now = at[WRITE_PHASE] & (period_count >= WRITE_STAGE) & (write_pixel < 9'd256);
  wire       black = write_pixel[4] ^ write_pixel[0];
  wire       border = (&write_pixel[3:0]) | (&write_pixel[7:4]);

  always @(posedge clk) begin
    if (rst) begin
      norm_a_write <= 1'b0;
      norm_b_write <= 1'b0;
      tile_write <= 1'b0;
      border_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      norm_a_write <= write_now;
      norm_b_write <= write_now;
      tile_write <= write_now & black;
      border_valid <= write_now & border;
      done <= norm_a_write & (&write_address);
    end
  end

  always @(posedge clk)
    if (write_now)
      write_address <= write_pixel[7:0];

  assign norm_a_address = write_address;
  assign norm_b_address = write_address;
  assign tile_address = write_address;
  assign border_address = write_address;

  assign norm_a_data = {entry[5], entry[4], entry[3], entry[2], entry[1], entry[0]};
  assign norm_b_data = {entry[8], entry[7], entry[6]};
  assign tile_data_out = norm_b_data;
  assign border_data = norm_b_data;

endmodule
