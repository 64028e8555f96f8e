// Lane four-state reset check
`timescale 1ns/1ps

module lane_x_tb;

  import proj_pkg::*;

  localparam int Z = VOXELS_PER_CYCLE;
  localparam real HALF_NS = 0.5;
  localparam real RESET_NS = 20.0;
  localparam int EFFECT_EDGES = 2;
  localparam int STIMULUS_LINES = 16384;
  localparam int WINDOW_LINES = WINDOW_BEATS + 1;
  localparam int COMMIT_LINES = 256;
  localparam int WAIT_LIMIT = 4096;
  localparam real TIME_LIMIT_NS = 40000.0;
  localparam int REPORT_LIMIT = 10;

  localparam logic [3:0] OP_IDLE = 4'h0;
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_VOXEL = 4'h2;
  localparam logic [3:0] OP_LIMITS = 4'h3;
  localparam logic [3:0] OP_DRAIN = 4'h4;
  localparam logic [3:0] OP_END = 4'hF;

  // Ports
  logic                        clk_core;
  logic                        core_rst_n;
  logic                        cfg_valid;
  logic [7:0]                  cfg_addr;
  logic [31:0]                 cfg_data;
  logic                        vox_valid;
  logic                        vox_skip;
  logic [16*Z-1:0]             vox_data;
  logic [4:0]                  vox_x;
  logic [4:0]                  vox_y;
  logic [3:0]                  vox_plane;
  logic                        vox_start;
  logic                        vox_end;
  logic [3:0]                  zlim_lo;
  logic [3:0]                  zlim_hi;
  logic                        cmt_valid;
  logic [3:0]                  cmt_plane;
  logic                        drn_start;
  logic                        drn_credit;
  logic                        drn_valid;
  logic [127:0]                drn_data;
  logic                        drn_last;
  logic                        drn_idle;
  logic [15:0]                 sts_clip;
  logic                        sts_overflow;
  logic                        sts_geom_error;
  logic                        scan_en;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  lane dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .vox_valid(vox_valid),
    .vox_skip(vox_skip),
    .vox_data(vox_data),
    .vox_x(vox_x),
    .vox_y(vox_y),
    .vox_plane(vox_plane),
    .vox_start(vox_start),
    .vox_end(vox_end),
    .zlim_lo(zlim_lo),
    .zlim_hi(zlim_hi),
    .cmt_valid(cmt_valid),
    .cmt_plane(cmt_plane),
    .drn_start(drn_start),
    .drn_credit(drn_credit),
    .drn_valid(drn_valid),
    .drn_data(drn_data),
    .drn_last(drn_last),
    .drn_idle(drn_idle),
    .sts_clip(sts_clip),
    .sts_overflow(sts_overflow),
    .sts_geom_error(sts_geom_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  initial begin
    clk_core = 1'b0;
    forever #(HALF_NS) clk_core = ~clk_core;
  end

  // Checks and counts
  int errors = 0;
  int reported = 0;
  int edges = 0;
  int reset_edges = 0;
  int cycles_checked = 0;
  int unknown_before = 0;
  int commits_seen = 0;
  int beats_seen = 0;
  int window_mismatches = 0;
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

  // Count the edges since the reset pin was first seen low
  always @(posedge clk_core) begin
    edges <= edges + 1;
    if (core_rst_n === 1'b0 || reset_edges > 0) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // Check the outputs once the reset has reached them
  always @(negedge clk_core) begin
    if (reset_edges >= EFFECT_EDGES) begin
      cycles_checked++;
      expect_known("cmt_valid", cmt_valid, 1);
      expect_known("drn_valid", drn_valid, 1);
      expect_known("drn_last", drn_last, 1);
      expect_known("drn_idle", drn_idle, 1);
      expect_known("sts_clip", sts_clip, 16);
      expect_known("sts_overflow", sts_overflow, 1);
      expect_known("sts_geom_error", sts_geom_error, 1);
      expect_known("scan_out", scan_out, LANE_SCAN_CHAINS);
      if (cmt_valid !== 1'b0) begin
        expect_known("cmt_plane", cmt_plane, 4);
      end
      if (drn_valid !== 1'b0) begin
        expect_known("drn_data", drn_data, 128);
      end
    end else if ($isunknown({cmt_valid, drn_valid, drn_last, drn_idle, sts_clip})) begin
      unknown_before++;
    end
  end

  // Case files
  logic [63:0] stimulus [STIMULUS_LINES];
  logic [127:0] expected [WINDOW_LINES];
  logic [7:0] commits [COMMIT_LINES];
  int drain_line = -1;
  int commit_count = -1;

  // Load the case up to its first drain
  task automatic load_case(string case_dir, string case_name, output bit loaded);
    string base;
    int handle;
    loaded = 1'b0;
    base = {case_dir, "/lane_", case_name};
    foreach (stimulus[i]) begin
      stimulus[i] = {4'hE, 60'h0};
    end
    foreach (commits[i]) begin
      commits[i] = 8'hEE;
    end
    foreach (expected[i]) begin
      expected[i] = 'x;
    end
    handle = $fopen({base, ".in.hex"}, "r");
    if (handle == 0) begin
      $display("x_check: ERROR case file missing: %s.in.hex", base);
      return;
    end
    $fclose(handle);
    handle = $fopen({base, ".out.hex"}, "r");
    if (handle == 0) begin
      $display("x_check: ERROR case file missing: %s.out.hex", base);
      return;
    end
    $fclose(handle);
    handle = $fopen({base, ".cmt.hex"}, "r");
    if (handle == 0) begin
      $display("x_check: ERROR case file missing: %s.cmt.hex", base);
      return;
    end
    $fclose(handle);
    $readmemh({base, ".in.hex"}, stimulus, 0);
    $readmemh({base, ".out.hex"}, expected, 0, WINDOW_LINES - 1);
    $readmemh({base, ".cmt.hex"}, commits, 0);

    // Count the groups finished before the first drain
    commit_count = 0;
    for (int i = 0; i < STIMULUS_LINES && drain_line < 0; i++) begin
      case (stimulus[i][63:60])
        OP_DRAIN: drain_line = i;
        OP_VOXEL: begin
          if (stimulus[i][59] || (stimulus[i][47:43] == 5'd31 && stimulus[i][52:48] == 5'd31)) begin
            commit_count++;
          end
        end
        OP_IDLE, OP_CONFIG, OP_LIMITS: ;
        default: begin
          $display("x_check: ERROR %s.in.hex line %0d has opcode %h before the first drain", base, i,
                   stimulus[i][63:60]);
          return;
        end
      endcase
    end
    if (drain_line < 0 || commit_count == 0) begin
      $display("x_check: ERROR %s.in.hex has no finished group and drain", base);
      return;
    end
    if ($isunknown(expected[WINDOW_LINES-1]) || expected[WINDOW_LINES-1][127:18] != '0) begin
      $display("x_check: ERROR %s.out.hex does not begin with a whole window", base);
      return;
    end
    $display("x_check: case %s, %0d lines and %0d groups up to the first drain", case_name, drain_line,
             commit_count);
    loaded = 1'b1;
  endtask

  // Count commits and compare the first window
  always @(posedge clk_core) begin
    if (reset_edges > EFFECT_EDGES && core_rst_n === 1'b1) begin
      if (cmt_valid === 1'b1) begin
        commits_seen <= commits_seen + 1;
        if (cmt_plane !== commits[commits_seen][3:0]) begin
          report($sformatf("commit %0d of plane %h, expected %h", commits_seen, cmt_plane,
                           commits[commits_seen][3:0]));
        end
      end
      if (drn_valid === 1'b1 && !window_done) begin
        if (drn_data !== expected[beats_seen] || drn_last !== (beats_seen == WINDOW_BEATS - 1)) begin
          window_mismatches++;
          report($sformatf("window beat %0d is %h last %b, expected %h", beats_seen, drn_data, drn_last,
                           expected[beats_seen]));
        end
        if (drn_last === 1'b1 || beats_seen == WINDOW_BEATS - 1) begin
          window_done <= 1'b1;
          $display("x_check: first window of %0d beats out at %0.1f ns, %0d mismatches", beats_seen + 1,
                   $realtime, window_mismatches);
        end
        beats_seen <= beats_seen + 1;
      end
    end
  end

  // Drive one stimulus line, with data unknown on every input that no valid qualifies
  task automatic drive_idle();
    cfg_valid <= 1'b0;
    cfg_addr <= 'x;
    cfg_data <= 'x;
    vox_valid <= 1'b0;
    vox_skip <= 1'bx;
    vox_start <= 1'bx;
    vox_end <= 1'bx;
    vox_data <= 'x;
    vox_x <= 'x;
    vox_y <= 'x;
    vox_plane <= 'x;
    drn_start <= 1'b0;
    drn_credit <= 1'b0;
  endtask

  task automatic drive_line(logic [63:0] line);
    drive_idle();
    case (line[63:60])
      OP_CONFIG: begin
        cfg_valid <= 1'b1;
        cfg_addr <= line[39:32];
        cfg_data <= line[31:0];
      end
      OP_VOXEL: begin
        vox_valid <= 1'b1;
        vox_skip <= line[59];
        vox_start <= line[58];
        vox_end <= line[57];
        vox_plane <= line[56:53];
        vox_y <= line[52:48];
        vox_x <= line[47:43];
        vox_data <= line[16*Z-1:0];
      end
      OP_LIMITS: begin
        zlim_hi <= line[7:4];
        zlim_lo <= line[3:0];
      end
      default: ;
    endcase
  endtask

  // Wait for drn_idle, up to a limit
  task automatic wait_for_idle(output bit reached);
    reached = 1'b0;
    for (int i = 0; i < WAIT_LIMIT && !reached; i++) begin
      @(posedge clk_core);
      reached = drn_idle === 1'b1;
    end
  endtask

  // Power up in reset, run the case to its first window
  initial begin
    string case_dir;
    string case_name;
    bit loaded;
    bit reached;
    case_dir = "tests/cases";
    case_name = "r4";
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    load_case(case_dir, case_name, loaded);
    if (!loaded) begin
      $display("X-CHECK FAIL: the case could not be loaded");
      $finish;
    end

    core_rst_n = 1'b0;
    zlim_lo = 'x;
    zlim_hi = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    drive_idle();
    $display("x_check: core_rst_n low from power-up for %0.1f ns", RESET_NS);
    #1;
    if (!$isunknown(dut.g_bank[0].u_bank.u_ram.u_macro.memory[0]) || !$isunknown(dut.drn_idle)) begin
      $display("X-CHECK FAIL: the lane does not start unknown");
      $finish;
    end
    #(RESET_NS - 1);
    core_rst_n = 1'b1;
    $display("x_check: reset released at %0.1f ns", $realtime);

    // Send the case up to its drain
    for (int i = 0; i < drain_line; i++) begin
      if (stimulus[i][63:60] == OP_VOXEL && stimulus[i][58]) begin
        drive_idle();
        wait_for_idle(reached);
        if (!reached) begin
          $display("X-CHECK FAIL: drn_idle did not rise before the pass");
          $finish;
        end
        $display("x_check: pass starts at %0.1f ns", $realtime);
      end
      drive_line(stimulus[i]);
      @(posedge clk_core);
    end
    drive_idle();

    // Wait for the last commit, then return one credit a cycle
    for (int i = 0; i < WAIT_LIMIT && commits_seen < commit_count; i++) begin
      @(posedge clk_core);
    end
    if (commits_seen != commit_count) begin
      $display("X-CHECK FAIL: %0d of %0d commits seen", commits_seen, commit_count);
      $finish;
    end
    $display("x_check: %0d commits seen, drain starts at %0.1f ns", commits_seen, $realtime);
    drn_start <= 1'b1;
    @(posedge clk_core);
    drn_start <= 1'b0;
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      drn_credit <= 1'b1;
      @(posedge clk_core);
    end
    drn_credit <= 1'b0;

    wait (window_done);
    wait_for_idle(reached);
    repeat (8) @(posedge clk_core);
    $display("x_check: outputs unknown in %0d cycles before the reset took effect", unknown_before);
    $display("x_check: %0d cycles checked, %0d commits, %0d window beats, %0d errors", cycles_checked,
             commits_seen, beats_seen, errors);
    if (errors == 0 && reached && cycles_checked > 0 && beats_seen == WINDOW_BEATS) begin
      $display("X-CHECK PASS");
    end else begin
      $display("X-CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that never reaches its window
  initial begin
    #(TIME_LIMIT_NS);
    $display("x_check: %0d cycles checked, %0d commits, %0d window beats, %0d errors", cycles_checked,
             commits_seen, beats_seen, errors);
    $display("X-CHECK FAIL: no complete first window after %0.0f ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
