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

  // Multiply by five-bit slices of the reciprocal
  logic [28:0] channel_part_1 [4];
  logic [28:0] row_part_1 [4];
  logic [4:0]  shift_1;
  logic        error_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      channel_part_1[i] <= 29'(channel_scale) * 29'(5'(recip >> (5 * i)));
      row_part_1[i] <= 29'(row_scale) * 29'(5'(recip >> (5 * i)));
    end
    shift_1 <= shift;
    error_1 <= depth_error;
  end

  // Join the slices at reciprocal bit 10
  logic [33:0] channel_high_2;
  logic [33:0] channel_low_2;
  logic [33:0] row_high_2;
  logic [33:0] row_low_2;
  logic [4:0]  shift_2;
  logic        error_2;

  always_ff @(posedge clk) begin
    channel_high_2 <= (34'(channel_part_1[3]) << 5) + 34'(channel_part_1[2]);
    channel_low_2 <= (34'(channel_part_1[1]) << 5) + 34'(channel_part_1[0]);
    row_high_2 <= (34'(row_part_1[3]) << 5) + 34'(row_part_1[2]);
    row_low_2 <= (34'(row_part_1[1]) << 5) + 34'(row_part_1[0]);
    shift_2 <= shift_1;
    error_2 <= error_1;
  end

  // Sum the halves
  logic [41:0] channel_product_3;
  logic [41:0] row_product_3;
  logic [4:0]  shift_3;
  logic        error_3;

  always_ff @(posedge clk) begin
    channel_product_3 <= (42'(channel_high_2) << 10) + 42'(channel_low_2);
    row_product_3 <= (42'(row_high_2) << 10) + 42'(row_low_2);
    shift_3 <= shift_2;
    error_3 <= error_2;
  end

  // Normalize and clamp to 2^20 - 1
  logic [41:0] channel_shifted;
  logic [41:0] row_shifted;
  logic        channel_clip;
  logic        row_clip;

  assign channel_shifted = channel_product_3 >> shift_3;
  assign row_shifted = row_product_3 >> shift_3;
  assign channel_clip = |channel_shifted[41:20];
  assign row_clip = |row_shifted[41:20];

  always_ff @(posedge clk) begin
    channel_step <= channel_clip ? 20'hFFFFF : channel_shifted[19:0];
    row_step <= row_clip ? 20'hFFFFF : row_shifted[19:0];
    geometry_error <= error_3 | channel_clip | row_clip;
  end

endmodule
