// Commit tracking for slot retirement
module retirement_controller
  import proj_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                launch,
  input  logic [LANES-1:0]    lane_cmt_valid,
  input  logic [4*LANES-1:0]  lane_cmt_plane,

  output logic [GROUPS-1:0]   committed_groups,
  output logic                last_commit
);

  logic [LANES-1:0]   commit_valid;
  logic [4*LANES-1:0] commit_plane;
  logic [GROUPS-1:0]  committed [LANES];
  logic [GROUPS-1:0]  committed_next [LANES];
  logic               complete;
  logic               complete_next;

  // Register the commits at the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= lane_cmt_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_plane <= lane_cmt_plane;
  end

  // Mark each lane's committed groups
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      committed_next[i] = committed[i];
      for (int g = 0; g < GROUPS; g++) begin
        if (commit_valid[i] && int'(commit_plane[4*i +: 4]) / VOXELS_PER_CYCLE == g) begin
          committed_next[i][g] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      for (int i = 0; i < LANES; i++) begin
        committed[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        committed[i] <= committed_next[i];
      end
    end
  end

  // Find the groups that every lane has committed
  always_comb begin
    committed_groups = '1;
    complete_next = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      committed_groups = committed_groups & committed[i];
      complete_next = complete_next & (&committed_next[i]);
    end
  end

  assign complete = &committed_groups;

  // Flag the cycle after the last lane's commit of the last group arrived
  assign last_commit = complete_next && !complete;

endmodule
