// Last stage of a reset synchronizer, as a copy of its own beside one group of users. Each copy
// samples the same second stage, so all copies and the users behind them leave reset on the same
// edge, as one third stage would. The flow keeps each instance as a module of its own
// (SYNTH_KEEP_MODULES), so that synthesis does not merge the copies into one register.
module reset_stage (
  input  logic clk,
  input  logic rst_early_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_early_n;
  end

endmodule
