// Lane partition testbench
`timescale 1ns/1ps

module lane_tb;

  import proj_pkg::*;

  localparam int Z = VOXELS_PER_CYCLE;
  localparam int BEATS = WINDOW_BEATS;
  localparam int DRAIN_LINES = BEATS + 1;
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 15;
  localparam int COMMIT_DEPTH = 1 << 12;
  localparam int RESET_CYCLES = 20;
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_SLACK = 16;
  // The pin register of core_rst_n and then the output registers take one cycle each, so outputs are quiet
  // from the third sampled reset cycle on.
  localparam int RESET_GRACE = 2;
  localparam int START_LATENCY = 4;
  localparam int IDLE_RISE_LIMIT = 32;
  localparam int COMMIT_TIMEOUT = 4096;
  localparam int IDLE_TIMEOUT = 4096;
  localparam int REPORT_LIMIT = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int LANE_REGISTERS = 11;

  localparam int PASS_IDLE = 0;
  localparam int PASS_RUNNING = 1;
  localparam int PASS_ENDED = 2;

  localparam logic [3:0] OP_IDLE = 4'h0;
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_VOXEL = 4'h2;
  localparam logic [3:0] OP_LIMITS = 4'h3;
  localparam logic [3:0] OP_DRAIN = 4'h4;
  localparam logic [3:0] OP_END = 4'hF;

  // Ports
  logic clk_core;
  logic core_rst_n;
  logic cfg_valid;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic vox_valid;
  logic vox_skip;
  logic [16*Z-1:0] vox_data;
  logic [4:0] vox_x;
  logic [4:0] vox_y;
  logic [3:0] vox_plane;
  logic vox_start;
  logic vox_end;
  logic [3:0] zlim_lo;
  logic [3:0] zlim_hi;
  logic cmt_valid;
  logic [3:0] cmt_plane;
  logic drn_start;
  logic drn_credit;
  logic drn_valid;
  logic [127:0] drn_data;
  logic drn_last;
  logic drn_idle;
  logic [15:0] sts_clip;
  logic sts_overflow;
  logic sts_geom_error;
  logic scan_en;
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

  // Run options
  real period_ns;
  string case_name;
  int seed;
  int credit_rate;
  int reset_vox;
  int reset_beat;

  // Case files
  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] expected [EXPECTED_DEPTH];
  logic [7:0] commits [COMMIT_DEPTH];
  int stimulus_lines;
  int stimulus_drains;
  int stimulus_groups;
  int expected_drains;
  int expected_commits;

  // Bench state shared with the monitor
  int bench_phase;
  int errors;
  int mismatches_reported;
  int cycle;
  int watchdog_cycles;
  logic [31:0] random_state;

  // Monitor state
  int reset_samples;
  int resets_seen;
  int clear_watch;
  int after_release;
  int clears_checked;
  int credits_outstanding;
  int drain_credits;
  int drain_active;
  int drain_beat;
  int drain_mismatches;
  int drains_done;
  int commits_seen;
  logic [3:0] group_queue [$];
  int pass_state;
  int pass_start_cycle;
  int passes_timed;
  int longest_pass;
  int idle_low_active;
  int idle_low_from;
  int idle_expected_high;
  int idle_rise_deadline;
  int drain_end_cycle;
  int status_window;
  logic [17:0] status_expected;
  int status_checks;
  int status_errors;

  // Report a failed check
  function automatic void fail_check(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == ERROR_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Draw a pseudo-random word
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Clock
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Watchdog
  always @(posedge clk_core) begin
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired after %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL case %s: watchdog", case_name);
      $finish;
    end
  end

  // Clear the monitor for a new reset
  function automatic void clear_monitor();
    credits_outstanding = 0;
    drain_active = 0;
    drain_beat = 0;
    drain_mismatches = 0;
    drains_done = 0;
    commits_seen = 0;
    group_queue.delete();
    pass_state = PASS_IDLE;
    idle_low_active = 0;
    idle_expected_high = 0;
    idle_rise_deadline = -1;
    status_window = 0;
    status_checks = 0;
    status_errors = 0;
  endfunction

  // Check one drain beat
  function automatic void check_beat();
    logic [127:0] want;
    int row;
    int channel;
    want = '0;
    if (bench_phase == 0 && drains_done < expected_drains)
      want = expected[drains_done * DRAIN_LINES + drain_beat];
    if (drn_data !== want) begin
      drain_mismatches++;
      errors++;
      if (mismatches_reported < REPORT_LIMIT) begin
        row = drain_beat / 32;
        channel = 4 * (drain_beat % 32);
        $display("MISMATCH drain %0d beat %0d (row %0d, channels %0d to %0d)", drains_done, drain_beat, row, channel, channel + 3);
        $display("  expected %032h", want);
        $display("  got      %032h", drn_data);
        mismatches_reported++;
      end
    end
    if (drn_last !== (drain_beat == BEATS - 1))
      fail_check($sformatf("drn_last is %0b on beat %0d of drain %0d", drn_last, drain_beat, drains_done));
  endfunction

  // Finish a drain after beat 511
  function automatic void close_drain();
    logic [17:0] status_seen;
    status_seen = {sts_geom_error, sts_overflow, sts_clip};
    if (status_seen !== status_expected)
      fail_check($sformatf("status at drn_last of drain %0d: expected clip %0d overflow %0b geometry error %0b, got clip %0d overflow %0b geometry error %0b", drains_done, status_expected[15:0], status_expected[16], status_expected[17], sts_clip, sts_overflow, sts_geom_error));
    $display("drain %0d done at cycle %0d: %0d beats, %0d mismatches, status clip %0d overflow %0b geometry error %0b", drains_done, cycle, BEATS, drain_mismatches, sts_clip, sts_overflow, sts_geom_error);
    drain_active = 0;
    drains_done++;
    pass_state = PASS_IDLE;
    idle_low_active = 0;
    idle_rise_deadline = cycle + IDLE_RISE_LIMIT;
    drain_end_cycle = cycle;
  endfunction

  // Monitor of every port, sampled at the rising edge
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_samples++;
      if (reset_samples == 1) begin
        resets_seen++;
        clear_monitor();
      end
      clear_watch = 0;
      if (reset_samples > RESET_GRACE) begin
        if (drn_valid)
          fail_check("drn_valid during reset");
        if (drn_last)
          fail_check("drn_last during reset");
        if (cmt_valid)
          fail_check("cmt_valid during reset");
        if (drn_idle)
          fail_check("drn_idle high during reset");
      end
    end else begin

      // Track the clear after a reset
      if (reset_samples > 0) begin
        reset_samples = 0;
        clear_watch = 1;
        after_release = 0;
      end
      if (clear_watch != 0) begin
        after_release++;
        if (drn_idle) begin
          clear_watch = 0;
          if (after_release <= CLEAR_CYCLES) begin
            fail_check($sformatf("drn_idle rose %0d cycles after the reset release, before the %0d-cycle clear", after_release, CLEAR_CYCLES));
          end else begin
            clears_checked++;
            idle_expected_high = 1;
            $display("drn_idle rose %0d cycles after the reset release", after_release);
          end
        end else if (after_release > CLEAR_CYCLES + CLEAR_SLACK) begin
          clear_watch = 0;
          fail_check($sformatf("drn_idle still low %0d cycles after the reset release", after_release));
        end
      end

      // Check drn_idle around passes and drains
      if (idle_low_active != 0 && cycle >= idle_low_from && drn_idle)
        fail_check("drn_idle high while a pass or its drain is open");
      if (idle_expected_high != 0 && !drn_idle)
        fail_check("drn_idle fell without vox_start");
      if (idle_rise_deadline >= 0) begin
        if (drn_idle) begin
          idle_expected_high = 1;
          idle_rise_deadline = -1;
          $display("drn_idle rose %0d cycles after drn_last", cycle - drain_end_cycle);
        end else if (cycle > idle_rise_deadline) begin
          idle_rise_deadline = -1;
          fail_check($sformatf("drn_idle still low %0d cycles after drn_last", IDLE_RISE_LIMIT));
        end
      end

      // Check status while it is valid
      if (status_window != 0) begin
        status_checks++;
        if ({sts_geom_error, sts_overflow, sts_clip} !== status_expected) begin
          status_errors++;
          if (status_errors <= REPORT_LIMIT)
            fail_check($sformatf("status after the last commit: expected clip %0d overflow %0b geometry error %0b, got clip %0d overflow %0b geometry error %0b", status_expected[15:0], status_expected[16], status_expected[17], sts_clip, sts_overflow, sts_geom_error));
          else
            errors++;
        end
      end

      // Check drain beats against credits
      if (drn_last && !drn_valid)
        fail_check("drn_last without drn_valid");
      if (drn_valid) begin
        if (credits_outstanding <= 0)
          fail_check("drn_valid without an outstanding credit");
        else
          credits_outstanding--;
        if (drain_active == 0) begin
          fail_check("drain beat outside a drain");
        end else begin
          check_beat();
          drain_beat++;
          if (drain_beat == BEATS)
            close_drain();
        end
      end
      if (drn_credit)
        credits_outstanding++;
      if (drn_start) begin
        drain_active = 1;
        drain_beat = 0;
        drain_mismatches = 0;
      end

      // Check commits in group order
      if (cmt_valid) begin
        if (group_queue.size() == 0) begin
          fail_check($sformatf("cmt_valid for plane %0d with no finished group outstanding", cmt_plane));
        end else if (cmt_plane !== group_queue[0]) begin
          fail_check($sformatf("cmt_plane %0d, the oldest finished group has plane %0d", cmt_plane, group_queue[0]));
          void'(group_queue.pop_front());
        end else begin
          void'(group_queue.pop_front());
        end
        if (bench_phase == 0) begin
          if (commits_seen >= expected_commits)
            fail_check($sformatf("commit %0d (plane %0d) beyond the %0d commits of the case", commits_seen, cmt_plane, expected_commits));
          else if ({4'd0, cmt_plane} !== commits[commits_seen])
            fail_check($sformatf("commit %0d: expected plane %0d, got %0d", commits_seen, commits[commits_seen], cmt_plane));
          commits_seen++;
        end
        if (pass_state == PASS_ENDED && group_queue.size() == 0) begin
          status_window = 1;
          status_expected = '0;
          if (bench_phase == 0 && drains_done < expected_drains)
            status_expected = expected[drains_done * DRAIN_LINES + BEATS][17:0];
          passes_timed++;
          if (cycle - pass_start_cycle > longest_pass)
            longest_pass = cycle - pass_start_cycle;
          $display("pass ends at cycle %0d: last commit %0d cycles after vox_start", cycle, cycle - pass_start_cycle);
        end
      end

      // Follow the voxel stream
      if (vox_valid) begin
        if (vox_start) begin
          pass_state = PASS_RUNNING;
          pass_start_cycle = cycle;
          idle_expected_high = 0;
          idle_rise_deadline = -1;
          idle_low_active = 1;
          idle_low_from = cycle + START_LATENCY;
          status_window = 0;
        end
        if (vox_skip || (vox_x == 5'd31 && vox_y == 5'd31))
          group_queue.push_back(vox_plane);
        if (vox_end)
          pass_state = PASS_ENDED;
      end
    end
  end

  // Drive idle inputs with random payloads
  // Every task changes inputs at the falling edge, so the lane samples them half a cycle later without a race.
  task automatic drive_idle();
    logic [31:0] word;
    word = next_random();
    cfg_valid = 1'b0;
    cfg_addr = word[7:0];
    cfg_data = next_random();
    vox_valid = 1'b0;
    vox_skip = 1'b0;
    vox_start = 1'b0;
    vox_end = 1'b0;
    for (int k = 0; k < Z; k++)
      vox_data[16*k +: 16] = 16'(next_random());
    vox_x = word[12:8];
    vox_y = word[17:13];
    vox_plane = word[21:18];
    drn_start = 1'b0;
    drn_credit = 1'b0;
  endtask

  // Drive one stimulus line
  task automatic drive_line(logic [63:0] line);
    drive_idle();
    case (line[63:60])
      OP_CONFIG: begin
        cfg_valid = 1'b1;
        cfg_addr = line[39:32];
        cfg_data = line[31:0];
      end
      OP_VOXEL: begin
        vox_valid = 1'b1;
        vox_skip = line[59];
        vox_start = line[58];
        vox_end = line[57];
        vox_plane = line[56:53];
        vox_y = line[52:48];
        vox_x = line[47:43];
        vox_data = line[16*Z-1:0];
      end
      OP_LIMITS: begin
        zlim_hi = line[7:4];
        zlim_lo = line[3:0];
      end
      default: ;
    endcase
  endtask

  // Print the summary and stop
  task automatic finish_run();
    int complete;
    complete = 1;
    $display("summary case %s: %0d of %0d drains, %0d of %0d commits, %0d status samples, %0d reset clears checked, %0d errors", case_name, drains_done, expected_drains + 1, commits_seen, expected_commits, status_checks, clears_checked, errors);
    if (drains_done != expected_drains + 1) begin
      $display("ERROR %0d drains completed, %0d expected including the empty pass", drains_done, expected_drains + 1);
      complete = 0;
    end
    if (commits_seen != expected_commits) begin
      $display("ERROR %0d commits seen, %0d expected", commits_seen, expected_commits);
      complete = 0;
    end
    if (clears_checked != resets_seen) begin
      $display("ERROR %0d resets, %0d clears checked", resets_seen, clears_checked);
      complete = 0;
    end
    if (status_checks == 0)
      complete = 0;
    if (passes_timed > 0)
      $display("FIGURE cycles %0d", longest_pass);
    if (errors == 0 && complete != 0)
      $display("BENCH PASS");
    else if (complete != 0)
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
    else
      $display("BENCH FAIL case %s: %0d errors, checks incomplete", case_name, errors);
    $finish;
    wait (0);
  endtask

  // Stop on a condition that leaves the run unable to continue
  task automatic abort_run(string message);
    fail_check(message);
    finish_run();
  endtask

  // Count the data lines of a hex file, or return -1 when it cannot be opened
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(text, handle) != 0) begin
      for (int k = 0; k < text.len(); k++) begin
        if (text[k] == "/")
          break;
        if ((text[k] >= "0" && text[k] <= "9") || (text[k] >= "a" && text[k] <= "f") || (text[k] >= "A" && text[k] <= "F")) begin
          lines++;
          break;
        end
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  // Load and index the case files
  task automatic load_case(output int loaded);
    string base;
    int lines;
    int stimulus_count;
    int expected_count;
    int commit_count;
    loaded = 0;
    base = {"tests/cases/lane_", case_name};

    // Count the data lines of every file
    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
    foreach (commits[i])
      commits[i] = '0;
    stimulus_count = count_lines({base, ".in.hex"});
    expected_count = count_lines({base, ".out.hex"});
    commit_count = count_lines({base, ".cmt.hex"});
    if (stimulus_count <= 0 || expected_count <= 0 || commit_count <= 0) begin
      $display("ERROR %s: missing or empty file (%0d, %0d and %0d lines)", base, stimulus_count, expected_count, commit_count);
      return;
    end
    if (stimulus_count > STIMULUS_DEPTH || expected_count > EXPECTED_DEPTH || commit_count > COMMIT_DEPTH) begin
      $display("ERROR %s: more lines than the bench holds", base);
      return;
    end
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".out.hex"}, expected);
    $readmemh({base, ".cmt.hex"}, commits);

    // Find the stimulus end marker
    stimulus_lines = -1;
    stimulus_drains = 0;
    stimulus_groups = 0;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_lines < 0; i++) begin
      case (stimulus[i][63:60])
        OP_END: stimulus_lines = i;
        OP_DRAIN: stimulus_drains++;
        OP_VOXEL: begin
          if (stimulus[i][59] || (stimulus[i][47:43] == 5'd31 && stimulus[i][52:48] == 5'd31))
            stimulus_groups++;
        end
        OP_IDLE, OP_CONFIG, OP_LIMITS: ;
        default: begin
          $display("ERROR %s.in.hex line %0d has opcode %h", base, i, stimulus[i][63:60]);
          return;
        end
      endcase
    end
    if (stimulus_lines != stimulus_count - 1) begin
      $display("ERROR %s.in.hex does not end with its end marker", base);
      return;
    end

    // Check the expected window end marker, which only the last line may hold
    lines = expected_count - 1;
    if (!(&expected[lines]) || lines % DRAIN_LINES != 0) begin
      $display("ERROR %s.out.hex does not end with a marker after whole drains (%0d lines)", base, expected_count);
      return;
    end
    expected_drains = lines / DRAIN_LINES;
    for (int d = 0; d < expected_drains; d++)
      if (expected[d * DRAIN_LINES + BEATS][127:18] != '0) begin
        $display("ERROR %s.out.hex status line of drain %0d is malformed", base, d);
        return;
      end

    // Find the commit end marker
    expected_commits = -1;
    for (int i = 0; i < COMMIT_DEPTH && expected_commits < 0; i++)
      if (commits[i] == 8'hFF)
        expected_commits = i;
    if (expected_commits != commit_count - 1) begin
      $display("ERROR %s.cmt.hex does not end with its end marker", base);
      return;
    end

    // Cross-check the three files
    if (stimulus_drains == 0 || stimulus_drains != expected_drains) begin
      $display("ERROR %s: %0d drains in the stimulus, %0d in the expected windows", base, stimulus_drains, expected_drains);
      return;
    end
    if (stimulus_groups != expected_commits) begin
      $display("ERROR %s: %0d finished groups in the stimulus, %0d expected commits", base, stimulus_groups, expected_commits);
      return;
    end
    $display("case %s: %0d stimulus cycles, %0d drains, %0d commits", case_name, stimulus_lines, expected_drains, expected_commits);
    loaded = 1;
  endtask

  // Hold reset low for its minimum length while traffic continues
  task automatic apply_reset(input int traffic_from, input int with_credits);
    $display("core_rst_n low for %0d cycles from cycle %0d", RESET_CYCLES, cycle);
    for (int k = 0; k < RESET_CYCLES; k++) begin
      core_rst_n = 1'b0;
      drive_idle();
      if (traffic_from >= 0 && traffic_from + k < stimulus_lines && stimulus[traffic_from + k][63:60] != OP_DRAIN)
        drive_line(stimulus[traffic_from + k]);
      if (with_credits != 0)
        drn_credit = next_random() % 2 == 0;
      @(negedge clk_core);
    end
    core_rst_n = 1'b1;
  endtask

  // Wait for drn_idle before a pass starts
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!drn_idle) begin
      drive_idle();
      @(negedge clk_core);
      waited++;
      if (waited > IDLE_TIMEOUT)
        abort_run($sformatf("drn_idle still low after waiting %0d cycles for a pass start", IDLE_TIMEOUT));
    end
  endtask

  // Drain the finished window with random credits
  task automatic drain(input int stop_at_beat, output int stopped);
    int waited;
    int target;
    int limit;
    stopped = 0;

    // Wait for the last commit of the pass
    waited = 0;
    while (pass_state == PASS_RUNNING || group_queue.size() != 0) begin
      drive_idle();
      @(negedge clk_core);
      waited++;
      if (waited > COMMIT_TIMEOUT)
        abort_run($sformatf("%0d groups still uncommitted %0d cycles after the drain was due", group_queue.size(), COMMIT_TIMEOUT));
    end

    // Start the drain
    drive_idle();
    drn_start = 1'b1;
    target = drains_done + 1;
    @(negedge clk_core);

    // Return credits until beat 511 arrives
    drain_credits = 0;
    waited = 0;
    limit = BEATS * 200 / credit_rate + 2048;
    while (drains_done < target) begin
      drive_idle();
      if (drain_credits < BEATS && int'(next_random() % 100) < credit_rate) begin
        drn_credit = 1'b1;
        drain_credits++;
      end
      @(negedge clk_core);
      if (stop_at_beat >= 0 && drain_active != 0 && drain_beat >= stop_at_beat) begin
        stopped = 1;
        return;
      end
      waited++;
      if (waited > limit)
        abort_run($sformatf("drain %0d has %0d of %0d beats after %0d cycles and %0d credits", drains_done, drain_beat, BEATS, waited, drain_credits));
    end
  endtask

  // Replay the case from its first line
  task automatic replay(input int stop_after_vox, input int stop_at_beat, output int stopped, output int resume_line);
    int voxels;
    logic [63:0] line;
    voxels = 0;
    stopped = 0;
    resume_line = -1;
    if (stimulus[0][63:60] == OP_CONFIG)
      $display("cfg write to address %0d in the first cycle after reset release", stimulus[0][39:32]);
    for (int i = 0; i < stimulus_lines; i++) begin
      line = stimulus[i];

      // Start a pass only on an idle lane
      if (line[63:60] == OP_VOXEL && line[58]) begin
        wait_idle();
        $display("pass starts at cycle %0d", cycle + 1);
      end

      // Drain or apply the line
      if (line[63:60] == OP_DRAIN) begin
        drain(stop_at_beat, stopped);
        if (stopped != 0)
          return;
      end else begin
        drive_line(line);
        @(negedge clk_core);
        if (line[63:60] == OP_VOXEL)
          voxels++;
        if (stop_after_vox > 0 && voxels == stop_after_vox) begin
          stopped = 1;
          resume_line = i + 1;
          return;
        end
      end
    end
    drive_idle();
  endtask

  // Spoil every lane register before a reset
  // Fields that a case leaves unwritten must read 0 after the reset, and the spoil values form a valid view so
  // that a stale depth or angle turns error columns good. The first configured register gets its complement,
  // because the replay rewrites it in the first cycle after the release. Credits go on during a drain, so that
  // beats are still in flight when the reset arrives.
  task automatic spoil_config();
    logic [31:0] spoil [LANE_REGISTERS];
    spoil = '{32'h0000_4000, 32'h0000_C000, 32'h0003_E800, 32'h0000_F000, 32'h0000_7000, 32'h0000_0C35,
              32'h0000_0B1D, 32'h0000_0263, 32'h0000_0005, 32'h0000_FFF9, 32'h0000_0003};
    if (stimulus[0][63:60] == OP_CONFIG && stimulus[0][39:32] < LANE_REGISTERS)
      spoil[stimulus[0][39:32]] = ~stimulus[0][31:0];
    else
      $display("note: the case does not begin with a cfg write");
    $display("spoiling the %0d lane registers before the reset", LANE_REGISTERS);
    for (int address = 0; address < LANE_REGISTERS; address++) begin
      drive_idle();
      cfg_valid = 1'b1;
      cfg_addr = 8'(address);
      cfg_data = spoil[address];
      if (drain_active != 0 && drain_credits < BEATS && int'(next_random() % 100) < credit_rate) begin
        drn_credit = 1'b1;
        drain_credits++;
      end
      @(negedge clk_core);
    end
    drive_idle();
  endtask

  // Run a pass of skip markers and drain it
  task automatic empty_pass();
    int stopped;
    bench_phase = 1;
    $display("empty pass of skip markers after the last drain");
    wait_idle();
    drive_idle();
    zlim_lo = 4'd0;
    zlim_hi = 4'd15;
    @(negedge clk_core);
    for (int g = 0; g < GROUPS; g++) begin
      drive_idle();
      vox_valid = 1'b1;
      vox_skip = 1'b1;
      vox_start = g == 0;
      vox_end = g == GROUPS - 1;
      vox_plane = 4'(g * Z);
      @(negedge clk_core);
    end
    drain(-1, stopped);
  endtask

  // Main sequence
  initial begin
    int loaded;
    int stopped;
    int resume_line;

    // Quiet inputs and power-up reset from time zero
    random_state = 32'h2545_F491;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    zlim_lo = 4'd15;
    zlim_hi = 4'd0;
    drive_idle();
    bench_phase = 0;
    errors = 0;
    mismatches_reported = 0;
    cycle = 0;
    watchdog_cycles = 0;
    reset_samples = 0;
    resets_seen = 0;
    clear_watch = 0;
    clears_checked = 0;
    passes_timed = 0;
    longest_pass = 0;
    clear_monitor();

    // Read options
    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("credit_rate=%d", credit_rate))
      credit_rate = 50;
    if (!$value$plusargs("reset_vox=%d", reset_vox))
      reset_vox = 0;
    if (!$value$plusargs("reset_beat=%d", reset_beat))
      reset_beat = -1;
    if (credit_rate < 1 || credit_rate > 100)
      credit_rate = 50;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("lane bench: case %s, seed %0d, credit rate %0d%%, period %0.3f ns", case_name, seed, credit_rate, period_ns);

    // Load the case
    if (Z != 2) begin
      $display("ERROR case files carry two voxels a cycle, the build has %0d", Z);
      $display("BENCH FAIL case %s: voxel count", case_name);
      $finish;
    end
    load_case(loaded);
    if (loaded == 0) begin
      $display("BENCH FAIL case %s: case files missing or malformed", case_name);
      $finish;
    end
    watchdog_cycles = 3 * stimulus_lines + (expected_drains + 2) * (BEATS * 200 / credit_rate + 4096) + 20000;

    // Power-up reset
    @(negedge clk_core);
    apply_reset(-1, 0);

    // Reset in mid-pass, then the whole case again
    if (reset_vox > 0) begin
      replay(reset_vox, -1, stopped, resume_line);
      if (stopped == 0)
        abort_run($sformatf("the case ended before voxel cycle %0d", reset_vox));
      $display("reset after voxel cycle %0d of the case", reset_vox);
      spoil_config();
      apply_reset(resume_line, 0);
    end

    // Reset during a drain, then the whole case again
    if (reset_beat >= 0) begin
      replay(0, reset_beat, stopped, resume_line);
      if (stopped == 0)
        abort_run($sformatf("the case ended before drain beat %0d", reset_beat));
      $display("spoil and reset from beat %0d of the first drain", drain_beat);
      spoil_config();
      apply_reset(-1, 1);
    end

    // Whole case, then a pass that must drain zeros
    replay(0, -1, stopped, resume_line);
    empty_pass();
    finish_run();
  end

endmodule
