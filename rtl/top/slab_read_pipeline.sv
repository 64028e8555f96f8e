// Slab read pipeline from E0 to the lane pins
module slab_read_pipeline
  import proj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          issue_valid,
  input  logic                          issue_skip,
  input  logic                          issue_start,
  input  logic                          issue_end,
  input  logic [4:0]                    issue_x,
  input  logic [4:0]                    issue_y,
  input  logic [3:0]                    issue_plane,
  input  logic [VOXELS_PER_CYCLE-1:0]   issue_member,
  input  logic [4*VOXELS_PER_CYCLE-1:0] issue_slot,

  input  logic [16*PLANES-1:0]          voxel,

  output logic [LANES-1:0]              lane_vox_valid,
  output logic [LANES-1:0]              lane_vox_skip,
  output logic [LANES-1:0]              lane_vox_start,
  output logic [LANES-1:0]              lane_vox_end,
  output logic [16*VOXELS_PER_CYCLE*LANES-1:0] lane_vox_data,
  output logic [5*LANES-1:0]            lane_vox_x,
  output logic [5*LANES-1:0]            lane_vox_y,
  output logic [4*LANES-1:0]            lane_vox_plane,
  output logic                          start_sent
);

  localparam int Z = VOXELS_PER_CYCLE;
  localparam int DATA_BITS = 16 * Z;
  localparam int PAYLOAD_BITS = DATA_BITS + 14;

  // Keep the flags on the free-running clock and the payload on gated clocks, so that valid falls while data holds
  typedef struct packed {
    logic valid;
    logic skip;
    logic start;
    logic finish;
  } flags_t;

  flags_t            flags_e0;
  flags_t            flags_e1;
  flags_t            flags_e2;
  logic [13:0]       place_e0;
  logic [13:0]       place_e1;
  logic [4*Z-1:0]    slot_e0;
  logic [Z-1:0]      member_e0;
  logic [PLANES-1:0] select_e1 [Z];
  logic [PAYLOAD_BITS-1:0] payload_e2;
  logic [DATA_BITS-1:0]    data_e1;
  logic              clock_e2;

  logic [1:0]              out_valid;
  logic [1:0]              out_skip;
  logic [1:0]              out_start;
  logic [1:0]              out_finish;
  logic [PAYLOAD_BITS-1:0] payload_out [2];

  // Follow the macros' sample edge at E0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_e0 <= '0;
    end else begin
      flags_e0 <= '{issue_valid, issue_skip, issue_start, issue_end};
    end
  end

  always_ff @(posedge clk) begin
    place_e0 <= {issue_plane, issue_y, issue_x};
    slot_e0 <= issue_slot;
    member_e0 <= issue_member;
  end

  // Decode the one-hot slot select of each member at E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_e1 <= '0;
    end else begin
      flags_e1 <= flags_e0;
    end
  end

  always_ff @(posedge clk) begin
    place_e1 <= place_e0;
    for (int k = 0; k < Z; k++) begin
      for (int s = 0; s < PLANES; s++) begin
        select_e1[k][s] <= flags_e0.valid
                        && !flags_e0.skip
                        && member_e0[k]
                        && slot_e0[4*k +: 4] == 4'(s);
      end
    end
  end

  // Select one slot per member at E2
  always_comb begin
    data_e1 = '0;
    for (int k = 0; k < Z; k++) begin
      for (int s = 0; s < PLANES; s++) begin
        data_e1[16*k +: 16] = data_e1[16*k +: 16] | ({16{select_e1[k][s]}} & voxel[16*s +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_e2 <= '0;
    end else begin
      flags_e2 <= flags_e1;
    end
  end

  clock_gate u_gate_e2 (
    .clk(clk),
    .enable(flags_e1.valid),
    .test_enable(scan_en),
    .gated_clk(clock_e2)
  );

  always_ff @(posedge clock_e2) begin
    payload_e2 <= {data_e1, place_e1};
  end

  // Repeat two copies along the bus channel from E3 to E5
  for (genvar c = 0; c < 2; c++) begin : copy
    logic clock_e3;
    logic clock_e4;
    logic clock_e5;
    (* keep *) logic [PAYLOAD_BITS-1:0] payload_e3;
    (* keep *) logic [PAYLOAD_BITS-1:0] payload_e4;
    (* keep *) logic [PAYLOAD_BITS-1:0] payload_e5;
    (* keep *) flags_t                  flags_e3;
    (* keep *) flags_t                  flags_e4;
    (* keep *) flags_t                  flags_e5;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags_e3 <= '0;
        flags_e4 <= '0;
        flags_e5 <= '0;
      end else begin
        flags_e3 <= flags_e2;
        flags_e4 <= flags_e3;
        flags_e5 <= flags_e4;
      end
    end

    clock_gate u_gate_e3 (
      .clk(clk),
      .enable(flags_e2.valid),
      .test_enable(scan_en),
      .gated_clk(clock_e3)
    );

    clock_gate u_gate_e4 (
      .clk(clk),
      .enable(flags_e3.valid),
      .test_enable(scan_en),
      .gated_clk(clock_e4)
    );

    clock_gate u_gate_e5 (
      .clk(clk),
      .enable(flags_e4.valid),
      .test_enable(scan_en),
      .gated_clk(clock_e5)
    );

    always_ff @(posedge clock_e3) begin
      payload_e3 <= payload_e2;
    end

    always_ff @(posedge clock_e4) begin
      payload_e4 <= payload_e3;
    end

    always_ff @(posedge clock_e5) begin
      payload_e5 <= payload_e4;
    end

    assign out_valid[c] = flags_e5.valid;
    assign out_skip[c] = flags_e5.skip;
    assign out_start[c] = flags_e5.start;
    assign out_finish[c] = flags_e5.finish;
    assign payload_out[c] = payload_e5;
  end

  // Drive lanes 0 and 1 from the first copy, lanes 2 and 3 from the second. A group starts on a
  // multiple of Z planes, so with an even Z bit 0 of the plane is set here rather than carried:
  // the unreset pipeline would otherwise show a random bit before the first group.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_vox_valid[i] = out_valid[i/2];
      lane_vox_skip[i] = out_skip[i/2];
      lane_vox_start[i] = out_start[i/2];
      lane_vox_end[i] = out_finish[i/2];
      lane_vox_x[5*i +: 5] = payload_out[i/2][4:0];
      lane_vox_y[5*i +: 5] = payload_out[i/2][9:5];
      lane_vox_plane[4*i +: 4] = payload_out[i/2][13:10];
      if (VOXELS_PER_CYCLE % 2 == 0) begin
        lane_vox_plane[4*i] = 1'b0;
      end
      lane_vox_data[DATA_BITS*i +: DATA_BITS] = payload_out[i/2][14 +: DATA_BITS];
    end
  end

  assign start_sent = out_valid[0] && out_start[0];

endmodule
