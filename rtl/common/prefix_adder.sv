// Sklansky parallel-prefix adder
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep every prefix level as a mapping cut. Flat mapping otherwise recovers area down to a ripple
  // carry chain wherever the adder looks short of the slowest stage, and the bank loop starts late.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // Form bit generate and propagate
  assign group_generate[0] = first & second;
  assign group_propagate[0] = first ^ second;

  // Join each block with the top of the block below it
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SPAN = 1 << (level - 1);
      localparam int BELOW = ((i / SPAN) * SPAN) - 1;

      if ((i / SPAN) % 2 == 1) begin : g_join
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][BELOW]);
        if (i >= 2 * SPAN) begin : g_inner
          assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][BELOW];
        end
        else begin : g_bottom
          // A group that reaches bit 0 needs no propagate, since there is no carry in
          assign group_propagate[level][i] = 1'b0;
        end
      end
      else begin : g_pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // Add the carries
  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry = group_generate[LEVELS][WIDTH-1];

endmodule
