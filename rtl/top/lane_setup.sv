// Lane configuration writes from the top
module lane_setup
  import proj_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   geometry_write,
  input  logic [1:0]             geometry_lane,
  input  logic [2:0]             geometry_field,
  input  logic [31:0]            geometry_data,

  input  logic                   launch,
  input  logic signed [15:0]     tile_x0,
  input  logic signed [15:0]     tile_y0,
  input  logic [15:0]            base_plane,
  output logic                   launch_done,

  output logic [LANES-1:0]       lane_cfg_valid,
  output logic [8*LANES-1:0]     lane_cfg_addr,
  output logic [32*LANES-1:0]    lane_cfg_data
);

  logic [1:0]       step;
  logic             pass_write;
  logic [7:0]       pass_address;
  logic [31:0]      pass_data;
  logic [LANES-1:0] write_next;
  logic [7:0]       address_next;
  logic [31:0]      data_next;

  // Send tile X0, Y0 and base plane to every lane after a launch
  assign pass_write = step != 2'd0 && !geometry_write;

  always_comb begin
    case (step)
      2'd1: begin
        pass_address = LANE_TILE_X0;
        pass_data = 32'(tile_x0);
      end
      2'd2: begin
        pass_address = LANE_TILE_Y0;
        pass_data = 32'(tile_y0);
      end
      default: begin
        pass_address = LANE_BASE_PLANE;
        pass_data = {16'd0, base_plane};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      launch_done <= 1'b0;
    end else begin
      launch_done <= pass_write && step == 2'd3;
      if (launch) begin
        step <= 2'd1;
      end else if (pass_write) begin
        step <= step == 2'd3 ? 2'd0 : step + 2'd1;
      end
    end
  end

  // Forward geometry writes to the lane of their view
  always_comb begin
    if (geometry_write) begin
      for (int i = 0; i < LANES; i++) begin
        write_next[i] = geometry_lane == 2'(i);
      end
      address_next = {5'd0, geometry_field};
      data_next = geometry_data;
    end else begin
      write_next = {LANES{pass_write}};
      address_next = pass_address;
      data_next = pass_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_valid <= '0;
    end else begin
      lane_cfg_valid <= write_next;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic        lane_clock;
    logic [7:0]  address;
    logic [31:0] data;

    clock_gate u_cfg_gate (
      .clk(clk),
      .enable(write_next[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      address <= address_next;
      data <= data_next;
    end

    assign lane_cfg_addr[8*i +: 8] = address;
    assign lane_cfg_data[32*i +: 32] = data;
  end

endmodule
