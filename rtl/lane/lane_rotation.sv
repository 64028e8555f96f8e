// Column rotation into the view
module lane_rotation #(
  parameter bit SUBTRACT = 1'b0,
  parameter int RESULT_WIDTH = 26
) (
  input  logic                           clk,
  input  logic        [4:0]              first_index,
  input  logic signed [11:0]             first_origin,
  input  logic        [4:0]              second_index,
  input  logic signed [11:0]             second_origin,
  input  logic signed [15:0]             cosine,
  input  logic signed [15:0]             sine,
  input  logic        [23:0]             offset,
  output logic signed [RESULT_WIDTH-1:0] result
);

  // Place the column in the tile
  logic signed [11:0] first_position;
  logic signed [11:0] second_position;

  always_ff @(posedge clk) begin
    first_position <= first_origin + 12'(first_index);
    second_position <= second_origin + 12'(second_index);
  end

  // Multiply, split at coefficient bit 8
  logic signed [19:0] first_high;
  logic signed [20:0] first_low;
  logic signed [19:0] second_high;
  logic signed [20:0] second_low;

  always_ff @(posedge clk) begin
    first_high <= first_position * $signed(cosine[15:8]);
    first_low <= first_position * $signed({1'b0, cosine[7:0]});
    second_high <= second_position * $signed(sine[15:8]);
    second_low <= second_position * $signed({1'b0, sine[7:0]});
  end

  // Sum and scale to s.8
  logic signed [31:0] first_product;
  logic signed [31:0] second_product;
  logic signed [31:0] total;

  assign first_product = (32'(first_high) <<< 8) + 32'(first_low);
  assign second_product = (32'(second_high) <<< 8) + 32'(second_low);

  always_comb begin
    if (SUBTRACT) begin
      total = (32'($signed({1'b0, offset})) <<< 6) + first_product - second_product;
    end
    else begin
      total = (32'($signed({1'b0, offset})) <<< 6) + first_product + second_product;
    end
  end

  always_ff @(posedge clk) begin
    result <= RESULT_WIDTH'(total >>> 6);
  end

endmodule
