// Shadow and active lane configuration
module lane_config (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_valid,
  input  logic        [7:0]  cfg_addr,
  input  logic        [31:0] cfg_data,
  input  logic               copy,
  input  logic        [3:0]  zlim_lo,
  input  logic        [3:0]  zlim_hi,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic        [23:0] source_distance,
  output logic        [23:0] channel_scale,
  output logic        [23:0] row_scale,
  output logic signed [23:0] channel_center,
  output logic signed [23:0] row_center,
  output logic signed [23:0] source_z,
  output logic signed [11:0] x_origin,
  output logic signed [11:0] y_origin,
  output logic        [15:0] base_plane,
  output logic        [3:0]  plane_low,
  output logic        [3:0]  plane_high,
  output logic signed [11:0] column_x_origin,
  output logic signed [11:0] column_y_origin
);

  localparam int FIELDS = 11;

  // Size each field
  function automatic int field_width(input int field);
    case (field)
      0, 1, 10: return 16;
      8, 9: return 12;
      default: return 24;
    endcase
  endfunction

  // Place each field in the set
  function automatic int field_offset(input int field);
    int offset;
    offset = 0;
    for (int f = 0; f < field; f++) begin
      offset = offset + field_width(f);
    end
    return offset;
  endfunction

  localparam int SET_WIDTH = field_offset(FIELDS);

  logic [SET_WIDTH-1:0] shadow;
  logic [SET_WIDTH-1:0] active;

  // Write the shadow fields, cleared by the core reset
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    lane_register #(
      .WIDTH(field_width(f)),
      .RESET(1'b1)
    ) u_shadow (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(cfg_valid && cfg_addr == 8'(f)),
      .d(cfg_data[field_width(f)-1:0]),
      .q(shadow[field_offset(f) +: field_width(f)])
    );
  end

  // Copy the active set and z-limits at the pass start
  lane_register #(
    .WIDTH(SET_WIDTH + 8)
  ) u_active (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(copy),
    .d({zlim_hi, zlim_lo, shadow}),
    .q({plane_high, plane_low, active})
  );

  assign cosine = active[field_offset(0) +: 16];
  assign sine = active[field_offset(1) +: 16];
  assign source_distance = active[field_offset(2) +: 24];
  assign channel_scale = active[field_offset(3) +: 24];
  assign row_scale = active[field_offset(4) +: 24];
  assign channel_center = active[field_offset(5) +: 24];
  assign row_center = active[field_offset(6) +: 24];
  assign source_z = active[field_offset(7) +: 24];
  assign x_origin = active[field_offset(8) +: 12];
  assign y_origin = active[field_offset(9) +: 12];
  assign base_plane = active[field_offset(10) +: 16];

  // The pass's first column is computed before the copy lands, so it takes the origin from the shadow set.
  assign column_x_origin = copy ? shadow[field_offset(8) +: 12] : x_origin;
  assign column_y_origin = copy ? shadow[field_offset(9) +: 12] : y_origin;

endmodule
