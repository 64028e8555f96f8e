// Bilinear footprint and tap drop rules
module lane_footprint #(
  parameter int Z = proj_pkg::VOXELS_PER_CYCLE,
  parameter int TAPS = 4 * Z,
  parameter int COUNT_WIDTH = $clog2(TAPS + 1)
) (
  input  logic                   clk,
  input  logic                   column_valid,
  input  logic        [3:0]      plane,
  input  logic        [3:0]      plane_low,
  input  logic        [3:0]      plane_high,
  input  logic signed [29:0]     channel,
  input  logic signed [33:0]     row [Z],
  input  logic                   error,
  output logic        [9:0]      channel_fraction,
  output logic        [9:0]      row_fraction [Z],
  output logic        [9:0]      corner_weight [Z],
  output logic        [TAPS-1:0] keep,
  output logic        [1:0]      row_offset [Z],
  output logic        [3:0]      first_row,
  output logic        [6:0]      first_channel,
  output logic [COUNT_WIDTH-1:0] dropped,
  output logic                   error_seen
);

  // Split channel and rows
  logic signed [19:0] channel_index;
  logic signed [23:0] row_index [Z];
  logic signed [23:0] row_distance [Z];

  assign channel_index = channel[29:10];

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      row_index[k] = row[k][33:10];
      row_distance[k] = (k == 0) ? '0 : row_index[k] - row_index[0];
    end
  end

  // Check window and z-limits
  logic [1:0] channel_inside;
  logic [1:0] row_inside [Z];
  logic [1:0] span_inside [Z];
  logic       plane_inside [Z];
  logic [4:0] voxel_plane [Z];

  assign channel_inside[0] = channel_index[19:7] == '0;
  assign channel_inside[1] = (channel_index[19:7] == '0 && channel_index[6:0] != 7'd127) || channel_index == '1;

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      row_inside[k][0] = row_index[k][23:4] == '0;
      row_inside[k][1] = (row_index[k][23:4] == '0 && row_index[k][3:0] != 4'd15) || row_index[k] == '1;
      span_inside[k][0] = row_distance[k][23:2] == '0;
      span_inside[k][1] = row_distance[k][23:2] == '0 && row_distance[k][1:0] != 2'd3;
      voxel_plane[k] = 5'(plane) + 5'(k);
      plane_inside[k] = voxel_plane[k] >= 5'(plane_low) && voxel_plane[k] <= 5'(plane_high);
    end
  end

  // Keep tap (k, r, b) at bit 4k + 2r + b
  logic [TAPS-1:0] tap_keep;

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      for (int r = 0; r < 2; r++) begin
        for (int b = 0; b < 2; b++) begin
          tap_keep[4*k+2*r+b] = column_valid & ~error & plane_inside[k] & row_inside[k][r] & span_inside[k][r] & channel_inside[b];
        end
      end
    end
  end

  // Count dropped taps
  logic [COUNT_WIDTH-1:0] drop_count;

  always_comb begin
    drop_count = '0;
    for (int i = 0; i < TAPS; i++) begin
      drop_count = drop_count + COUNT_WIDTH'(~tap_keep[i]);
    end
  end

  // Register fractions, fu * fv and the drop mask
  always_ff @(posedge clk) begin
    channel_fraction <= channel[9:0];
    for (int k = 0; k < Z; k++) begin
      row_fraction[k] <= row[k][9:0];
      corner_weight[k] <= 10'((20'(channel[9:0]) * 20'(row[k][9:0])) >> 10);
      row_offset[k] <= row_distance[k][1:0];
    end
    keep <= tap_keep;
    first_row <= row_index[0][3:0];
    first_channel <= channel_index[6:0];
    dropped <= column_valid ? drop_count : '0;
    error_seen <= column_valid & error;
  end

endmodule
