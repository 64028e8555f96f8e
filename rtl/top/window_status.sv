// Lane status of the finished pass, kept for STATUS and the window trailers. It sits beside the
// drain arbiter, which reads all of it, and near the lane status pins. The register file reads the
// flags, and one clip count at a time, which is selected and registered here in the first step of
// a register read.
module window_status (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            pass_done,
  input  logic [4*11-1:0] zlimit,
  input  logic [16*4-1:0] lane_clip,
  input  logic [3:0]      lane_overflow,
  input  logic [3:0]      lane_geometry_error,

  input  logic            read_capture,
  input  logic [1:0]      read_index,
  output logic [15:0]     read_clip,

  output logic [16*4-1:0] window_clip,
  output logic [3:0]      window_overflow,
  output logic [3:0]      window_geometry_error,
  output logic [3:0]      window_row_span,
  output logic [8*4-1:0]  window_limits
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_clip <= '0;
      window_overflow <= '0;
      window_geometry_error <= '0;
      window_row_span <= '0;
      window_limits <= '0;
    end else if (pass_done) begin
      window_clip <= lane_clip;
      window_overflow <= lane_overflow;
      for (int i = 0; i < 4; i++) begin
        window_geometry_error[i] <= lane_geometry_error[i] || zlimit[11*i+10];
        window_row_span[i] <= zlimit[11*i+9];
        window_limits[8*i +: 8] <= zlimit[11*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_clip <= window_clip[16*read_index +: 16];
    end
  end

endmodule
