// Voxel times bilinear weight products
module lane_weights #(
  parameter int Z = proj_pkg::VOXELS_PER_CYCLE,
  parameter int TAPS = 4 * Z
) (
  input  logic            clk,
  input  logic [15:0]     voxel [Z],
  input  logic [9:0]      channel_fraction,
  input  logic [9:0]      row_fraction [Z],
  input  logic [9:0]      corner_weight [Z],
  input  logic [TAPS-1:0] keep,
  output logic [25:0]     tap [TAPS],
  output logic [TAPS-1:0] tap_keep
);

  // Multiply voxels by fu, fv and q, split at bit 5
  logic [20:0]     channel_high_1 [Z];
  logic [20:0]     channel_low_1 [Z];
  logic [20:0]     row_high_1 [Z];
  logic [20:0]     row_low_1 [Z];
  logic [20:0]     corner_high_1 [Z];
  logic [20:0]     corner_low_1 [Z];
  logic [15:0]     voxel_1 [Z];
  logic [TAPS-1:0] keep_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < Z; k++) begin
      channel_high_1[k] <= 21'(voxel[k]) * 21'(channel_fraction[9:5]);
      channel_low_1[k] <= 21'(voxel[k]) * 21'(channel_fraction[4:0]);
      row_high_1[k] <= 21'(voxel[k]) * 21'(row_fraction[k][9:5]);
      row_low_1[k] <= 21'(voxel[k]) * 21'(row_fraction[k][4:0]);
      corner_high_1[k] <= 21'(voxel[k]) * 21'(corner_weight[k][9:5]);
      corner_low_1[k] <= 21'(voxel[k]) * 21'(corner_weight[k][4:0]);
      voxel_1[k] <= voxel[k];
    end
    keep_1 <= keep;
  end

  // Join the halves of each product
  logic [25:0]     channel_product_2 [Z];
  logic [25:0]     row_product_2 [Z];
  logic [25:0]     corner_product_2 [Z];
  logic [15:0]     voxel_2 [Z];
  logic [TAPS-1:0] keep_2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < Z; k++) begin
      channel_product_2[k] <= (26'(channel_high_1[k]) << 5) + 26'(channel_low_1[k]);
      row_product_2[k] <= (26'(row_high_1[k]) << 5) + 26'(row_low_1[k]);
      corner_product_2[k] <= (26'(corner_high_1[k]) << 5) + 26'(corner_low_1[k]);
      voxel_2[k] <= voxel_1[k];
    end
    keep_2 <= keep_1;
  end

  // Form the four tap products
  // Every tap lies in 0 to 2^26 - 1, so the sums are formed modulo 2^26.
  logic [25:0] product [TAPS];

  always_comb begin
    for (int k = 0; k < Z; k++) begin
      product[4*k] = (26'(voxel_2[k]) << 10) - channel_product_2[k] - row_product_2[k] + corner_product_2[k];
      product[4*k+1] = channel_product_2[k] - corner_product_2[k];
      product[4*k+2] = row_product_2[k] - corner_product_2[k];
      product[4*k+3] = corner_product_2[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      tap[i] <= keep_2[i] ? product[i] : '0;
    end
    tap_keep <= keep_2;
  end

endmodule
