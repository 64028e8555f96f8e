// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Sample the raw reset with three flops of this clock. No ASAP7 scan flop has an
  // asynchronous reset, so assertion is also seen up to three cycles late.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n = stage3;

endmodule
