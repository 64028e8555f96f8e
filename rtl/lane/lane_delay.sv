// Pipeline delay line
module lane_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  // Shift one stage a cycle
  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign out = stage[DEPTH-1];

endmodule
