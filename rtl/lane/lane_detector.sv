// Detector channel and row of a column
module lane_detector #(
  parameter int Z = proj_pkg::VOXELS_PER_CYCLE
) (
  input  logic               clk,
  input  logic        [3:0]  plane,
  input  logic        [15:0] base_plane,
  input  logic signed [23:0] source_z,
  input  logic signed [22:0] across,
  input  logic        [19:0] channel_step,
  input  logic        [19:0] row_step,
  input  logic               geometry_error,
  input  logic signed [23:0] channel_center,
  input  logic signed [23:0] row_center,
  output logic signed [29:0] channel,
  output logic signed [33:0] row [Z],
  output logic               error
);

  // Find the height of the first plane over the source
  logic signed [25:0] height;

  always_ff @(posedge clk) begin
    height <= $signed({1'b0, 17'(base_plane) + 17'(plane), 8'd0}) - 26'(source_z);
  end

  // Multiply, split at step bit 10
  logic signed [33:0] channel_high_1;
  logic signed [33:0] channel_low_1;
  logic signed [36:0] row_high_1;
  logic signed [36:0] row_low_1;
  logic        [19:0] row_step_1;
  logic               error_1;

  always_ff @(posedge clk) begin
    channel_high_1 <= across * $signed({1'b0, channel_step[19:10]});
    channel_low_1 <= across * $signed({1'b0, channel_step[9:0]});
    row_high_1 <= height * $signed({1'b0, row_step[19:10]});
    row_low_1 <= height * $signed({1'b0, row_step[9:0]});
    row_step_1 <= row_step;
    error_1 <= geometry_error;
  end

  // Add the centers and scale to s.10
  logic signed [43:0] channel_total;
  logic signed [47:0] row_total [Z];

  assign channel_total = (44'(channel_center) <<< 14) + (44'(channel_high_1) <<< 10) + 44'(channel_low_1);

  // Voxel k is 256 k higher than the first, so its product gains k * B << 8
  always_comb begin
    for (int k = 0; k < Z; k++) begin
      row_total[k] = (48'(row_center) <<< 14) + (48'(row_high_1) <<< 10) + 48'(row_low_1) + $signed({18'd0, 30'(k * row_step_1) << 8});
    end
  end

  always_ff @(posedge clk) begin
    channel <= 30'(channel_total >>> 14);
    for (int k = 0; k < Z; k++) begin
      row[k] <= 34'(row_total[k] >>> 14);
    end
    error <= error_1;
  end

endmodule
