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

  // Compare {word, half} for forwarding
  logic write_update;
  logic write_zero;
  logic mask_high;
  logic mask_low;
  logic forward_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_update <= 1'b0;
      write_zero <= 1'b0;
      mask_high <= 1'b0;
      mask_low <= 1'b0;
      forward_hit <= 1'b0;
    end
    else begin
      write_update <= read_update;
      write_zero <= read_drain | read_clear;
      mask_high <= read_drain | read_clear | (read_update & read_half);
      mask_low <= read_drain | read_clear | (read_update & ~read_half);
      forward_hit <= read_update & write_update & read_word == write_word & read_half == write_half;
    end
  end

  // Add to the stored half or to the sum still being written
  logic [31:0] stored;
  logic [31:0] base;
  logic [32:0] total;
  logic [31:0] sum;
  logic [31:0] forward_sum;

  assign stored = write_half ? read_data[63:32] : read_data[31:0];
  assign base = forward_hit ? forward_sum : stored;
  assign total = 33'(base) + 33'(write_value);
  assign sum = total[32] ? 32'hFFFF_FFFF : total[31:0];

  always_ff @(posedge data_clk) begin
    forward_sum <= sum;
  end

  // Flag a saturated sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end
    else begin
      overflow <= write_update & total[32];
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
    .write_data(write_zero ? 64'd0 : {sum, sum}),
    .write_mask({{32{mask_high}}, {32{mask_low}}})
  );

endmodule
