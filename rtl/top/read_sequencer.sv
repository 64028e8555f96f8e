// Slab read sequencer
module read_sequencer
  import proj_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic [GROUPS-1:0]             skip_groups,
  input  logic [4:0]                    retire_planes,
  input  logic [PLANES-1:0]             plane_readable,
  input  logic [PLANES-1:0]             slot_in_pass,
  input  logic [4*PLANES-1:0]           slot_offset,

  output logic [PLANES-1:0]             read_enable,
  output logic                          issue_valid,
  output logic                          issue_skip,
  output logic                          issue_start,
  output logic                          issue_end,
  output logic [4:0]                    issue_x,
  output logic [4:0]                    issue_y,
  output logic [3:0]                    issue_plane,
  output logic [VOXELS_PER_CYCLE-1:0]   issue_member,
  output logic [4*VOXELS_PER_CYCLE-1:0] issue_slot,
  output logic                          first_issue
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int Z = VOXELS_PER_CYCLE;

  logic                  active;
  logic                  first;
  logic [GROUP_BITS-1:0] group;
  logic [9:0]            column;
  logic                  skip;
  logic [PLANES-1:0]     needed;
  logic                  ready;
  logic                  issue;
  logic                  last_column;
  logic                  last_group;
  logic [PLANES-1:0]     member_select [Z];
  logic [Z-1:0]          member_valid;
  logic [3:0]            member_slot [Z];

  // Find the planes that the current group waits for
  assign skip = skip_groups[group];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      logic in_group;
      in_group = p / Z == int'(group);
      needed[p] = in_group && (!skip || p < int'(retire_planes));
    end
  end

  assign ready = &(plane_readable | ~needed);
  assign issue = active && ready;
  assign last_column = column == 10'd1023;
  assign last_group = group == GROUP_BITS'(GROUPS - 1);

  // Select the slot of each group member
  always_comb begin
    for (int k = 0; k < Z; k++) begin
      member_valid[k] = Z * int'(group) + k < PLANES;
      member_slot[k] = '0;
      for (int s = 0; s < PLANES; s++) begin
        member_select[k][s] = slot_in_pass[s] && int'(slot_offset[4*s +: 4]) == Z * int'(group) + k;
        if (member_select[k][s]) begin
          member_slot[k] = 4'(s);
        end
      end
    end
  end

  // Walk groups in rising z and columns in raster order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      group <= '0;
      column <= '0;
    end else if (start) begin
      active <= 1'b1;
      first <= 1'b1;
      group <= '0;
      column <= '0;
    end else if (issue) begin
      first <= 1'b0;
      if (skip || last_column) begin
        column <= '0;
        group <= group + 1'b1;
        if (last_group) begin
          active <= 1'b0;
        end
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // Register the macro pins and the pass flags at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      issue_valid <= 1'b0;
      first_issue <= 1'b0;
    end else begin
      for (int s = 0; s < PLANES; s++) begin
        logic selected;
        selected = 1'b0;
        for (int k = 0; k < Z; k++) begin
          selected = selected | member_select[k][s];
        end
        read_enable[s] <= issue && !skip && selected;
      end
      issue_valid <= issue;
      first_issue <= issue && first;
    end
  end

  always_ff @(posedge clk) begin
    issue_skip <= skip;
    issue_start <= first;
    issue_end <= last_group && (skip || last_column);
    issue_x <= column[4:0];
    issue_y <= column[9:5];
    issue_plane <= 4'(Z * int'(group));
    issue_member <= member_valid;
    for (int k = 0; k < Z; k++) begin
      issue_slot[4*k +: 4] <= member_slot[k];
    end
  end

endmodule
