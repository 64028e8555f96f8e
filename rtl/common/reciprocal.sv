// Perspective reciprocal
module reciprocal (
  input  logic               clk,
  input  logic signed [25:0] depth,
  output logic        [17:0] recip,
  output logic        [4:0]  shift,
  output logic               depth_error
);

  // Seed of interval i, 2^40 / (2^23 + (2i + 1) * 2^16)
  function automatic logic [16:0] seed_entry(input int index);
    longint unsigned denominator;
    denominator = (64'd1 << 23) + (64'(2 * index + 1) << 16);
    return 17'((64'd1 << 40) / denominator);
  endfunction

  localparam int SEEDS = 64;

  function automatic logic [17*SEEDS-1:0] seed_table_init();
    logic [17*SEEDS-1:0] table_bits;
    for (int i = 0; i < SEEDS; i++) begin
      table_bits[17*i +: 17] = seed_entry(i);
    end
    return table_bits;
  endfunction

  localparam logic [17*SEEDS-1:0] SEED_TABLE = seed_table_init();

  // Find the leading one of depth[23:8]
  logic [3:0] lead;

  always_comb begin
    lead = '0;
    for (int i = 8; i < 24; i++) begin
      if (depth[i]) begin
        lead = 4'(i - 8);
      end
    end
  end

  // Check the range and normalize
  logic [23:0] mantissa_1;
  logic [4:0]  shift_1;
  logic        error_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= depth[23:0] << (4'd15 - lead);
    shift_1 <= 5'(lead) + 5'd9;
    error_1 <= depth[25] | depth[24] | ~|depth[23:8];
  end

  // Look up the seed
  logic [23:0] mantissa_2;
  logic [16:0] seed_2;
  logic [4:0]  shift_2;
  logic        error_2;

  always_ff @(posedge clk) begin
    mantissa_2 <= mantissa_1;
    seed_2 <= SEED_TABLE[17*mantissa_1[22:17] +: 17];
    shift_2 <= shift_1;
    error_2 <= error_1;
  end

  // Multiply mantissa by seed, split at seed bit 8
  logic [32:0] estimate_high_3;
  logic [31:0] estimate_low_3;
  logic [16:0] seed_3;
  logic [4:0]  shift_3;
  logic        error_3;

  always_ff @(posedge clk) begin
    estimate_high_3 <= 33'(mantissa_2) * 33'(seed_2[16:8]);
    estimate_low_3 <= 32'(mantissa_2) * 32'(seed_2[7:0]);
    seed_3 <= seed_2;
    shift_3 <= shift_2;
    error_3 <= error_2;
  end

  // Form the Newton correction 2^18 - p
  logic [40:0] estimate;
  logic [17:0] correction_4;
  logic [16:0] seed_4;
  logic [4:0]  shift_4;
  logic        error_4;

  assign estimate = (41'(estimate_high_3) << 8) + 41'(estimate_low_3);

  always_ff @(posedge clk) begin
    correction_4 <= 18'((19'd1 << 18) - 19'(estimate[40:23]));
    seed_4 <= seed_3;
    shift_4 <= shift_3;
    error_4 <= error_3;
  end

  // Multiply seed by correction, split at bit 9
  logic [25:0] refined_high_5;
  logic [25:0] refined_low_5;
  logic [4:0]  shift_5;
  logic        error_5;

  always_ff @(posedge clk) begin
    refined_high_5 <= 26'(seed_4) * 26'(correction_4[17:9]);
    refined_low_5 <= 26'(seed_4) * 26'(correction_4[8:0]);
    shift_5 <= shift_4;
    error_5 <= error_4;
  end

  // Scale to y1
  logic [34:0] refined;

  assign refined = (35'(refined_high_5) << 9) + 35'(refined_low_5);

  always_ff @(posedge clk) begin
    recip <= refined[34:17];
    shift <= shift_5;
    depth_error <= error_5;
  end

endmodule
