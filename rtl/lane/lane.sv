// Projection lane
module lane (
  input  logic                                    clk_core,
  input  logic                                    core_rst_n,
  input  logic                                    cfg_valid,
  input  logic [7:0]                              cfg_addr,
  input  logic [31:0]                             cfg_data,
  input  logic                                    vox_valid,
  input  logic                                    vox_skip,
  input  logic [16*proj_pkg::VOXELS_PER_CYCLE-1:0] vox_data,
  input  logic [4:0]                              vox_x,
  input  logic [4:0]                              vox_y,
  input  logic [3:0]                              vox_plane,
  input  logic                                    vox_start,
  input  logic                                    vox_end,
  input  logic [3:0]                              zlim_lo,
  input  logic [3:0]                              zlim_hi,
  output logic                                    cmt_valid,
  output logic [3:0]                              cmt_plane,
  input  logic                                    drn_start,
  input  logic                                    drn_credit,
  output logic                                    drn_valid,
  output logic [127:0]                            drn_data,
  output logic                                    drn_last,
  output logic                                    drn_idle,
  output logic [15:0]                             sts_clip,
  output logic                                    sts_overflow,
  output logic                                    sts_geom_error,
  input  logic                                    scan_en,
  input  logic [3:0]                              scan_in,
  output logic [3:0]                              scan_out
);

  localparam int Z = proj_pkg::VOXELS_PER_CYCLE;
  localparam int TAPS = 4 * Z;
  localparam int COUNT_WIDTH = $clog2(TAPS + 1);
  localparam int VALUE_WIDTH = 26 + $clog2(Z);
  localparam int BANKS = proj_pkg::BANKS;

  // Number the stages from the pin registers (stage 1)
  localparam int ROTATION_LATENCY = 3;
  localparam int MAGNIFICATION_LATENCY = 4;
  localparam int DETECTOR_LATENCY = 3;
  localparam int WEIGHTS_LATENCY = 3;
  localparam int RECIPROCAL_STAGE = 1 + ROTATION_LATENCY;
  localparam int SCALE_STAGE = RECIPROCAL_STAGE + proj_pkg::RECIPROCAL_LATENCY;
  localparam int STEP_STAGE = SCALE_STAGE + MAGNIFICATION_LATENCY;
  localparam int HEIGHT_STAGE = STEP_STAGE - 1;
  localparam int DETECTOR_STAGE = STEP_STAGE + DETECTOR_LATENCY;
  localparam int FOOTPRINT_STAGE = DETECTOR_STAGE + 1;
  localparam int MERGE_STAGE = FOOTPRINT_STAGE + WEIGHTS_LATENCY;
  localparam int WRITE_STAGE = MERGE_STAGE + 3;

  // Tie off scan, stitched in the layout
  assign scan_out = '0;

  // Register the pins
  logic                rst_n;
  logic                cfg_valid_q;
  logic [7:0]          cfg_addr_q;
  logic [31:0]         cfg_data_q;
  logic                vox_valid_q;
  logic                vox_skip_q;
  logic [16*Z-1:0]     vox_data_q;
  logic [4:0]          vox_x_q;
  logic [4:0]          vox_y_q;
  logic [3:0]          vox_plane_q;
  logic                vox_start_q;
  logic                vox_end_q;
  logic [3:0]          zlim_lo_q;
  logic [3:0]          zlim_hi_q;
  logic                drn_start_q;
  logic                drn_credit_q;

  always_ff @(posedge clk_core) begin
    rst_n <= core_rst_n;
  end

  // Take the pin reset here, so that a transfer in the first cycle after the reset is kept
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      vox_valid_q <= 1'b0;
      drn_start_q <= 1'b0;
      drn_credit_q <= 1'b0;
    end
    else begin
      cfg_valid_q <= cfg_valid;
      vox_valid_q <= vox_valid;
      drn_start_q <= drn_start;
      drn_credit_q <= drn_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    vox_skip_q <= vox_skip;
    vox_data_q <= vox_data;
    vox_x_q <= vox_x;
    vox_y_q <= vox_y;
    vox_plane_q <= vox_plane;
    vox_start_q <= vox_start;
    vox_end_q <= vox_end;
    zlim_lo_q <= zlim_lo;
    zlim_hi_q <= zlim_hi;
  end

  // Carry the column tokens
  logic                 first_column;
  logic                 first_finish;
  logic                 pass_start;
  logic [WRITE_STAGE:2] token_valid;
  logic [WRITE_STAGE:2] token_column;
  logic [WRITE_STAGE:2] token_finish;
  logic [WRITE_STAGE:2] token_last;
  logic [3:0]           token_plane [WRITE_STAGE:2];

  assign first_column = vox_valid_q & ~vox_skip_q;
  assign first_finish = vox_skip_q | (vox_x_q == 5'd31 && vox_y_q == 5'd31);
  assign pass_start = vox_valid_q & vox_start_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_column <= '0;
    end
    else begin
      token_valid <= {token_valid[WRITE_STAGE-1:2], vox_valid_q};
      token_column <= {token_column[WRITE_STAGE-1:2], first_column};
    end
  end

  always_ff @(posedge clk_core) begin
    token_finish <= {token_finish[WRITE_STAGE-1:2], first_finish};
    token_last <= {token_last[WRITE_STAGE-1:2], vox_end_q};
    token_plane[2] <= vox_plane_q;
    for (int i = 3; i <= WRITE_STAGE; i++) begin
      token_plane[i] <= token_plane[i-1];
    end
  end

  // Gate the column datapath while no column is in flight
  logic column_clk;
  logic bank_clk;
  logic drain_busy;

  clock_gate u_column_gate (
    .clk(clk_core),
    .enable(vox_valid_q | (|token_valid[MERGE_STAGE-1:2])),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  clock_gate u_bank_gate (
    .clk(clk_core),
    .enable(drain_busy | (|token_valid[WRITE_STAGE-1:MERGE_STAGE])),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Hold the configuration
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic        [23:0] source_distance;
  logic        [23:0] channel_scale;
  logic        [23:0] row_scale;
  logic signed [23:0] channel_center;
  logic signed [23:0] row_center;
  logic signed [23:0] source_z;
  logic signed [11:0] x_origin;
  logic signed [11:0] y_origin;
  logic        [15:0] base_plane;
  logic        [3:0]  plane_low;
  logic        [3:0]  plane_high;
  logic signed [11:0] column_x_origin;
  logic signed [11:0] column_y_origin;

  lane_config u_config (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .copy(pass_start),
    .zlim_lo(zlim_lo_q),
    .zlim_hi(zlim_hi_q),
    .cosine(cosine),
    .sine(sine),
    .source_distance(source_distance),
    .channel_scale(channel_scale),
    .row_scale(row_scale),
    .channel_center(channel_center),
    .row_center(row_center),
    .source_z(source_z),
    .x_origin(x_origin),
    .y_origin(y_origin),
    .base_plane(base_plane),
    .plane_low(plane_low),
    .plane_high(plane_high),
    .column_x_origin(column_x_origin),
    .column_y_origin(column_y_origin)
  );

  // Find the depth d = SOD + s
  logic signed [25:0] depth;

  lane_rotation #(
    .SUBTRACT(1'b1),
    .RESULT_WIDTH(26)
  ) u_depth (
    .clk(column_clk),
    .first_index(vox_y_q),
    .first_origin(column_y_origin),
    .second_index(vox_x_q),
    .second_origin(column_x_origin),
    .cosine(cosine),
    .sine(sine),
    .offset(source_distance),
    .result(depth)
  );

  // Take the reciprocal of the depth
  logic [17:0] recip;
  logic [4:0]  recip_shift;
  logic        depth_error;

  reciprocal u_reciprocal (
    .clk(column_clk),
    .depth(depth),
    .recip(recip),
    .shift(recip_shift),
    .depth_error(depth_error)
  );

  // Hold the column position for the reciprocal
  logic [4:0] late_x;
  logic [4:0] late_y;

  lane_delay #(
    .WIDTH(10),
    .DEPTH(STEP_STAGE - ROTATION_LATENCY - 1)
  ) u_position_delay (
    .clk(column_clk),
    .in({vox_x_q, vox_y_q}),
    .out({late_x, late_y})
  );

  // Find the distance t across the central ray
  logic signed [22:0] across;

  lane_rotation #(
    .SUBTRACT(1'b0),
    .RESULT_WIDTH(23)
  ) u_across (
    .clk(column_clk),
    .first_index(late_x),
    .first_origin(x_origin),
    .second_index(late_y),
    .second_origin(y_origin),
    .cosine(cosine),
    .sine(sine),
    .offset(24'd0),
    .result(across)
  );

  // Find A and B
  logic [19:0] channel_step;
  logic [19:0] row_step;
  logic        scale_error;

  lane_magnification u_magnification (
    .clk(column_clk),
    .recip(recip),
    .shift(recip_shift),
    .depth_error(depth_error),
    .channel_scale(channel_scale),
    .row_scale(row_scale),
    .channel_step(channel_step),
    .row_step(row_step),
    .geometry_error(scale_error)
  );

  // Find channel u and rows v
  logic signed [29:0] channel;
  logic signed [33:0] row [Z];
  logic               column_error;

  lane_detector #(
    .Z(Z)
  ) u_detector (
    .clk(column_clk),
    .plane(token_plane[HEIGHT_STAGE]),
    .base_plane(base_plane),
    .source_z(source_z),
    .across(across),
    .channel_step(channel_step),
    .row_step(row_step),
    .geometry_error(scale_error),
    .channel_center(channel_center),
    .row_center(row_center),
    .channel(channel),
    .row(row),
    .error(column_error)
  );

  // Apply the drop rules
  logic [9:0]             channel_fraction;
  logic [9:0]             row_fraction [Z];
  logic [9:0]             corner_weight [Z];
  logic [TAPS-1:0]        keep;
  logic [1:0]             row_offset [Z];
  logic [3:0]             first_row;
  logic [6:0]             first_channel;
  logic [COUNT_WIDTH-1:0] dropped;
  logic                   error_seen;

  lane_footprint #(
    .Z(Z)
  ) u_footprint (
    .clk(column_clk),
    .column_valid(token_column[DETECTOR_STAGE]),
    .plane(token_plane[DETECTOR_STAGE]),
    .plane_low(plane_low),
    .plane_high(plane_high),
    .channel(channel),
    .row(row),
    .error(column_error),
    .channel_fraction(channel_fraction),
    .row_fraction(row_fraction),
    .corner_weight(corner_weight),
    .keep(keep),
    .row_offset(row_offset),
    .first_row(first_row),
    .first_channel(first_channel),
    .dropped(dropped),
    .error_seen(error_seen)
  );

  // Hold the voxels for their footprint
  logic [16*Z-1:0] late_voxels;
  logic [15:0]     voxel [Z];

  lane_delay #(
    .WIDTH(16 * Z),
    .DEPTH(FOOTPRINT_STAGE - 1)
  ) u_voxel_delay (
    .clk(column_clk),
    .in(vox_data_q),
    .out(late_voxels)
  );

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      voxel[k] = late_voxels[16*k +: 16];
    end
  end

  // Weight the taps
  logic [25:0]     tap [TAPS];
  logic [TAPS-1:0] tap_keep;

  lane_weights #(
    .Z(Z)
  ) u_weights (
    .clk(column_clk),
    .voxel(voxel),
    .channel_fraction(channel_fraction),
    .row_fraction(row_fraction),
    .corner_weight(corner_weight),
    .keep(keep),
    .tap(tap),
    .tap_keep(tap_keep)
  );

  // Hold the footprint position
  logic [2*Z-1:0] row_offset_flat;
  logic [2*Z-1:0] late_offset_flat;
  logic [1:0]     late_offset [Z];
  logic [3:0]     late_row;
  logic [6:0]     late_channel;

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      row_offset_flat[2*k +: 2] = row_offset[k];
      late_offset[k] = late_offset_flat[2*k +: 2];
    end
  end

  lane_delay #(
    .WIDTH(2 * Z + 11),
    .DEPTH(MERGE_STAGE - FOOTPRINT_STAGE)
  ) u_footprint_delay (
    .clk(column_clk),
    .in({row_offset_flat, first_row, first_channel}),
    .out({late_offset_flat, late_row, late_channel})
  );

  // Merge into eight bank updates
  logic [BANKS-1:0]       update_valid;
  logic [6:0]             update_word [BANKS];
  logic [BANKS-1:0]       update_half;
  logic [VALUE_WIDTH-1:0] update_value [BANKS];

  lane_merge #(
    .Z(Z)
  ) u_merge (
    .tap(tap),
    .tap_keep(tap_keep),
    .row_offset(late_offset),
    .first_row(late_row),
    .first_channel(late_channel),
    .update_valid(update_valid),
    .update_word(update_word),
    .update_half(update_half),
    .update_value(update_value)
  );

  // Update the banks
  logic             clear;
  logic [BANKS-1:0] drain;
  logic [6:0]       access_word;
  logic [63:0]      read_data [BANKS];
  logic [BANKS-1:0] overflow;

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    lane_bank #(
      .VALUE_WIDTH(VALUE_WIDTH)
    ) u_bank (
      .clk(clk_core),
      .data_clk(bank_clk),
      .rst_n(rst_n),
      .update_valid(update_valid[j] & token_column[MERGE_STAGE]),
      .update_word(update_word[j]),
      .update_half(update_half[j]),
      .update_value(update_value[j]),
      .clear(clear),
      .drain(drain[j]),
      .access_word(access_word),
      .read_data(read_data[j]),
      .overflow(overflow[j])
    );
  end

  // Clear and drain the window
  lane_drain u_drain (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_end(token_valid[WRITE_STAGE] & token_last[WRITE_STAGE]),
    .drain_start(drn_start_q),
    .credit(drn_credit_q),
    .read_data(read_data),
    .clear(clear),
    .drain(drain),
    .access_word(access_word),
    .busy(drain_busy),
    .drn_valid(drn_valid),
    .drn_data(drn_data),
    .drn_last(drn_last),
    .drn_idle(drn_idle)
  );

  // Commit a group once its last update is written
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmt_valid <= 1'b0;
    end
    else begin
      cmt_valid <= token_valid[WRITE_STAGE] & token_finish[WRITE_STAGE];
    end
  end

  always_ff @(posedge clk_core) begin
    cmt_plane <= token_plane[WRITE_STAGE];
  end

  // Collect the pass status, cleared at its start
  logic [16:0] clip_total;

  assign clip_total = 17'(sts_clip) + 17'(dropped);

  always_ff @(posedge clk_core) begin
    if (!rst_n || pass_start) begin
      sts_clip <= '0;
      sts_geom_error <= 1'b0;
      sts_overflow <= 1'b0;
    end
    else begin
      if (token_column[FOOTPRINT_STAGE]) begin
        sts_clip <= clip_total[16] ? 16'hFFFF : clip_total[15:0];
        sts_geom_error <= sts_geom_error | error_seen;
      end
      sts_overflow <= sts_overflow | (|overflow);
    end
  end

endmodule
