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
  localparam int L = RECIPROCAL_LATENCY;

  typedef enum logic [3:0] {
    IDLE,
    FIELDS,
    DEPTH,
    DEPTH_WAIT,
    SCALE,
    SCALE_WAIT,
    CHECK,
    SCAN,
    SCAN_WAIT,
    STORE
  } state_t;

  typedef enum logic [2:0] {
    OP_YCOS,
    OP_XSIN,
    OP_KU,
    OP_KV,
    OP_DZB
  } operation_t;

  typedef struct packed {
    operation_t operation;
    logic [1:0] corner;
    logic [3:0] plane;
  } tag_t;

  state_t             state;
  logic [1:0]         view;
  logic [5:0]         step;
  logic               limiter_clock;

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [23:0]        sod;
  logic [23:0]        ku;
  logic [23:0]        kv;
  logic signed [23:0] vc;
  logic signed [23:0] zs;

  logic               issue_valid;
  tag_t               issue_tag;
  logic signed [25:0] issue_a;
  logic signed [20:0] issue_b;
  logic signed [16:0] corner_x;
  logic signed [16:0] corner_y;

  logic               m0_valid;
  tag_t               m0_tag;
  logic signed [25:0] m0_a;
  logic signed [20:0] m0_b;
  logic               m1_valid;
  tag_t               m1_tag;
  logic signed [20:0] piece_low [3];
  logic signed [20:0] piece_high [3];
  logic               m2_valid;
  tag_t               m2_tag;
  logic signed [33:0] partial_low;
  logic signed [33:0] partial_middle;
  logic signed [32:0] partial_high;
  logic [4:0]         p_shift;
  logic               p_valid;
  tag_t               p_tag;
  logic signed [46:0] product;
  logic               q_valid;
  tag_t               q_tag;
  logic signed [33:0] q_value;
  logic signed [32:0] hold;
  logic [41:0]        shifted;
  logic               clip;

  logic               depth_valid;
  logic [1:0]         depth_corner;
  logic               depth_overflow;
  logic signed [25:0] depth;
  logic signed [28:0] distance;
  logic [17:0]        recip;
  logic [4:0]         recip_shift;
  logic               depth_error;
  logic [L-1:0]       recip_valid;
  logic [1:0]         recip_corner [L];
  logic [L-1:0]       recip_overflow;

  logic [17:0]        inverse [4];
  logic [4:0]         shift_amount [4];
  logic [19:0]        rows_per_plane [4];
  logic [3:0]         corner_error;
  logic               view_error;
  logic               view_span;
  logic               span_now;
  logic signed [25:0] dz;
  logic signed [33:0] v_max;
  logic signed [33:0] v_min;
  logic               s_valid;
  logic [3:0]         s_plane;
  logic               found;
  logic [3:0]         low;
  logic [3:0]         high;
  logic               busy;
  logic               empty;

  // Run the datapath clock only while the limiter works
  clock_gate u_gate (
    .clk(clk),
    .enable(state != IDLE),
    .test_enable(scan_en),
    .gated_clk(limiter_clock)
  );

  // Register the geometry of the current view, which takes the FIELDS cycle
  always_ff @(posedge limiter_clock) begin
    if (state == FIELDS) begin
      cosine <= view_cos[16*view +: 16];
      sine <= view_sin[16*view +: 16];
      sod <= view_sod[24*view +: 24];
      ku <= view_ku[24*view +: 24];
      kv <= view_kv[24*view +: 24];
      vc <= view_vc[24*view +: 24];
      zs <= view_zs[24*view +: 24];
    end
  end

  // Choose the operands of the shared multiplier
  assign corner_x = 17'(tile_x0) + (step[1] ? 17'sd31 : 17'sd0);
  assign corner_y = 17'(tile_y0) + (step[2] ? 17'sd31 : 17'sd0);

  always_comb begin
    issue_valid = 1'b0;
    issue_tag = '{OP_YCOS, 2'd0, 4'd0};
    issue_a = '0;
    issue_b = '0;
    case (state)
      DEPTH: begin
        issue_valid = 1'b1;
        issue_tag.corner = step[2:1];
        if (step[0]) begin
          issue_tag.operation = OP_XSIN;
          issue_a = 26'(corner_x);
          issue_b = 21'(sine);
        end else begin
          issue_tag.operation = OP_YCOS;
          issue_a = 26'(corner_y);
          issue_b = 21'(cosine);
        end
      end
      SCALE: begin
        issue_valid = 1'b1;
        issue_tag.corner = step[2:1];
        issue_b = $signed({3'd0, inverse[step[2:1]]});
        if (step[0]) begin
          issue_tag.operation = OP_KV;
          issue_a = $signed({2'd0, kv});
        end else begin
          issue_tag.operation = OP_KU;
          issue_a = $signed({2'd0, ku});
        end
      end
      SCAN: begin
        issue_valid = 1'b1;
        issue_tag.operation = OP_DZB;
        issue_tag.corner = step[1:0];
        issue_tag.plane = step[5:2];
        issue_a = dz;
        issue_b = $signed({1'd0, rows_per_plane[step[1:0]]});
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // Step through the views
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      view <= '0;
      step <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIELDS;
            view <= '0;
            step <= '0;
            done <= 1'b0;
          end
        end
        FIELDS: begin
          state <= DEPTH;
        end
        DEPTH: begin
          step <= step + 6'd1;
          if (step == 6'd7) begin
            state <= DEPTH_WAIT;
            step <= '0;
          end
        end
        DEPTH_WAIT: begin
          if (!busy) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          step <= step + 6'd1;
          if (step == 6'd7) begin
            state <= SCALE_WAIT;
            step <= '0;
          end
        end
        SCALE_WAIT: begin
          if (!busy) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (|corner_error || span_now) begin
            state <= STORE;
          end else begin
            state <= SCAN;
          end
        end
        SCAN: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            state <= SCAN_WAIT;
            step <= '0;
          end
        end
        SCAN_WAIT: begin
          if (!busy) begin
            state <= STORE;
          end
        end
        STORE: begin
          view <= view + 2'd1;
          if (view == 2'(LANES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= FIELDS;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Move valid bits on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      p_valid <= 1'b0;
      q_valid <= 1'b0;
      depth_valid <= 1'b0;
      recip_valid <= '0;
      s_valid <= 1'b0;
    end else begin
      m0_valid <= issue_valid;
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
      p_valid <= m2_valid;
      q_valid <= p_valid;
      depth_valid <= q_valid && q_tag.operation == OP_XSIN;
      recip_valid <= {recip_valid[L-2:0], depth_valid};
      s_valid <= q_valid && q_tag.operation == OP_DZB && q_tag.corner == 2'd3;
    end
  end

  assign busy = m0_valid || m1_valid || m2_valid || p_valid || q_valid || depth_valid || |recip_valid || s_valid;

  // Multiply in three stages, from 13 x 7 bit pieces through three rows to their sum
  always_ff @(posedge limiter_clock) begin
    m0_tag <= issue_tag;
    m0_a <= issue_a;
    m0_b <= issue_b;
  end

  always_ff @(posedge limiter_clock) begin
    m1_tag <= m0_tag;
    for (int i = 0; i < 3; i++) begin
      logic signed [7:0] slice;
      slice = i == 2 ? 8'($signed(m0_b[20:14])) : $signed({1'b0, m0_b[7*i +: 7]});
      piece_low[i] <= $signed({1'b0, m0_a[12:0]}) * slice;
      piece_high[i] <= $signed(m0_a[25:13]) * slice;
    end
  end

  always_ff @(posedge limiter_clock) begin
    m2_tag <= m1_tag;
    partial_low <= 34'(piece_low[0]) + $signed({piece_high[0], 13'd0});
    partial_middle <= 34'(piece_low[1]) + $signed({piece_high[1], 13'd0});
    partial_high <= 33'(piece_low[2]) + $signed({piece_high[2][19:0], 13'd0});
  end

  always_ff @(posedge limiter_clock) begin
    p_tag <= m2_tag;
    p_shift <= shift_amount[m2_tag.corner];
    product <= 47'(partial_low) + 47'($signed({partial_middle, 7'd0})) + $signed({partial_high, 14'd0});
  end

  // Scale the KU and KV products by the reciprocal's shift
  assign shifted = product[41:0] >> p_shift;
  assign clip = |shifted[41:20];

  always_ff @(posedge limiter_clock) begin
    q_tag <= p_tag;
    case (p_tag.operation)
      OP_YCOS: begin
        if (p_valid) begin
          hold <= product[32:0];
        end
      end
      OP_XSIN: begin
        q_value <= 34'(hold) - 34'($signed(product[32:0]));
      end
      OP_KU, OP_KV: begin
        q_value <= {13'd0, clip, clip ? 20'hFFFFF : shifted[19:0]};
      end
      default: begin
        q_value <= 34'($signed(product[46:14])) + 34'(vc);
      end
    endcase
  end

  // Form the depth d = SOD + s for the reciprocal
  assign distance = 29'($signed(q_value[33:6])) + 29'(sod);

  always_ff @(posedge limiter_clock) begin
    depth <= distance[25:0];
    depth_overflow <= distance[28:25] != {4{distance[25]}};
    depth_corner <= q_tag.corner;
  end

  reciprocal u_reciprocal (
    .clk(limiter_clock),
    .depth(depth),
    .recip(recip),
    .shift(recip_shift),
    .depth_error(depth_error)
  );

  always_ff @(posedge limiter_clock) begin
    recip_corner[0] <= depth_corner;
    recip_overflow[0] <= depth_overflow;
    for (int j = 1; j < L; j++) begin
      recip_corner[j] <= recip_corner[j-1];
      recip_overflow[j] <= recip_overflow[j-1];
    end
  end

  // Keep the per-corner results of the view
  always_ff @(posedge limiter_clock) begin
    if (state == DEPTH && step == 6'd0) begin
      corner_error <= '0;
    end else if (recip_valid[L-1]) begin
      inverse[recip_corner[L-1]] <= recip;
      shift_amount[recip_corner[L-1]] <= recip_shift;
      corner_error[recip_corner[L-1]] <= corner_error[recip_corner[L-1]] | depth_error | recip_overflow[L-1];
    end else if (q_valid && (q_tag.operation == OP_KU || q_tag.operation == OP_KV)) begin
      corner_error[q_tag.corner] <= corner_error[q_tag.corner] | q_value[20];
    end
    if (q_valid && q_tag.operation == OP_KV) begin
      rows_per_plane[q_tag.corner] <= q_value[19:0];
    end
  end

  // Check the row-span rule against the largest B of the view
  always_comb begin
    span_now = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (22'(rows_per_plane[c]) * 22'(Z - 1) >= 22'(1 << 17)) begin
        span_now = 1'b1;
      end
    end
  end

  always_ff @(posedge limiter_clock) begin
    if (state == CHECK) begin
      view_error <= |corner_error;
      view_span <= span_now;
      dz <= $signed({2'd0, base_plane, 8'd0}) - 26'(zs);
    end else if (state == SCAN && step[1:0] == 2'd3) begin
      dz <= dz + 26'sd256;
    end
  end

  // Find the extreme row of the four corners for each plane
  always_ff @(posedge limiter_clock) begin
    if (q_valid && q_tag.operation == OP_DZB) begin
      if (q_tag.corner == 2'd0 || q_value > v_max) begin
        v_max <= q_value;
      end
      if (q_tag.corner == 2'd0 || q_value < v_min) begin
        v_min <= q_value;
      end
      s_plane <= q_tag.plane;
    end
  end

  // Record the first and last plane that reaches the window
  always_ff @(posedge limiter_clock) begin
    if (state == CHECK) begin
      found <= 1'b0;
      low <= '0;
      high <= '0;
    end else if (s_valid && v_max >= -34'sd1024 && v_min < 34'sd16384) begin
      found <= 1'b1;
      high <= s_plane;
      if (!found) begin
        low <= s_plane;
      end
    end
  end

  // Write the limits of the view
  assign empty = view_error || view_span || !found;

  // Select the view's field by a constant index, since a variable part-select on the left simulates
  // wrongly once Yosys has written it back as Verilog.
  always_ff @(posedge limiter_clock) begin
    for (int i = 0; i < LANES; i++) begin
      if (state == STORE && view == 2'(i)) begin
        zlimit[11*i +: 11] <= {view_error, view_span && !view_error, empty, empty ? 4'd0 : high, empty ? 4'd15 : low};
      end
    end
  end

endmodule
