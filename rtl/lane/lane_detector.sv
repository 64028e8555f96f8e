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

  // Multiply by five-bit slices of the steps
  logic signed [27:0] channel_part_1 [4];
  logic signed [30:0] row_part_1 [4];
  logic        [19:0] row_step_1;
  logic               error_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      channel_part_1[i] <= across * $signed({1'b0, channel_step[5*i +: 5]});
      row_part_1[i] <= height * $signed({1'b0, row_step[5*i +: 5]});
    end
    row_step_1 <= row_step;
    error_1 <= geometry_error;
  end

  // Add the centers to the high slices and the plane offsets to the low slices
  // Voxel k is 256 k higher than the first, so its product gains k * B << 8.
  logic signed [43:0] channel_high_2;
  logic signed [43:0] channel_low_2;
  logic signed [47:0] row_high_2;
  logic signed [47:0] row_low_2 [Z];
  logic               error_2;

  always_ff @(posedge clk) begin
    channel_high_2 <= (44'(channel_center) <<< 14) + (44'(channel_part_1[3]) <<< 15) + (44'(channel_part_1[2]) <<< 10);
    channel_low_2 <= (44'(channel_part_1[1]) <<< 5) + 44'(channel_part_1[0]);
    row_high_2 <= (48'(row_center) <<< 14) + (48'(row_part_1[3]) <<< 15) + (48'(row_part_1[2]) <<< 10);
    for (int k = 0; k < Z; k++) begin
      row_low_2[k] <= (48'(row_part_1[1]) <<< 5) + 48'(row_part_1[0]) + $signed({18'd0, 30'(k * row_step_1) << 8});
    end
    error_2 <= error_1;
  end

  // Sum and scale to s.10
  logic signed [43:0] channel_total;
  logic signed [47:0] row_total [Z];

  assign channel_total = channel_high_2 + channel_low_2;

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      row_total[k] = row_high_2 + row_low_2[k];
    end
  end

  always_ff @(posedge clk) begin
    channel <= 30'(channel_total >>> 14);
    for (int k = 0; k < Z; k++) begin
      row[k] <= 34'(row_total[k] >>> 14);
    end
    error <= error_2;
  end

endmodule
