// Cone-angle limiter
module cone_limiter
  import proj_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic signed [15:0]    tile_x0,
  input  logic signed [15:0]    tile_y0,
  input  logic [15:0]           base_plane,
  input  logic [16*LANES-1:0]   view_cos,
  input  logic [16*LANES-1:0]   view_sin,
  input  logic [24*LANES-1:0]   view_sod,
  input  logic [24*LANES-1:0]   view_ku,
  input  logic [24*LANES-1:0]   view_kv,
  input  logic [24*LANES-1:0]   view_vc,
  input  logic [24*LANES-1:0]   view_zs,

  output logic                  done,
  output logic [11*LANES-1:0]   zlimit
);

  localparam int Z = VOXELS_PER_CYCLE;
  localparam int HIGH = 34;
  localparam int LOW = 20;
  localparam int OPERAND = 32;
  localparam int SEEDS = 64;

  typedef enum logic [4:0] {
    IDLE,
    VIEW_START,
    DEPTH_LOAD,
    DEPTH_BASE,
    DEPTH_COS,
    DEPTH_MOVE,
    DEPTH_SIN,
    DEPTH_CHECK,
    NORMALIZE,
    ESTIMATE_LOAD,
    ESTIMATE,
    REFINE_LOAD,
    REFINE_BASE,
    REFINE,
    CHANNEL_LOAD,
    CHANNEL,
    CHANNEL_SHIFT,
    ROW_LOAD,
    ROW,
    ROW_SHIFT,
    OFFSET_LOAD,
    OFFSET_BASE,
    OFFSET_SUB,
    PLANE_LOAD,
    PLANE,
    PLANE_FETCH,
    PLANE_BASE,
    SCAN,
    STORE
  } state_t;

  // Seed of interval i, 2^40 / (2^23 + (2i + 1) * 2^16), as in the lane's reciprocal
  function automatic logic [16:0] seed_entry(input int index);
    longint unsigned denominator;
    denominator = (64'd1 << 23) + (64'(2 * index + 1) << 16);
    return 17'((64'd1 << 40) / denominator);
  endfunction

  function automatic logic [17*SEEDS-1:0] seed_table_init();
    logic [17*SEEDS-1:0] table_bits;
    for (int i = 0; i < SEEDS; i++) begin
      table_bits[17*i +: 17] = seed_entry(i);
    end
    return table_bits;
  endfunction

  localparam logic [17*SEEDS-1:0] SEED_TABLE = seed_table_init();

  state_t                    state;
  logic [1:0]                view;
  logic [1:0]                corner;
  logic [4:0]                step;
  logic [3:0]                shifts;
  logic                      limiter_clock;

  logic signed [HIGH-1:0]    high;
  logic [LOW-1:0]            low;
  logic [LOW-1:0]            multiplier;
  logic signed [OPERAND-1:0] operand;
  logic [5:0]                seed_index;
  logic [16:0]               seed;

  logic                      multiply;
  logic                      shift_only;
  logic                      add_only;
  logic                      signed_multiplier;
  logic                      negate_mode;
  logic                      last_step;
  logic                      negate;
  logic                      gate;
  logic signed [HIGH-1:0]    addend;
  logic                      carry_in;
  logic signed [HIGH-1:0]    sum;
  logic [6:0]                remainder_sum;

  logic signed [15:0]        tile_origin;
  logic                      tile_offset;
  logic signed [16:0]        coordinate;
  logic [23:0]               depth;
  logic                      depth_error;
  logic [17:0]               inverse;
  logic [19:0]               rows_per_plane;
  logic                      span_now;
  logic                      row_above;
  logic                      row_below;

  logic signed [15:0]        cosine;
  logic signed [15:0]        sine;
  logic [23:0]               sod;
  logic [23:0]               ku;
  logic [23:0]               kv;
  logic signed [23:0]        vc;
  logic signed [23:0]        zs;

  logic                      view_error;
  logic                      view_span;
  logic                      low_seen;
  logic                      high_seen;
  logic [3:0]                lowest;
  logic [3:0]                highest;
  logic                      empty;

  // Run the datapath clock only while the limiter works
  clock_gate u_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(scan_en),
    .gated_clk(limiter_clock)
  );

  // Step through views, corners and operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      view <= '0;
      corner <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= VIEW_START;
            view <= '0;
            done <= 1'b0;
          end
        end
        VIEW_START: begin
          state <= DEPTH_LOAD;
          corner <= '0;
        end
        DEPTH_LOAD: state <= DEPTH_BASE;
        DEPTH_BASE: state <= DEPTH_COS;
        DEPTH_MOVE: state <= DEPTH_SIN;
        DEPTH_CHECK: begin
          if (depth_error) begin
            state <= STORE;
          end else begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (operand[23]) begin
            state <= ESTIMATE_LOAD;
          end
        end
        ESTIMATE_LOAD: state <= ESTIMATE;
        REFINE_LOAD: state <= REFINE_BASE;
        REFINE_BASE: state <= REFINE;
        CHANNEL_LOAD: state <= CHANNEL;
        ROW_LOAD: begin
          if (high != '0) begin
            state <= STORE;
          end else begin
            state <= ROW;
          end
        end
        OFFSET_LOAD: begin
          if (high != '0) begin
            state <= STORE;
          end else begin
            state <= OFFSET_BASE;
          end
        end
        OFFSET_BASE: state <= OFFSET_SUB;
        OFFSET_SUB: state <= PLANE_LOAD;
        PLANE_LOAD: state <= PLANE;
        PLANE_FETCH: state <= PLANE_BASE;
        PLANE_BASE: state <= SCAN;
        DEPTH_COS, DEPTH_SIN, ESTIMATE, REFINE, CHANNEL, ROW, PLANE: begin
          step <= step + 5'd1;
          if (last_step) begin
            step <= '0;
            case (state)
              DEPTH_COS: state <= DEPTH_MOVE;
              DEPTH_SIN: state <= DEPTH_CHECK;
              ESTIMATE: state <= REFINE_LOAD;
              REFINE: state <= CHANNEL_LOAD;
              CHANNEL: begin
                state <= CHANNEL_SHIFT;
                step <= 5'(shifts);
              end
              ROW: begin
                state <= ROW_SHIFT;
                step <= 5'(shifts);
              end
              default: state <= PLANE_FETCH;
            endcase
          end
        end
        CHANNEL_SHIFT, ROW_SHIFT: begin
          step <= step + 5'd1;
          if (step == 5'd23) begin
            step <= '0;
            if (state == CHANNEL_SHIFT) begin
              state <= ROW_LOAD;
            end else begin
              state <= OFFSET_LOAD;
            end
          end
        end
        SCAN: begin
          step <= step + 5'd1;
          if (step == 5'(PLANES - 1)) begin
            step <= '0;
            corner <= corner + 2'd1;
            if (corner == 2'd3) begin
              state <= STORE;
            end else begin
              state <= DEPTH_LOAD;
            end
          end
        end
        STORE: begin
          view <= view + 2'd1;
          if (view == 2'(LANES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= VIEW_START;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Decode the operation of the shared adder
  assign multiply = state == DEPTH_COS || state == DEPTH_SIN || state == ESTIMATE || state == REFINE
                 || state == CHANNEL || state == ROW || state == PLANE;
  assign shift_only = state == CHANNEL_SHIFT || state == ROW_SHIFT;
  assign add_only = state == DEPTH_BASE || state == REFINE_BASE || state == OFFSET_BASE
                 || state == OFFSET_SUB || state == PLANE_BASE || state == SCAN;
  assign signed_multiplier = state == DEPTH_COS || state == DEPTH_SIN;
  assign negate_mode = state == DEPTH_SIN || state == OFFSET_SUB;
  assign last_step = step == 5'(LOW - 1);

  // The multiplier's top bit weighs -2^19 when it is signed, so its step subtracts
  assign negate = negate_mode ^ (signed_multiplier && last_step);
  assign gate = add_only || (multiply && multiplier[0]);
  assign addend = gate ? HIGH'(operand) ^ {HIGH{negate}} : '0;

  // Carry the scan's fraction of a row into the row
  assign remainder_sum = {1'b0, low[LOW-1 -: 6]} + {1'b0, multiplier[5:0]};
  assign carry_in = (gate && negate) || (state == SCAN && remainder_sum[6]);
  assign sum = high + addend + HIGH'(carry_in);

  // Form the corner's tile coordinate, Y for the cosine product and X for the sine product
  assign tile_origin = state == DEPTH_LOAD ? tile_y0 : tile_x0;
  assign tile_offset = state == DEPTH_LOAD ? corner[1] : corner[0];
  assign coordinate = 17'(tile_origin) + (tile_offset ? 17'sd31 : 17'sd0);

  // Extract d = SOD + ((Y*COS - X*SIN) >> 6) from the accumulator, which holds 64*SOD + Y*COS - X*SIN
  assign depth = {high[9:0], low[19:6]};
  assign depth_error = high[HIGH-1] || high[12:10] != '0 || {high[9:0], low[19:14]} == '0;

  // The refined reciprocal y1 sits at bit 17 of y0 * (2^18 - p)
  assign inverse = {high[14:0], low[19:17]};
  assign rows_per_plane = low;
  assign span_now = 22'(rows_per_plane) * 22'(Z - 1) >= 22'(1 << 17);

  assign seed = SEED_TABLE[17*seed_index +: 17];

  // A multiply is 20 steps of add and shift right through {high, low}. It turns a start value H held in
  // high into H + operand * multiplier, exactly, and every value stays within 2^33 in magnitude.
  always_ff @(posedge limiter_clock) begin
    case (state)
      DEPTH_LOAD, ESTIMATE_LOAD, REFINE_LOAD, CHANNEL_LOAD, ROW_LOAD, OFFSET_LOAD, PLANE_LOAD: begin
        high <= '0;
        low <= '0;
      end
      DEPTH_MOVE: begin
        high <= {high[HIGH-LOW-1:0], low};
        low <= '0;
      end
      SCAN: begin
        high <= sum;
        low[LOW-1 -: 6] <= remainder_sum[5:0];
      end
      default: begin
        if (multiply || shift_only) begin
          high <= sum >>> 1;
          low <= {sum[0], low[LOW-1:1]};
        end else if (add_only) begin
          high <= sum;
        end
      end
    endcase
  end

  // Load the multiplier, which rotates back to its value after a full multiply
  always_ff @(posedge limiter_clock) begin
    case (state)
      DEPTH_LOAD, DEPTH_MOVE: multiplier <= LOW'(coordinate);
      ESTIMATE_LOAD: multiplier <= LOW'(seed);
      // Multiply by ~p from a start of y0, since y0 + y0 * ~p = y0 * (2^18 - p) for p < 2^18
      REFINE_LOAD: multiplier <= {2'b00, ~high[20:3]};
      CHANNEL_LOAD: multiplier <= LOW'(inverse);
      OFFSET_LOAD: multiplier <= rows_per_plane;
      default: begin
        if (multiply) begin
          multiplier <= {multiplier[0], multiplier[LOW-1:1]};
        end
      end
    endcase
  end

  // Select the fields of the current view
  always_comb begin
    cosine = '0;
    sine = '0;
    sod = '0;
    ku = '0;
    kv = '0;
    vc = '0;
    zs = '0;
    for (int i = 0; i < LANES; i++) begin
      if (view == 2'(i)) begin
        cosine = view_cos[16*i +: 16];
        sine = view_sin[16*i +: 16];
        sod = view_sod[24*i +: 24];
        ku = view_ku[24*i +: 24];
        kv = view_kv[24*i +: 24];
        vc = view_vc[24*i +: 24];
        zs = view_zs[24*i +: 24];
      end
    end
  end

  // Load the multiplicand or addend, and normalize the depth in place
  always_ff @(posedge limiter_clock) begin
    case (state)
      DEPTH_LOAD: operand <= OPERAND'({sod, 6'd0});
      DEPTH_BASE: operand <= OPERAND'(cosine);
      DEPTH_MOVE: operand <= OPERAND'(sine);
      DEPTH_CHECK: operand <= OPERAND'(depth);
      NORMALIZE: begin
        if (!operand[23]) begin
          operand <= operand << 1;
        end
      end
      REFINE_LOAD: operand <= OPERAND'(seed);
      CHANNEL_LOAD: operand <= OPERAND'(ku);
      ROW_LOAD: operand <= OPERAND'(kv);
      OFFSET_LOAD: operand <= OPERAND'({base_plane, 8'd0});
      OFFSET_BASE: operand <= OPERAND'(zs);
      PLANE_LOAD: operand <= {high[OPERAND-7:0], 6'd0};
      PLANE_FETCH: operand <= OPERAND'(vc);
      PLANE_BASE: operand <= OPERAND'(multiplier[19:6]);
      default: begin
      end
    endcase
  end

  // Count the normalizing shifts, 23 - n, and keep the seed index of the normalized depth
  always_ff @(posedge limiter_clock) begin
    if (state == DEPTH_CHECK) begin
      shifts <= '0;
    end else if (state == NORMALIZE) begin
      seed_index <= operand[22:17];
      if (!operand[23]) begin
        shifts <= shifts + 4'd1;
      end
    end
  end

  // Collect the view's flags and the planes that reach the window
  assign row_above = high >= -HIGH'(1024);
  assign row_below = high < HIGH'(16384);

  // Each corner's row grows with the plane, so the planes inside the limits run from the lowest
  // plane that any corner puts at row -1 or below to the highest that any corner puts above row 16.
  always_ff @(posedge limiter_clock) begin
    if (state == VIEW_START) begin
      view_error <= 1'b0;
      view_span <= 1'b0;
      low_seen <= 1'b0;
      high_seen <= 1'b0;
      lowest <= '0;
      highest <= '0;
    end
    if ((state == DEPTH_CHECK && depth_error) || ((state == ROW_LOAD || state == OFFSET_LOAD) && high != '0)) begin
      view_error <= 1'b1;
    end
    if (state == OFFSET_LOAD && span_now) begin
      view_span <= 1'b1;
    end
    if (state == SCAN && row_above && (!low_seen || step[3:0] < lowest)) begin
      low_seen <= 1'b1;
      lowest <= step[3:0];
    end
    if (state == SCAN && row_below && (!high_seen || step[3:0] > highest)) begin
      high_seen <= 1'b1;
      highest <= step[3:0];
    end
  end

  // Write the limits of the view
  assign empty = view_error || view_span || !low_seen || !high_seen || lowest > highest;

  // Select the view's field by a constant index, since a variable part-select on the left simulates
  // wrongly once Yosys has written it back as Verilog.
  always_ff @(posedge limiter_clock) begin
    for (int i = 0; i < LANES; i++) begin
      if (state == STORE && view == 2'(i)) begin
        zlimit[11*i +: 11] <= {view_error, view_span && !view_error, empty, empty ? 4'd0 : highest, empty ? 4'd15 : lowest};
      end
    end
  end

endmodule
