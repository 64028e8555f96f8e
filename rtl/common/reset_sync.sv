// Reset synchronizer
module reset_sync #(
  // Sampling flops: three, or two where each group of users takes the third from a copy of its own
  // beside it (reset_stage)
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Sample the raw reset with flops of this clock. No ASAP7 scan flop has an asynchronous reset,
  // so assertion is also seen up to three cycles late.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  if (STAGES == 3) begin : g_third
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign rst_n = stage3;
  end else if (STAGES == 2) begin : g_second
    assign rst_n = stage2;
  end else begin : g_unsupported
    $error("reset_sync: STAGES must be 2 or 3");
  end

endmodule
