// Slab slot table
module slot_table
  import proj_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_request,
  input  logic [15:0]          load_plane,
  output logic                 load_grant,
  output logic                 load_duplicate,
  output logic [3:0]           load_slot,
  input  logic                 load_write,
  input  logic                 load_done,
  input  logic                 load_abort,
  output logic                 load_write_slot_valid,

  input  logic [15:0]          lookup_base,
  output logic [PLANES-1:0]    slot_in_pass,
  output logic [4*PLANES-1:0]  slot_offset,
  output logic [PLANES-1:0]    plane_readable,

  input  logic                 retire_enable,
  input  logic [GROUPS-1:0]    retire_groups,
  input  logic [4:0]           retire_planes,

  output logic [PLANES-1:0]    slots_readable,
  output logic [PLANES-1:0]    slots_free
);

  logic [PLANES-1:0] free;
  logic [PLANES-1:0] readable;
  logic [15:0]       plane [PLANES];
  logic              loading;
  logic              armed;
  logic              request_seen;
  logic [PLANES-1:0] plane_match;
  logic              resident;
  logic              decide;
  logic              grant_now;
  logic              duplicate_now;
  logic [3:0]        first_free;
  logic              any_free;
  logic              done_e0;
  logic              abort_e0;
  logic [PLANES-1:0] retire_mask;
  logic [11:0]       base_next;

  // Compare the requested plane with every slot's number
  always_ff @(posedge clk) begin
    for (int s = 0; s < PLANES; s++) begin
      plane_match[s] <= plane[s] == load_plane;
    end
  end

  // Qualify the compare with the slot states of the deciding cycle. A slot that an abort or a
  // retirement freed at the last edge still holds its plane number and must not count.
  assign resident = |(plane_match & ~free);

  // Pick the lowest free slot
  always_comb begin
    first_free = '0;
    any_free = 1'b0;
    for (int s = PLANES - 1; s >= 0; s--) begin
      if (free[s]) begin
        first_free = 4'(s);
        any_free = 1'b1;
      end
    end
  end

  // Answer a request once, a cycle after the compare has seen it
  assign decide = armed && request_seen && load_request && !loading;
  assign duplicate_now = decide && resident;
  assign grant_now = decide && !resident && any_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      request_seen <= 1'b0;
      load_grant <= 1'b0;
      load_duplicate <= 1'b0;
    end else begin
      request_seen <= load_request && armed && !grant_now && !duplicate_now;
      load_grant <= grant_now;
      load_duplicate <= duplicate_now;
      if (grant_now || duplicate_now) begin
        armed <= 1'b0;
      end else if (!load_request) begin
        armed <= 1'b1;
      end
    end
  end

  // Delay done and abort to the edge at which the last word reaches the macro. The load stays
  // open until then, so that the next request is decided against the slot's final state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_e0 <= 1'b0;
      abort_e0 <= 1'b0;
    end else begin
      done_e0 <= load_done && loading;
      abort_e0 <= load_abort && loading;
    end
  end

  assign load_write_slot_valid = load_write && loading;

  // Free the retired planes of groups that every lane has committed
  always_comb begin
    for (int s = 0; s < PLANES; s++) begin
      retire_mask[s] = retire_enable
                    && readable[s]
                    && slot_in_pass[s]
                    && retire_groups[int'(slot_offset[4*s +: 4]) / VOXELS_PER_CYCLE]
                    && (5'(slot_offset[4*s +: 4]) < retire_planes);
    end
  end

  // Update slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      readable <= '0;
      loading <= 1'b0;
      load_slot <= '0;
    end else begin
      if (grant_now) begin
        free[first_free] <= 1'b0;
        load_slot <= first_free;
        loading <= 1'b1;
      end else if (done_e0 || abort_e0) begin
        loading <= 1'b0;
      end
      if (done_e0) begin
        readable[load_slot] <= 1'b1;
      end
      if (abort_e0) begin
        free[load_slot] <= 1'b1;
      end
      for (int s = 0; s < PLANES; s++) begin
        if (retire_mask[s]) begin
          free[s] <= 1'b1;
          readable[s] <= 1'b0;
        end
      end
    end
  end

  // Hold the plane number of each slot
  for (genvar s = 0; s < PLANES; s++) begin : slot
    logic        plane_clock;
    logic [15:0] number;

    clock_gate u_plane_gate (
      .clk(clk),
      .enable(grant_now && first_free == 4'(s)),
      .test_enable(scan_en),
      .gated_clk(plane_clock)
    );

    always_ff @(posedge plane_clock) begin
      number <= load_plane;
    end

    assign plane[s] = number;
  end

  // Locate the planes of the pass. A plane is in the pass when its offset from the base, modulo
  // 2^16, is below 16, so its upper bits equal those of the base, or those of the base plus 16
  // when its low bits wrap below the base's.
  assign base_next = lookup_base[15:4] + 12'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < PLANES; s++) begin
      logic [4:0] offset;
      offset = {1'b0, plane[s][3:0]} - {1'b0, lookup_base[3:0]};
      slot_offset[4*s +: 4] <= offset[3:0];
      slot_in_pass[s] <= !free[s] && plane[s][15:4] == (offset[4] ? base_next : lookup_base[15:4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      logic hit;
      hit = 1'b0;
      for (int s = 0; s < PLANES; s++) begin
        hit = hit | (readable[s] && slot_in_pass[s] && slot_offset[4*s +: 4] == 4'(p));
      end
      plane_readable[p] <= hit;
    end
  end

  assign slots_readable = readable;
  assign slots_free = free;

endmodule
