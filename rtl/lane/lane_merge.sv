// Footprint merge and bank routing
module lane_merge #(
  parameter int Z = proj_pkg::VOXELS_PER_CYCLE,
  parameter int TAPS = 4 * Z,
  parameter int VALUE_WIDTH = 26 + $clog2(Z),
  parameter int BANKS = proj_pkg::BANKS
) (
  input  logic [25:0]            tap [TAPS],
  input  logic [TAPS-1:0]        tap_keep,
  input  logic [1:0]             row_offset [Z],
  input  logic [3:0]             first_row,
  input  logic [6:0]             first_channel,
  output logic [BANKS-1:0]       update_valid,
  output logic [6:0]             update_word [BANKS],
  output logic [BANKS-1:0]       update_half,
  output logic [VALUE_WIDTH-1:0] update_value [BANKS]
);

  // Route row class j / 2 and channel parity j mod 2 to bank j
  logic [1:0] footprint_row [BANKS];
  logic       footprint_channel [BANKS];
  logic [3:0] window_row [BANKS];
  logic [6:0] window_channel [BANKS];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      footprint_row[j] = 2'(j / 2) - first_row[1:0];
      footprint_channel[j] = 1'(j % 2) ^ first_channel[0];
      window_row[j] = first_row + 4'(footprint_row[j]);
      window_channel[j] = first_channel + 7'(footprint_channel[j]);
      update_word[j] = {window_row[j][3:2], window_channel[j][6:2]};
      update_half[j] = window_channel[j][1];
    end
  end

  // Pick each voxel's tap at the bank's position, then sum over the voxels
  logic [25:0] term [BANKS][Z];
  logic        term_keep [BANKS][Z];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      for (int k = 0; k < Z; k++) begin
        if (row_offset[k] == footprint_row[j]) begin
          term[j][k] = tap[4*k+int'(footprint_channel[j])];
          term_keep[j][k] = tap_keep[4*k+int'(footprint_channel[j])];
        end
        else if (row_offset[k] + 2'd1 == footprint_row[j]) begin
          term[j][k] = tap[4*k+2+int'(footprint_channel[j])];
          term_keep[j][k] = tap_keep[4*k+2+int'(footprint_channel[j])];
        end
        else begin
          term[j][k] = '0;
          term_keep[j][k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      update_valid[j] = 1'b0;
      update_value[j] = '0;
      for (int k = 0; k < Z; k++) begin
        update_valid[j] = update_valid[j] | term_keep[j][k];
        update_value[j] = update_value[j] + VALUE_WIDTH'(term[j][k]);
      end
    end
  end

endmodule
