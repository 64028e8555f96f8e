// Clock-gated register
module lane_register #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable | (RESET & ~rst_n)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (RESET && !rst_n) begin
      q <= '0;
    end
    else begin
      q <= d;
    end
  end

endmodule
