// Projector pass engine
module pass_engine
  import proj_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_request,
  input  logic [15:0]           load_plane,
  output logic                  load_grant,
  output logic                  load_duplicate,
  input  logic                  load_write,
  input  logic [7:0]            load_address,
  input  logic [63:0]           load_data,
  input  logic                  load_done,
  input  logic                  load_abort,

  input  logic                  pass_valid,
  input  logic signed [15:0]    pass_x0,
  input  logic signed [15:0]    pass_y0,
  input  logic [15:0]           pass_base,
  input  logic [4:0]            pass_retire,
  output logic                  pass_waiting,
  output logic                  pass_running,

  input  logic                  geometry_write,
  input  logic [1:0]            geometry_lane,
  input  logic [2:0]            geometry_field,
  input  logic [31:0]           geometry_data,
  input  logic                  register_read,
  input  logic [4:0]            register_word,
  output logic [31:0]           geometry_read_word,

  output logic [15:0]           slots_readable,
  output logic [15:0]           slots_free,
  output logic [4*11-1:0]       zlimit,
  output logic                  pass_done,
  output logic [31:0]           pass_cycles,

  output logic [3:0]            lane_cfg_valid,
  output logic [8*4-1:0]        lane_cfg_addr,
  output logic [32*4-1:0]       lane_cfg_data,
  output logic [3:0]            lane_vox_valid,
  output logic [3:0]            lane_vox_skip,
  output logic [3:0]            lane_vox_start,
  output logic [3:0]            lane_vox_end,
  output logic [16*VOXELS_PER_CYCLE*4-1:0] lane_vox_data,
  output logic [5*4-1:0]        lane_vox_x,
  output logic [5*4-1:0]        lane_vox_y,
  output logic [4*4-1:0]        lane_vox_plane,
  output logic [4*4-1:0]        lane_zlim_lo,
  output logic [4*4-1:0]        lane_zlim_hi,
  input  logic [3:0]            lane_cmt_valid,
  input  logic [4*4-1:0]        lane_cmt_plane,
  input  logic [3:0]            lane_drn_idle
);

  localparam int Z = VOXELS_PER_CYCLE;

  logic [32*8*LANES-1:0] geometry_shadow;
  logic [3:0]            load_slot;
  logic                  load_write_valid;
  logic [15:0]           lookup_base;
  logic [PLANES-1:0]     slot_in_pass;
  logic [4*PLANES-1:0]   slot_offset;
  logic [PLANES-1:0]     plane_readable;

  logic                  limiter_start;
  logic                  limiter_done;
  logic [11*LANES-1:0]   limiter_zlimit;
  logic signed [15:0]    waiting_x0;
  logic signed [15:0]    waiting_y0;
  logic [15:0]           waiting_base;
  logic [16*LANES-1:0]   view_cos;
  logic [16*LANES-1:0]   view_sin;
  logic [24*LANES-1:0]   view_sod;
  logic [24*LANES-1:0]   view_ku;
  logic [24*LANES-1:0]   view_kv;
  logic [24*LANES-1:0]   view_vc;
  logic [24*LANES-1:0]   view_zs;

  logic                  launch;
  logic                  launch_done;
  logic signed [15:0]    active_x0;
  logic signed [15:0]    active_y0;
  logic [15:0]           active_base;
  logic [4:0]            active_retire;
  logic [GROUPS-1:0]     skip_groups;
  logic [GROUPS-1:0]     committed_groups;
  logic                  last_commit;

  logic [PLANES-1:0]     read_enable;
  logic                  issue_valid;
  logic                  issue_skip;
  logic                  issue_start;
  logic                  issue_end;
  logic [4:0]            issue_x;
  logic [4:0]            issue_y;
  logic [3:0]            issue_plane;
  logic [Z-1:0]          issue_member;
  logic [4*Z-1:0]        issue_slot;
  logic                  first_issue;
  logic [16*PLANES-1:0]  voxel;
  logic                  start_sent;

  // Geometry shadow and lane configuration
  geometry_shadow u_geometry_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .geometry_write(geometry_write),
    .geometry_lane(geometry_lane),
    .geometry_field(geometry_field),
    .geometry_data(geometry_data),
    .geometry_shadow(geometry_shadow),
    .register_read(register_read),
    .register_word(register_word),
    .read_word(geometry_read_word)
  );

  lane_setup u_lane_setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .geometry_write(geometry_write),
    .geometry_lane(geometry_lane),
    .geometry_field(geometry_field),
    .geometry_data(geometry_data),
    .launch(launch),
    .tile_x0(active_x0),
    .tile_y0(active_y0),
    .base_plane(active_base),
    .launch_done(launch_done),
    .lane_cfg_valid(lane_cfg_valid),
    .lane_cfg_addr(lane_cfg_addr),
    .lane_cfg_data(lane_cfg_data)
  );

  // Limiter fields of each view
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      view_cos[16*i +: 16] = geometry_shadow[32*(8*i+0) +: 16];
      view_sin[16*i +: 16] = geometry_shadow[32*(8*i+1) +: 16];
      view_sod[24*i +: 24] = geometry_shadow[32*(8*i+2) +: 24];
      view_ku[24*i +: 24] = geometry_shadow[32*(8*i+3) +: 24];
      view_kv[24*i +: 24] = geometry_shadow[32*(8*i+4) +: 24];
      view_vc[24*i +: 24] = geometry_shadow[32*(8*i+6) +: 24];
      view_zs[24*i +: 24] = geometry_shadow[32*(8*i+7) +: 24];
    end
  end

  cone_limiter u_cone_limiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(limiter_start),
    .tile_x0(waiting_x0),
    .tile_y0(waiting_y0),
    .base_plane(waiting_base),
    .view_cos(view_cos),
    .view_sin(view_sin),
    .view_sod(view_sod),
    .view_ku(view_ku),
    .view_kv(view_kv),
    .view_vc(view_vc),
    .view_zs(view_zs),
    .done(limiter_done),
    .zlimit(limiter_zlimit)
  );

  // Pass control and retirement
  pass_control u_pass_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_valid(pass_valid),
    .pass_x0(pass_x0),
    .pass_y0(pass_y0),
    .pass_base(pass_base),
    .pass_retire(pass_retire),
    .pass_waiting(pass_waiting),
    .pass_running(pass_running),
    .limiter_start(limiter_start),
    .waiting_x0(waiting_x0),
    .waiting_y0(waiting_y0),
    .waiting_base(waiting_base),
    .limiter_done(limiter_done),
    .limiter_zlimit(limiter_zlimit),
    .lookup_base(lookup_base),
    .plane_readable(plane_readable),
    .lane_drn_idle(lane_drn_idle),
    .launch(launch),
    .active_x0(active_x0),
    .active_y0(active_y0),
    .active_base(active_base),
    .active_retire(active_retire),
    .skip_groups(skip_groups),
    .zlimit(zlimit),
    .lane_zlim_lo(lane_zlim_lo),
    .lane_zlim_hi(lane_zlim_hi),
    .first_issue(first_issue),
    .start_sent(start_sent),
    .committed_groups(committed_groups),
    .last_commit(last_commit),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles)
  );

  retirement_controller u_retirement_controller (
    .clk(clk),
    .rst_n(rst_n),
    .launch(launch),
    .lane_cmt_valid(lane_cmt_valid),
    .lane_cmt_plane(lane_cmt_plane),
    .committed_groups(committed_groups),
    .last_commit(last_commit)
  );

  // Slot table and slab macros
  slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_request(load_request),
    .load_plane(load_plane),
    .load_grant(load_grant),
    .load_duplicate(load_duplicate),
    .load_slot(load_slot),
    .load_write(load_write),
    .load_done(load_done),
    .load_abort(load_abort),
    .load_write_slot_valid(load_write_valid),
    .lookup_base(lookup_base),
    .slot_in_pass(slot_in_pass),
    .slot_offset(slot_offset),
    .plane_readable(plane_readable),
    .retire_enable(pass_running),
    .retire_groups(committed_groups),
    .retire_planes(active_retire),
    .slots_readable(slots_readable),
    .slots_free(slots_free)
  );

  slab_array u_slab_array (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_write(load_write_valid),
    .load_slot(load_slot),
    .load_address(load_address),
    .load_data(load_data),
    .read_enable(read_enable),
    .read_address({issue_y, issue_x[4:2]}),
    .read_voxel(issue_x[1:0]),
    .voxel(voxel)
  );

  // Read sequencer and slab read pipeline
  read_sequencer u_read_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch_done),
    .skip_groups(skip_groups),
    .retire_planes(active_retire),
    .plane_readable(plane_readable),
    .slot_in_pass(slot_in_pass),
    .slot_offset(slot_offset),
    .read_enable(read_enable),
    .issue_valid(issue_valid),
    .issue_skip(issue_skip),
    .issue_start(issue_start),
    .issue_end(issue_end),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_plane(issue_plane),
    .issue_member(issue_member),
    .issue_slot(issue_slot),
    .first_issue(first_issue)
  );

  slab_read_pipeline u_slab_read_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_skip(issue_skip),
    .issue_start(issue_start),
    .issue_end(issue_end),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_plane(issue_plane),
    .issue_member(issue_member),
    .issue_slot(issue_slot),
    .voxel(voxel),
    .lane_vox_valid(lane_vox_valid),
    .lane_vox_skip(lane_vox_skip),
    .lane_vox_start(lane_vox_start),
    .lane_vox_end(lane_vox_end),
    .lane_vox_data(lane_vox_data),
    .lane_vox_x(lane_vox_x),
    .lane_vox_y(lane_vox_y),
    .lane_vox_plane(lane_vox_plane),
    .start_sent(start_sent)
  );

endmodule
