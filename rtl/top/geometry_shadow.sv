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

  output logic [32*8*LANES-1:0]  geometry_shadow,

  // Register reads: one field of one view, captured beside the shadow set. The request comes from
  // the decoder, as the register file's does, so that the select never waits on the register file.
  input  logic                   register_read,
  input  logic [4:0]             register_word,
  output logic [31:0]            read_word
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

  // Select the addressed word and register it here, in the first step of the read, so that a
  // register read takes one word out of the shadow set rather than all of it. The register file
  // takes it in the second step, as it does its own words.
  logic        read_step1;
  logic [4:0]  read_select;
  logic [31:0] selected_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step1 <= 1'b0;
    end else begin
      read_step1 <= register_read;
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      read_select <= register_word;
    end
  end

  always_comb begin
    selected_word = '0;
    for (int w = 0; w < 8 * LANES; w++) begin
      if (read_select == 5'(w)) begin
        selected_word = geometry_shadow[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_step1) begin
      read_word <= selected_word;
    end
  end

endmodule
