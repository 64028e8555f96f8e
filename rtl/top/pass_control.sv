// Pass command, start condition and pass timing
module pass_control
  import proj_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pass_valid,
  input  logic signed [15:0]    pass_x0,
  input  logic signed [15:0]    pass_y0,
  input  logic [15:0]           pass_base,
  input  logic [4:0]            pass_retire,
  output logic                  pass_waiting,
  output logic                  pass_running,

  output logic                  limiter_start,
  output logic signed [15:0]    waiting_x0,
  output logic signed [15:0]    waiting_y0,
  output logic [15:0]           waiting_base,
  input  logic                  limiter_done,
  input  logic [11*LANES-1:0]   limiter_zlimit,

  output logic [15:0]           lookup_base,
  input  logic [PLANES-1:0]     plane_readable,
  input  logic [LANES-1:0]      lane_drn_idle,

  output logic                  launch,
  output logic signed [15:0]    active_x0,
  output logic signed [15:0]    active_y0,
  output logic [15:0]           active_base,
  output logic [4:0]            active_retire,
  output logic [GROUPS-1:0]     skip_groups,
  output logic [11*LANES-1:0]   zlimit,
  output logic [4*LANES-1:0]    lane_zlim_lo,
  output logic [4*LANES-1:0]    lane_zlim_hi,

  input  logic                  first_issue,
  input  logic                  start_sent,
  input  logic [GROUPS-1:0]     committed_groups,
  input  logic                  last_commit,
  output logic                  pass_done,
  output logic [31:0]           pass_cycles
);

  localparam int Z = VOXELS_PER_CYCLE;

  logic              waiting;
  logic              starting;
  logic [4:0]        waiting_retire;
  logic [LANES-1:0]  drained;
  logic [1:0]        settle;
  logic              accept;
  logic              finish;
  logic [GROUPS-1:0] pending_skip;
  logic              first_ready;
  logic [31:0]       cycle_count;
  logic              counting;
  logic              waiting_clock;
  logic              active_clock;

  // Take a pass command while none waits
  assign accept = pass_valid && !pass_waiting;
  assign limiter_start = accept;

  clock_gate u_waiting_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_x0 <= pass_x0;
    waiting_y0 <= pass_y0;
    waiting_base <= pass_base;
    waiting_retire <= pass_retire;
  end

  // Find the groups outside every lane's limits
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pending_skip[g] = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        int low;
        int high;
        low = int'(limiter_zlimit[11*i +: 4]);
        high = int'(limiter_zlimit[11*i+4 +: 4]);
        if (low <= Z * g + Z - 1 && high >= Z * g) begin
          pending_skip[g] = 1'b0;
        end
      end
    end
  end

  // Check group 0, which the pass starts with whether it is read or skipped. A read group needs all
  // its planes readable; a skipped group only those that the pass retires.
  always_comb begin
    first_ready = 1'b1;
    for (int p = 0; p < Z; p++) begin
      if ((!pending_skip[0] || p < int'(waiting_retire)) && !plane_readable[p]) begin
        first_ready = 1'b0;
      end
    end
  end

  // Look up slots against the running pass, else the waiting one
  assign lookup_base = pass_running ? active_base : waiting_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      drained <= lane_drn_idle;
    end
  end

  assign launch = waiting
               && limiter_done
               && !pass_running
               && settle == 2'd0
               && &drained
               && first_ready;

  assign finish = pass_running && &committed_groups;

  // Track the waiting and running pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      starting <= 1'b0;
      pass_running <= 1'b0;
      settle <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= finish;
      if (accept) begin
        waiting <= 1'b1;
      end else if (launch) begin
        waiting <= 1'b0;
      end
      if (launch) begin
        starting <= 1'b1;
      end else if (start_sent) begin
        starting <= 1'b0;
      end
      if (launch) begin
        pass_running <= 1'b1;
      end else if (finish) begin
        pass_running <= 1'b0;
      end
      if (accept || finish) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Hold pass_waiting until vox_start has left E5. A geometry write must not reach a lane's shadow set
  // before the lane has copied it.
  assign pass_waiting = waiting || starting;

  // Copy the waiting pass and its limits at launch
  clock_gate u_active_gate (
    .clk(clk),
    .enable(launch || !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      zlimit <= '0;
    end else begin
      zlimit <= limiter_zlimit;
    end
  end

  always_ff @(posedge active_clock) begin
    active_x0 <= waiting_x0;
    active_y0 <= waiting_y0;
    active_base <= waiting_base;
    active_retire <= waiting_retire;
    skip_groups <= pending_skip;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_zlim_lo[4*i +: 4] = zlimit[11*i +: 4];
      lane_zlim_hi[4*i +: 4] = zlimit[11*i+4 +: 4];
    end
  end

  // Count pass cycles from the first read or marker at E0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else begin
      if (first_issue) begin
        counting <= 1'b1;
        cycle_count <= 32'd1;
      end else if (counting && cycle_count != '1) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (last_commit) begin
        counting <= 1'b0;
      end
    end
  end

  // Check the hold against the read pipeline. vox_start is on the lane ports (past E5) while the count
  // reads 6, and no geometry write may leave the decoder before then.
  always @(posedge clk) begin
    if (rst_n && counting && cycle_count <= 32'd6) begin
      assert (pass_waiting);
    end
  end

  // Capture the count in the cycle after the last commit arrived, which then equals the pass length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (last_commit && counting) begin
      pass_cycles <= cycle_count;
    end
  end

endmodule
