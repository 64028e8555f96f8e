// Window bank with read-modify-write
module lane_bank #(
  parameter int VALUE_WIDTH = 26 + $clog2(proj_pkg::VOXELS_PER_CYCLE)
) (
  input  logic                   clk,
  input  logic                   data_clk,
  input  logic                   rst_n,
  input  logic                   update_valid,
  input  logic [6:0]             update_word,
  input  logic                   update_half,
  input  logic [VALUE_WIDTH-1:0] update_value,
  input  logic                   clear,
  input  logic                   drain,
  input  logic [6:0]             access_word,
  output logic [63:0]            read_data,
  output logic                   overflow
);

  // Register the read stage
  logic read_update;
  logic read_drain;
  logic read_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_drain <= 1'b0;
      read_clear <= 1'b0;
    end
    else begin
      read_update <= update_valid & ~clear & ~drain;
      read_drain <= drain & ~clear;
      read_clear <= clear;
    end
  end

  // Hold the read stage data
  logic [6:0]             read_word;
  logic                   read_half;
  logic [VALUE_WIDTH-1:0] read_value;

  always_ff @(posedge data_clk) begin
    read_word <= (clear | drain) ? access_word : update_word;
    read_half <= update_half;
    read_value <= update_value;
  end

  // Hold the write stage data
  logic [6:0]             write_word;
  logic                   write_half;
  logic [VALUE_WIDTH-1:0] write_value;

  always_ff @(posedge data_clk) begin
    write_word <= read_word;
    write_half <= read_half;
    write_value <= read_value;
  end

  // Compare {word, half} for forwarding and pick the add operand a cycle early
  logic write_update;
  logic write_zero;
  logic mask_high;
  logic mask_low;
  logic forward_hit;
  logic select_forward;
  logic select_high;
  logic select_low;

  assign forward_hit = read_update & write_update & read_word == write_word & read_half == write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      write_zero <= 1'b0;
      mask_high <= 1'b0;
      mask_low <= 1'b0;
      select_forward <= 1'b0;
      select_high <= 1'b0;
      select_low <= 1'b0;
    end
    else begin
      write_update <= read_update;
      write_zero <= read_drain | read_clear;
      mask_high <= read_drain | read_clear | (read_update & read_half);
      mask_low <= read_drain | read_clear | (read_update & ~read_half);
      select_forward <= forward_hit;
      select_high <= read_update & ~forward_hit & read_half;
      select_low <= read_update & ~forward_hit & ~read_half;
    end
  end

  // Add to the stored half or to the sum still being written
  // The selects are one-hot or all low, so the operand is a single AND-OR level.
  logic [31:0] base;
  logic [31:0] total;
  logic        carry;
  logic [31:0] sum;
  logic [31:0] forward_sum;

  assign base = ({32{select_high}} & read_data[63:32]) | ({32{select_low}} & read_data[31:0]) | ({32{select_forward}} & forward_sum);

  prefix_adder #(
    .WIDTH(32)
  ) u_adder (
    .first(base),
    .second(32'(write_value)),
    .sum(total),
    .carry(carry)
  );

  // Saturate on the carry out, and write zero to clear or drain
  assign sum = (total | {32{carry}}) & ~{32{write_zero}};

  always_ff @(posedge data_clk) begin
    forward_sum <= sum;
  end

  // Flag a saturated sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end
    else begin
      overflow <= write_update & carry;
    end
  end

  // Connect the bank
  window_ram u_ram (
    .clk(clk),
    .read_enable(read_update | read_drain),
    .read_address(read_word),
    .read_data(read_data),
    .write_enable(write_update | write_zero),
    .write_address(write_word),
    .write_data({sum, sum}),
    .write_mask({{32{mask_high}}, {32{mask_low}}})
  );

endmodule
