// Channel and row magnification
module lane_magnification (
  input  logic        clk,
  input  logic [17:0] recip,
  input  logic [4:0]  shift,
  input  logic        depth_error,
  input  logic [23:0] channel_scale,
  input  logic [23:0] row_scale,
  output logic [19:0] channel_step,
  output logic [19:0] row_step,
  output logic        geometry_error
);

  // Multiply, split at reciprocal bit 9
  logic [32:0] channel_high_1;
  logic [32:0] channel_low_1;
  logic [32:0] row_high_1;
  logic [32:0] row_low_1;
  logic [4:0]  shift_1;
  logic        error_1;

  always_ff @(posedge clk) begin
    channel_high_1 <= 33'(channel_scale) * 33'(recip[17:9]);
    channel_low_1 <= 33'(channel_scale) * 33'(recip[8:0]);
    row_high_1 <= 33'(row_scale) * 33'(recip[17:9]);
    row_low_1 <= 33'(row_scale) * 33'(recip[8:0]);
    shift_1 <= shift;
    error_1 <= depth_error;
  end

  // Sum the partial products
  logic [41:0] channel_product_2;
  logic [41:0] row_product_2;
  logic [4:0]  shift_2;
  logic        error_2;

  always_ff @(posedge clk) begin
    channel_product_2 <= (42'(channel_high_1) << 9) + 42'(channel_low_1);
    row_product_2 <= (42'(row_high_1) << 9) + 42'(row_low_1);
    shift_2 <= shift_1;
    error_2 <= error_1;
  end

  // Normalize and clamp to 2^20 - 1
  logic [41:0] channel_shifted;
  logic [41:0] row_shifted;
  logic        channel_clip;
  logic        row_clip;

  assign channel_shifted = channel_product_2 >> shift_2;
  assign row_shifted = row_product_2 >> shift_2;
  assign channel_clip = |channel_shifted[41:20];
  assign row_clip = |row_shifted[41:20];

  always_ff @(posedge clk) begin
    channel_step <= channel_clip ? 20'hFFFFF : channel_shifted[19:0];
    row_step <= row_clip ? 20'hFFFFF : row_shifted[19:0];
    geometry_error <= error_2 | channel_clip | row_clip;
  end

endmodule
