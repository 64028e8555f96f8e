// Projector top level
module projector
  import proj_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int Z = VOXELS_PER_CYCLE;

  // Allow one or two voxels a cycle. Three give six groups of 1,024 reads, which alone fill the
  // proportional pass bound of 6,144 cycles.
  if (Z != 1 && Z != 2) begin : g_voxels_per_cycle_check
    $error("VOXELS_PER_CYCLE is %0d, and the projector supports 1 or 2", Z);
  end

  // Resets
  logic core_reset_sync_n;
  logic [3:0] core_reset_delay;
  logic core_reset_n;
  logic noc_reset_core_n;
  logic core_flush_west_n;
  logic core_flush_east_n;
  logic noc_flush_west_n;
  logic noc_flush_east_n;
  logic lane_reset_n;

  // Input path
  logic         input_write_valid;
  logic [128:0] input_write_data;
  logic         input_write_ready;
  logic         input_read_valid;
  logic [128:0] input_read_data;
  logic         input_read;

  // Output path
  logic         output_write_valid;
  logic [128:0] output_write_data;
  logic         output_write_ready;
  logic [3:0]   output_write_level;
  logic         output_window_sent;
  logic         output_read_valid;
  logic [128:0] output_read_data;
  logic         output_read;

  // Decoder to pass engine and register file
  logic               load_request;
  logic [15:0]        load_plane;
  logic               load_grant;
  logic               load_duplicate;
  logic               load_write;
  logic [7:0]         load_address;
  logic [63:0]        load_data;
  logic               load_done;
  logic               load_abort;
  logic               pass_valid;
  logic signed [15:0] pass_x0;
  logic signed [15:0] pass_y0;
  logic [15:0]        pass_base;
  logic [4:0]         pass_retire;
  logic               pass_waiting;
  logic               pass_running;
  logic               pass_done;
  logic [31:0]        pass_cycles;
  logic               geometry_write;
  logic [1:0]         geometry_lane;
  logic [2:0]         geometry_field;
  logic [31:0]        geometry_data;
  logic               clip_read_capture;
  logic [1:0]         clip_read_index;
  logic [15:0]        clip_read_word;
  logic [31:0]        geometry_read_word;
  logic [15:0]        slots_readable;
  logic [15:0]        slots_free;
  logic [4*11-1:0]    zlimit;
  logic               register_write;
  logic               register_read;
  logic [15:0]        register_address;
  logic [31:0]        register_data;
  logic               bad_packet;

  // Register file to drain arbiter
  logic            reply_pending;
  logic            reply_ready;
  logic [15:0]     reply_address;
  logic [31:0]     reply_data;
  logic            reply_sent;
  logic            drain_active;
  logic            drain_aborted;
  logic [15:0]     window_sequence;
  logic [16*4-1:0] window_clip;
  logic [3:0]      window_overflow;
  logic [3:0]      window_geometry_error;
  logic [3:0]      window_row_span;
  logic [8*4-1:0]  window_limits;

  // Lanes
  logic [3:0]         lane_cfg_valid;
  logic [8*4-1:0]     lane_cfg_addr;
  logic [32*4-1:0]    lane_cfg_data;
  logic [3:0]         lane_vox_valid;
  logic [3:0]         lane_vox_skip;
  logic [3:0]         lane_vox_start;
  logic [3:0]         lane_vox_end;
  logic [16*Z*4-1:0]  lane_vox_data;
  logic [5*4-1:0]     lane_vox_x;
  logic [5*4-1:0]     lane_vox_y;
  logic [4*4-1:0]     lane_vox_plane;
  logic [4*4-1:0]     lane_zlim_lo;
  logic [4*4-1:0]     lane_zlim_hi;
  logic [3:0]         lane_cmt_valid;
  logic [4*4-1:0]     lane_cmt_plane;
  logic [3:0]         lane_drn_start;
  logic [3:0]         lane_drn_credit;
  logic [3:0]         lane_drn_valid;
  logic [128*4-1:0]   lane_drn_data;
  logic [3:0]         lane_drn_last;
  logic [3:0]         lane_drn_idle;
  logic [16*4-1:0]    lane_sts_clip;
  logic [3:0]         lane_sts_overflow;
  logic [3:0]         lane_sts_geom_error;

  // Synchronize each reset into both domains
  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_rst_n(core_rst_n),
    .rst_n(core_reset_sync_n)
  );

  // The clk_noc users lie at the die's west edge (input stream and the input FIFO's write side) and
  // east edge (output stream and the output FIFO's read side), and the reset pins between the lane
  // columns, too far for one register to reach both in a cycle. Each clk_noc synchronizer's third
  // stage is therefore a copy beside each group, and both copies sample the same second stage.
  logic noc_reset_early_n;
  logic core_reset_noc_early_n;
  logic noc_reset_west_n;
  logic noc_reset_east_n;
  logic core_reset_noc_west_n;
  logic core_reset_noc_east_n;

  reset_sync #(.STAGES(2)) u_noc_reset_sync (
    .clk(clk_noc),
    .async_rst_n(noc_rst_n),
    .rst_n(noc_reset_early_n)
  );

  reset_sync #(.STAGES(2)) u_core_reset_noc_sync (
    .clk(clk_noc),
    .async_rst_n(core_rst_n),
    .rst_n(core_reset_noc_early_n)
  );

  reset_stage u_noc_reset_west (
    .clk(clk_noc),
    .rst_early_n(noc_reset_early_n),
    .rst_n(noc_reset_west_n)
  );

  reset_stage u_noc_reset_east (
    .clk(clk_noc),
    .rst_early_n(noc_reset_early_n),
    .rst_n(noc_reset_east_n)
  );

  reset_stage u_core_reset_noc_west (
    .clk(clk_noc),
    .rst_early_n(core_reset_noc_early_n),
    .rst_n(core_reset_noc_west_n)
  );

  reset_stage u_core_reset_noc_east (
    .clk(clk_noc),
    .rst_early_n(core_reset_noc_early_n),
    .rst_n(core_reset_noc_east_n)
  );

  reset_sync u_noc_reset_core_sync (
    .clk(clk_core),
    .async_rst_n(noc_rst_n),
    .rst_n(noc_reset_core_n)
  );

  // Hold off the clk_core logic's reset for four cycles. s_axis_tready falls on the fourth clk_noc edge
  // after the pin, and no beat may be taken once the logic behind the port is in reset, even when the
  // clk_noc synchronizer resolves an edge late. Release is not delayed.
  always_ff @(posedge clk_core) begin
    core_reset_delay <= {core_reset_delay[2:0], core_reset_sync_n};
  end

  assign core_reset_n = core_reset_sync_n || |core_reset_delay;

  // Register the clk_core reset once more beside each group of its users, since one register cannot
  // reach the whole die in a cycle: the pass engine, the decoder with the input FIFO's read side in
  // the west, and the register file, window status, drain arbiter and output FIFO in the east. Each
  // copy is low from the same edge as core_reset_n and ends the reset one edge later, when the
  // lanes' reset port rises.
  logic core_reset_engine_n;
  logic core_reset_west_n;
  logic core_reset_east_n;

  reset_copy u_core_reset_engine (
    .clk(clk_core),
    .rst_sync_n(core_reset_sync_n),
    .hold_n(core_reset_delay[2:0]),
    .rst_n(core_reset_engine_n)
  );

  reset_copy u_core_reset_west (
    .clk(clk_core),
    .rst_sync_n(core_reset_sync_n),
    .hold_n(core_reset_delay[2:0]),
    .rst_n(core_reset_west_n)
  );

  reset_copy u_core_reset_east (
    .clk(clk_core),
    .rst_sync_n(core_reset_sync_n),
    .hold_n(core_reset_delay[2:0]),
    .rst_n(core_reset_east_n)
  );

  // Check that the input port takes no beat while the clk_core logic is in reset
  always @(posedge clk_noc) begin
    if (s_axis_tvalid && s_axis_tready) begin
      assert (core_reset_n);
    end
  end

  // Empty both FIFOs on either reset
  assign core_flush_west_n = core_reset_west_n && noc_reset_core_n;
  assign core_flush_east_n = core_reset_east_n && noc_reset_core_n;
  assign noc_flush_west_n = noc_reset_west_n && core_reset_noc_west_n;
  assign noc_flush_east_n = noc_reset_east_n && core_reset_noc_east_n;

  // Register the lane reset once more, for its distance to the lanes
  always_ff @(posedge clk_core) begin
    lane_reset_n <= core_reset_n;
  end

  // Input stream
  stream_input u_stream_input (
    .clk(clk_noc),
    .rst_n(noc_reset_west_n),
    .flush_n(core_reset_noc_west_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .fifo_valid(input_write_valid),
    .fifo_data(input_write_data),
    .fifo_ready(input_write_ready)
  );

  async_fifo #(.WIDTH(129)) u_input_fifo (
    .scan_en(scan_en),
    .write_clk(clk_noc),
    .write_rst_n(noc_flush_west_n),
    .write_valid(input_write_valid),
    .write_data(input_write_data),
    .write_ready(input_write_ready),
    .write_level(),
    .read_clk(clk_core),
    .read_rst_n(core_flush_west_n),
    .read_enable(input_read),
    .read_valid(input_read_valid),
    .read_data(input_read_data)
  );

  // Packet decoder
  packet_decoder u_packet_decoder (
    .clk(clk_core),
    .rst_n(core_reset_west_n),
    .flush_n(noc_reset_core_n),
    .scan_en(scan_en),
    .fifo_valid(input_read_valid),
    .fifo_data(input_read_data),
    .fifo_read(input_read),
    .load_request(load_request),
    .load_plane(load_plane),
    .load_grant(load_grant),
    .load_duplicate(load_duplicate),
    .load_write(load_write),
    .load_address(load_address),
    .load_data(load_data),
    .load_done(load_done),
    .load_abort(load_abort),
    .pass_valid(pass_valid),
    .pass_x0(pass_x0),
    .pass_y0(pass_y0),
    .pass_base(pass_base),
    .pass_retire(pass_retire),
    .pass_waiting(pass_waiting),
    .geometry_write(geometry_write),
    .geometry_lane(geometry_lane),
    .geometry_field(geometry_field),
    .geometry_data(geometry_data),
    .register_write(register_write),
    .register_read(register_read),
    .register_address(register_address),
    .register_data(register_data),
    .reply_pending(reply_pending),
    .bad_packet(bad_packet)
  );

  // Register file
  register_file u_register_file (
    .clk(clk_core),
    .rst_n(core_reset_east_n),
    .flush_n(noc_reset_core_n),
    .register_write(register_write),
    .register_read(register_read),
    .register_address(register_address),
    .register_data(register_data),
    .bad_packet(bad_packet),
    .reply_pending(reply_pending),
    .reply_ready(reply_ready),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .reply_sent(reply_sent),
    .pass_running(pass_running),
    .pass_waiting(pass_waiting),
    .lanes_idle(lane_drn_idle),
    .drain_active(drain_active),
    .drain_aborted(drain_aborted),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .slots_readable(slots_readable),
    .slots_free(slots_free),
    .zlimit(zlimit),
    .geometry_read_word(geometry_read_word),
    .clip_read_capture(clip_read_capture),
    .clip_read_index(clip_read_index),
    .clip_read_word(clip_read_word),
    .window_overflow(window_overflow),
    .window_geometry_error(window_geometry_error),
    .window_row_span(window_row_span),
    .window_sequence(window_sequence)
  );

  // Lane status of the finished pass, beside the drain arbiter
  window_status u_window_status (
    .clk(clk_core),
    .rst_n(core_reset_east_n),
    .pass_done(pass_done),
    .zlimit(zlimit),
    .lane_clip(lane_sts_clip),
    .lane_overflow(lane_sts_overflow),
    .lane_geometry_error(lane_sts_geom_error),
    .read_capture(clip_read_capture),
    .read_index(clip_read_index),
    .read_clip(clip_read_word),
    .window_clip(window_clip),
    .window_overflow(window_overflow),
    .window_geometry_error(window_geometry_error),
    .window_row_span(window_row_span),
    .window_limits(window_limits)
  );

  // Pass engine
  pass_engine u_pass_engine (
    .clk(clk_core),
    .rst_n(core_reset_engine_n),
    .scan_en(scan_en),
    .load_request(load_request),
    .load_plane(load_plane),
    .load_grant(load_grant),
    .load_duplicate(load_duplicate),
    .load_write(load_write),
    .load_address(load_address),
    .load_data(load_data),
    .load_done(load_done),
    .load_abort(load_abort),
    .pass_valid(pass_valid),
    .pass_x0(pass_x0),
    .pass_y0(pass_y0),
    .pass_base(pass_base),
    .pass_retire(pass_retire),
    .pass_waiting(pass_waiting),
    .pass_running(pass_running),
    .geometry_write(geometry_write),
    .geometry_lane(geometry_lane),
    .geometry_field(geometry_field),
    .geometry_data(geometry_data),
    .register_read(register_read),
    .register_word(register_address[6:2]),
    .geometry_read_word(geometry_read_word),
    .slots_readable(slots_readable),
    .slots_free(slots_free),
    .zlimit(zlimit),
    .pass_done(pass_done),
    .pass_cycles(pass_cycles),
    .lane_cfg_valid(lane_cfg_valid),
    .lane_cfg_addr(lane_cfg_addr),
    .lane_cfg_data(lane_cfg_data),
    .lane_vox_valid(lane_vox_valid),
    .lane_vox_skip(lane_vox_skip),
    .lane_vox_start(lane_vox_start),
    .lane_vox_end(lane_vox_end),
    .lane_vox_data(lane_vox_data),
    .lane_vox_x(lane_vox_x),
    .lane_vox_y(lane_vox_y),
    .lane_vox_plane(lane_vox_plane),
    .lane_zlim_lo(lane_zlim_lo),
    .lane_zlim_hi(lane_zlim_hi),
    .lane_cmt_valid(lane_cmt_valid),
    .lane_cmt_plane(lane_cmt_plane),
    .lane_drn_idle(lane_drn_idle)
  );

  // Drain arbiter and output packets
  drain_arbiter u_drain_arbiter (
    .clk(clk_core),
    .rst_n(core_reset_east_n),
    .flush_n(noc_reset_core_n),
    .scan_en(scan_en),
    .pass_done(pass_done),
    .drn_start(lane_drn_start),
    .drn_credit(lane_drn_credit),
    .drn_valid(lane_drn_valid),
    .drn_data(lane_drn_data),
    .drn_last(lane_drn_last),
    .window_sequence(window_sequence),
    .window_clip(window_clip),
    .window_overflow(window_overflow),
    .window_geometry_error(window_geometry_error),
    .window_row_span(window_row_span),
    .window_limits(window_limits),
    .reply_ready(reply_ready),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .reply_sent(reply_sent),
    .drain_active(drain_active),
    .drain_aborted(drain_aborted),
    .window_sent(output_window_sent),
    .fifo_valid(output_write_valid),
    .fifo_data(output_write_data),
    .fifo_ready(output_write_ready),
    .fifo_level(output_write_level)
  );

  async_fifo #(.WIDTH(129)) u_output_fifo (
    .scan_en(scan_en),
    .write_clk(clk_core),
    .write_rst_n(core_flush_east_n),
    .write_valid(output_write_valid),
    .write_data(output_write_data),
    .write_ready(output_write_ready),
    .write_level(output_write_level),
    .read_clk(clk_noc),
    .read_rst_n(noc_flush_east_n),
    .read_enable(output_read),
    .read_valid(output_read_valid),
    .read_data(output_read_data)
  );

  // Output stream
  stream_output u_stream_output (
    .clk(clk_noc),
    .rst_n(noc_reset_east_n),
    .flush_n(core_reset_noc_east_n),
    .scan_en(scan_en),
    .fifo_valid(output_read_valid),
    .fifo_data(output_read_data),
    .fifo_read(output_read),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .window_sent(output_window_sent)
  );

  // Lanes
  lane u_lane0 (
    .clk_core(clk_core),
    .core_rst_n(lane_reset_n),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_addr(lane_cfg_addr[8*0 +: 8]),
    .cfg_data(lane_cfg_data[32*0 +: 32]),
    .vox_valid(lane_vox_valid[0]),
    .vox_skip(lane_vox_skip[0]),
    .vox_data(lane_vox_data[16*Z*0 +: 16*Z]),
    .vox_x(lane_vox_x[5*0 +: 5]),
    .vox_y(lane_vox_y[5*0 +: 5]),
    .vox_plane(lane_vox_plane[4*0 +: 4]),
    .vox_start(lane_vox_start[0]),
    .vox_end(lane_vox_end[0]),
    .zlim_lo(lane_zlim_lo[4*0 +: 4]),
    .zlim_hi(lane_zlim_hi[4*0 +: 4]),
    .cmt_valid(lane_cmt_valid[0]),
    .cmt_plane(lane_cmt_plane[4*0 +: 4]),
    .drn_start(lane_drn_start[0]),
    .drn_credit(lane_drn_credit[0]),
    .drn_valid(lane_drn_valid[0]),
    .drn_data(lane_drn_data[128*0 +: 128]),
    .drn_last(lane_drn_last[0]),
    .drn_idle(lane_drn_idle[0]),
    .sts_clip(lane_sts_clip[16*0 +: 16]),
    .sts_overflow(lane_sts_overflow[0]),
    .sts_geom_error(lane_sts_geom_error[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+4*0 +: 4]),
    .scan_out(scan_out[8+4*0 +: 4])
  );

  lane u_lane1 (
    .clk_core(clk_core),
    .core_rst_n(lane_reset_n),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_addr(lane_cfg_addr[8*1 +: 8]),
    .cfg_data(lane_cfg_data[32*1 +: 32]),
    .vox_valid(lane_vox_valid[1]),
    .vox_skip(lane_vox_skip[1]),
    .vox_data(lane_vox_data[16*Z*1 +: 16*Z]),
    .vox_x(lane_vox_x[5*1 +: 5]),
    .vox_y(lane_vox_y[5*1 +: 5]),
    .vox_plane(lane_vox_plane[4*1 +: 4]),
    .vox_start(lane_vox_start[1]),
    .vox_end(lane_vox_end[1]),
    .zlim_lo(lane_zlim_lo[4*1 +: 4]),
    .zlim_hi(lane_zlim_hi[4*1 +: 4]),
    .cmt_valid(lane_cmt_valid[1]),
    .cmt_plane(lane_cmt_plane[4*1 +: 4]),
    .drn_start(lane_drn_start[1]),
    .drn_credit(lane_drn_credit[1]),
    .drn_valid(lane_drn_valid[1]),
    .drn_data(lane_drn_data[128*1 +: 128]),
    .drn_last(lane_drn_last[1]),
    .drn_idle(lane_drn_idle[1]),
    .sts_clip(lane_sts_clip[16*1 +: 16]),
    .sts_overflow(lane_sts_overflow[1]),
    .sts_geom_error(lane_sts_geom_error[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+4*1 +: 4]),
    .scan_out(scan_out[8+4*1 +: 4])
  );

  lane u_lane2 (
    .clk_core(clk_core),
    .core_rst_n(lane_reset_n),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_addr(lane_cfg_addr[8*2 +: 8]),
    .cfg_data(lane_cfg_data[32*2 +: 32]),
    .vox_valid(lane_vox_valid[2]),
    .vox_skip(lane_vox_skip[2]),
    .vox_data(lane_vox_data[16*Z*2 +: 16*Z]),
    .vox_x(lane_vox_x[5*2 +: 5]),
    .vox_y(lane_vox_y[5*2 +: 5]),
    .vox_plane(lane_vox_plane[4*2 +: 4]),
    .vox_start(lane_vox_start[2]),
    .vox_end(lane_vox_end[2]),
    .zlim_lo(lane_zlim_lo[4*2 +: 4]),
    .zlim_hi(lane_zlim_hi[4*2 +: 4]),
    .cmt_valid(lane_cmt_valid[2]),
    .cmt_plane(lane_cmt_plane[4*2 +: 4]),
    .drn_start(lane_drn_start[2]),
    .drn_credit(lane_drn_credit[2]),
    .drn_valid(lane_drn_valid[2]),
    .drn_data(lane_drn_data[128*2 +: 128]),
    .drn_last(lane_drn_last[2]),
    .drn_idle(lane_drn_idle[2]),
    .sts_clip(lane_sts_clip[16*2 +: 16]),
    .sts_overflow(lane_sts_overflow[2]),
    .sts_geom_error(lane_sts_geom_error[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+4*2 +: 4]),
    .scan_out(scan_out[8+4*2 +: 4])
  );

  lane u_lane3 (
    .clk_core(clk_core),
    .core_rst_n(lane_reset_n),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_addr(lane_cfg_addr[8*3 +: 8]),
    .cfg_data(lane_cfg_data[32*3 +: 32]),
    .vox_valid(lane_vox_valid[3]),
    .vox_skip(lane_vox_skip[3]),
    .vox_data(lane_vox_data[16*Z*3 +: 16*Z]),
    .vox_x(lane_vox_x[5*3 +: 5]),
    .vox_y(lane_vox_y[5*3 +: 5]),
    .vox_plane(lane_vox_plane[4*3 +: 4]),
    .vox_start(lane_vox_start[3]),
    .vox_end(lane_vox_end[3]),
    .zlim_lo(lane_zlim_lo[4*3 +: 4]),
    .zlim_hi(lane_zlim_hi[4*3 +: 4]),
    .cmt_valid(lane_cmt_valid[3]),
    .cmt_plane(lane_cmt_plane[4*3 +: 4]),
    .drn_start(lane_drn_start[3]),
    .drn_credit(lane_drn_credit[3]),
    .drn_valid(lane_drn_valid[3]),
    .drn_data(lane_drn_data[128*3 +: 128]),
    .drn_last(lane_drn_last[3]),
    .drn_idle(lane_drn_idle[3]),
    .sts_clip(lane_sts_clip[16*3 +: 16]),
    .sts_overflow(lane_sts_overflow[3]),
    .sts_geom_error(lane_sts_geom_error[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[8+4*3 +: 4]),
    .scan_out(scan_out[8+4*3 +: 4])
  );

  // Top chains are stitched in the layout
  assign scan_out[7:0] = '0;

endmodule
