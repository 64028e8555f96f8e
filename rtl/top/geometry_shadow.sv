// Shadow geometry of the four views
module geometry_shadow
  import proj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   geometry_write,
  input  logic [1:0]             geometry_lane,
  input  logic [2:0]             geometry_field,
  input  logic [31:0]            geometry_data,

  output logic [32*8*LANES-1:0]  geometry_shadow
);

  logic [31:0] field_data;

  // Share one reset gate across all fields, since each word is either written or cleared
  assign field_data = rst_n ? geometry_data : '0;

  for (genvar i = 0; i < LANES; i++) begin : view
    for (genvar f = 0; f < 8; f++) begin : field
      logic        field_clock;
      logic [31:0] word;

      clock_gate u_field_gate (
        .clk(clk),
        .enable(!rst_n || (geometry_write && geometry_lane == 2'(i) && geometry_field == 3'(f))),
        .test_enable(scan_en),
        .gated_clk(field_clock)
      );

      always_ff @(posedge field_clock) begin
        word <= field_data;
      end

      assign geometry_shadow[32*(8*i+f) +: 32] = word;
    end
  end

endmodule
