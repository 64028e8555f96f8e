// Projector four-state reset check
`timescale 1ns/1ps

module projector_x_tb;

  import proj_pkg::*;

  localparam real CORE_HALF_NS = 0.5;
  localparam real NOC_HALF_NS = 0.625;
  localparam real RESET_NS = 24.0;
  localparam int NOC_EFFECT_EDGES = 4;
  localparam int LANE_EFFECT_EDGES = 2;
  localparam int READY_DELAY_EDGES = 8;
  localparam int CASE_LINES = 8192;
  localparam int WINDOW_LINES = WINDOW_BEATS + 2;
  localparam real TIME_LIMIT_NS = 60000.0;
  localparam int REPORT_LIMIT = 10;

  localparam logic [3:0] CASE_BEAT = 4'h0;
  localparam logic [3:0] CASE_END = 4'hF;

  // Ports
  logic         clk_core;
  logic         clk_noc;
  logic         core_rst_n;
  logic         noc_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  projector dut (
    .clk_core(clk_core),
    .clk_noc(clk_noc),
    .core_rst_n(core_rst_n),
    .noc_rst_n(noc_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  // Offset the stream clock so that no edge meets a core edge
  initial begin
    clk_noc = 1'b0;
    #0.3;
    forever #(NOC_HALF_NS) clk_noc = ~clk_noc;
  end

  // Checks and counts
  int errors = 0;
  int reported = 0;
  int noc_edges = 0;
  int core_edges = 0;
  int lane_edges = 0;
  int noc_cycles_checked = 0;
  int lane_cycles_checked = 0;
  int beats_checked = 0;
  int unknown_before = 0;
  bit window_done = 1'b0;

  function automatic void report(string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("x_check: ERROR at %0.3f ns: %s", $realtime, message);
      reported++;
    end
  endfunction

  function automatic void expect_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width >= 128) ? '1 : ((128'd1 << width) - 128'd1);
    if ($isunknown(value & mask)) begin
      report($sformatf("%s is unknown (%h)", name, value & mask));
    end
  endfunction

  // Count the edges since power-up
  always @(posedge clk_noc) begin
    noc_edges <= noc_edges + 1;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (dut.lane_reset_n === 1'b0 || lane_edges > 0) begin
      lane_edges <= lane_edges + 1;
    end
  end

  // Check the top ports once the stream-side reset has taken effect
  always @(negedge clk_noc) begin
    if (noc_edges >= NOC_EFFECT_EDGES) begin
      noc_cycles_checked++;
      expect_known("s_axis_tready", s_axis_tready, 1);
      expect_known("m_axis_tvalid", m_axis_tvalid, 1);
      expect_known("m_axis_tlast", m_axis_tlast, 1);
      expect_known("scan_out", scan_out, 24);
      if (m_axis_tvalid !== 1'b0) begin
        beats_checked++;
        expect_known("m_axis_tdata", m_axis_tdata, 128);
      end
    end else if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      unknown_before++;
    end
  end

  // Check every lane's control outputs once the lane reset has reached them
  task automatic check_lane(int lane, logic cmt_valid, logic [3:0] cmt_plane, logic drn_valid,
                            logic [127:0] drn_data, logic drn_last, logic drn_idle, logic [15:0] sts_clip,
                            logic sts_overflow, logic sts_geom_error);
    string prefix;
    prefix = $sformatf("u_lane%0d.", lane);
    expect_known({prefix, "cmt_valid"}, cmt_valid, 1);
    expect_known({prefix, "drn_valid"}, drn_valid, 1);
    expect_known({prefix, "drn_last"}, drn_last, 1);
    expect_known({prefix, "drn_idle"}, drn_idle, 1);
    expect_known({prefix, "sts_clip"}, sts_clip, 16);
    expect_known({prefix, "sts_overflow"}, sts_overflow, 1);
    expect_known({prefix, "sts_geom_error"}, sts_geom_error, 1);
    if (cmt_valid !== 1'b0) begin
      expect_known({prefix, "cmt_plane"}, cmt_plane, 4);
    end
    if (drn_valid !== 1'b0) begin
      expect_known({prefix, "drn_data"}, drn_data, 128);
    end
  endtask

  always @(negedge clk_core) begin
    if (lane_edges >= LANE_EFFECT_EDGES) begin
      lane_cycles_checked++;
      check_lane(0, dut.u_lane0.cmt_valid, dut.u_lane0.cmt_plane, dut.u_lane0.drn_valid, dut.u_lane0.drn_data,
                 dut.u_lane0.drn_last, dut.u_lane0.drn_idle, dut.u_lane0.sts_clip, dut.u_lane0.sts_overflow,
                 dut.u_lane0.sts_geom_error);
      check_lane(1, dut.u_lane1.cmt_valid, dut.u_lane1.cmt_plane, dut.u_lane1.drn_valid, dut.u_lane1.drn_data,
                 dut.u_lane1.drn_last, dut.u_lane1.drn_idle, dut.u_lane1.sts_clip, dut.u_lane1.sts_overflow,
                 dut.u_lane1.sts_geom_error);
      check_lane(2, dut.u_lane2.cmt_valid, dut.u_lane2.cmt_plane, dut.u_lane2.drn_valid, dut.u_lane2.drn_data,
                 dut.u_lane2.drn_last, dut.u_lane2.drn_idle, dut.u_lane2.sts_clip, dut.u_lane2.sts_overflow,
                 dut.u_lane2.sts_geom_error);
      check_lane(3, dut.u_lane3.cmt_valid, dut.u_lane3.cmt_plane, dut.u_lane3.drn_valid, dut.u_lane3.drn_data,
                 dut.u_lane3.drn_last, dut.u_lane3.drn_idle, dut.u_lane3.sts_clip, dut.u_lane3.sts_overflow,
                 dut.u_lane3.sts_geom_error);
    end
  end

  // Case files
  logic [143:0] case_in [CASE_LINES];
  logic [143:0] case_out [CASE_LINES];
  int send_lines = -1;
  int window_line = 0;

  // Load the case and find its first pass command and first window
  task automatic load_case(string case_dir, string case_name, output bit loaded);
    string in_path;
    string out_path;
    int handle;
    bit in_packet;
    logic [127:0] data;
    loaded = 1'b0;
    in_path = {case_dir, "/top_", case_name, ".in.hex"};
    out_path = {case_dir, "/top_", case_name, ".out.hex"};
    foreach (case_in[i]) begin
      case_in[i] = {8'hEE, 136'h0};
      case_out[i] = {8'hEE, 136'h0};
    end
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      $display("x_check: ERROR case file missing: %s", in_path);
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      $display("x_check: ERROR case file missing: %s", out_path);
      return;
    end
    $fclose(handle);
    $readmemh(in_path, case_in);
    $readmemh(out_path, case_out);

    // Send up to the first pass command
    in_packet = 1'b0;
    for (int i = 0; i < CASE_LINES && send_lines < 0; i++) begin
      if (case_in[i][143:140] != CASE_BEAT) begin
        $display("x_check: ERROR %s line %0d is not a beat before the first pass command", in_path, i);
        return;
      end
      data = case_in[i][127:0];
      if (!in_packet && data[7:0] == PKT_PASS && data[31:16] == 16'd0 && case_in[i][136]) begin
        send_lines = i + 1;
      end
      in_packet = !case_in[i][136];
    end
    if (send_lines < 0) begin
      $display("x_check: ERROR %s holds no pass command", in_path);
      return;
    end

    // Expect a whole window first
    if (case_out[0][143:140] != CASE_BEAT || case_out[0][7:0] != PKT_WINDOW
        || case_out[WINDOW_LINES-1][143:140] != CASE_BEAT || case_out[WINDOW_LINES-1][7:0] != PKT_TRAILER
        || !case_out[WINDOW_LINES-1][136]) begin
      $display("x_check: ERROR %s does not begin with a whole window", out_path);
      return;
    end
    $display("x_check: case %s, %0d input beats up to the first pass command", case_name, send_lines);
    loaded = 1'b1;
  endtask

  // Compare the first window as it leaves
  int window_mismatches = 0;

  always @(posedge clk_noc) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !window_done && noc_edges > NOC_EFFECT_EDGES) begin
      if ($isunknown(m_axis_tdata) || m_axis_tdata !== case_out[window_line][127:0]
          || m_axis_tlast !== case_out[window_line][136]) begin
        window_mismatches++;
        report($sformatf("window beat %0d is %h last %b, expected %h last %b", window_line, m_axis_tdata,
                         m_axis_tlast, case_out[window_line][127:0], case_out[window_line][136]));
      end
      if (window_line == WINDOW_LINES - 1 || m_axis_tlast === 1'b1) begin
        window_done <= 1'b1;
        $display("x_check: first window of %0d beats out at %0.1f ns, %0d mismatches", window_line + 1,
                 $realtime, window_mismatches);
      end
      window_line <= window_line + 1;
    end
  end

  // Hold the output side back during reset, then apply a steady pattern of stalls
  logic [15:0] ready_pattern = 16'hACE1;
  int release_edge = -1;

  always @(posedge clk_noc) begin
    ready_pattern <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12]
                      ^ ready_pattern[10]};
    m_axis_tready <= release_edge >= 0 && noc_edges >= release_edge + READY_DELAY_EDGES
                     && ready_pattern[1:0] != 2'b00;
  end

  // Present one input beat and wait until it moves
  task automatic send_beat(logic [127:0] data, logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do begin
      @(posedge clk_noc);
    end while (s_axis_tready !== 1'b1);
    s_axis_tdata <= 'x;
    s_axis_tlast <= 1'bx;
    s_axis_tvalid <= 1'b0;
  endtask

  // Power up with both resets, send the case, and wait for its first window
  initial begin
    string case_dir;
    string case_name;
    bit loaded;
    case_dir = "tests/cases";
    case_name = "r1";
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    load_case(case_dir, case_name, loaded);
    if (!loaded) begin
      $display("X-CHECK FAIL: the case could not be loaded");
      $finish;
    end

    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    $display("x_check: both resets low from power-up for %0.1f ns", RESET_NS);
    #1;
    if (!$isunknown(dut.u_pass_engine.u_slab_array.slot[0].u_slab.u_macro.mem[0])
        || !$isunknown(dut.u_lane0.g_bank[0].u_bank.u_ram.u_macro.memory[0])
        || !$isunknown(dut.u_stream_output.port_valid)) begin
      $display("X-CHECK FAIL: the projector does not start unknown");
      $finish;
    end
    #(RESET_NS - 1);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    release_edge = noc_edges;
    $display("x_check: resets released at %0.1f ns", $realtime);

    @(posedge clk_noc);
    for (int i = 0; i < send_lines; i++) begin
      send_beat(case_in[i][127:0], case_in[i][136]);
      if (i % 256 == 255) begin
        $display("x_check: %0d of %0d input beats sent at %0.1f ns", i + 1, send_lines, $realtime);
      end
    end
    $display("x_check: pass command sent at %0.1f ns", $realtime);

    wait (window_done);
    repeat (16) @(posedge clk_noc);
    $display("x_check: port outputs unknown in %0d stream cycles before the reset took effect", unknown_before);
    $display("x_check: %0d stream cycles and %0d lane cycles checked, %0d output beats, %0d errors",
             noc_cycles_checked, lane_cycles_checked, beats_checked, errors);
    if (errors == 0 && noc_cycles_checked > 0 && lane_cycles_checked > 0 && beats_checked >= WINDOW_LINES) begin
      $display("X-CHECK PASS");
    end else begin
      $display("X-CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that never reaches its window
  initial begin
    #(TIME_LIMIT_NS);
    $display("x_check: %0d stream cycles and %0d lane cycles checked, %0d output beats, %0d errors",
             noc_cycles_checked, lane_cycles_checked, beats_checked, errors);
    $display("X-CHECK FAIL: no complete first window after %0.0f ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
