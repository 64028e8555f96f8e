// One registered copy of a synchronous reset, for a group of users far from the others. The flow
// keeps each instance as a module of its own (SYNTH_KEEP_MODULES), so that synthesis does not merge
// the copies into one register.
module reset_copy (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic [2:0] hold_n,
  output logic       rst_n
);

  // Low from the edge after the synchronized reset and its hold-off have all been low, high from
  // the edge after the synchronized reset rises
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n || |hold_n;
  end

endmodule
