// Projector top-level testbench
`timescale 1ns/1ps

module projector_tb;

  import proj_pkg::*;
  import projector_tb_pkg::*;

  // Bench limits
  localparam int CASE_LINES = 1 << 18;
  localparam int SEGMENTS = 1024;
  localparam int ERROR_PRINTS = 40;
  localparam int ERROR_STOP = 400;
  localparam int SETTLE_CYCLES = 600;
  localparam int SILENCE_CYCLES = 400;
  localparam int EARLY_CUT_BEATS = WINDOW_BEATS - 32;
  localparam real WATCHDOG_NS = 100000.0;
  localparam real FLUSH_AFTER_RELEASE_NS = 200.0;
  localparam real DRAIN_ABORT_SETTLE_NS = 1000.0;
  localparam real RECENT_WINDOW_NS = 80.0;
  localparam real NEVER = 1.0e18;
  localparam real EDGE_CLEARANCE_NS = 0.01;
  localparam int EDGE_COUNT_LIMIT = 1 << 20;
  localparam int STALL_BEATS_LEFT = 4;
  localparam int STALL_CYCLES = 400;
  localparam int PHASE_WRITES = 24;
  localparam real PHASE_GAP_NS = 0.3;
  localparam real HOLD_TO_RESET_NS = 20.0;
  localparam real RELEASE_TO_STATUS_NS = 100.0;
  localparam real QUIET_TO_RESET_NS = 300.0;
  localparam int TAIL_BEATS = 12;
  localparam int FOLLOWER_KINDS = 8;
  localparam real PASS_START_MARGIN_NS = 1000.0;
  localparam real SKIP_CASE_LIMIT_NS = 40000.0;
  localparam int OVERLAP_FIRST_STOP = WINDOW_BEATS - 22;
  localparam int OVERLAP_LAST_STOP = WINDOW_BEATS - 17;
  localparam real OVERLAP_STALL_NS = 2000.0;
  localparam real OVERLAP_LIMIT_NS = 20000.0;

  // Design ports
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic source_valid = 1'b0;
  wire s_axis_tvalid = source_valid & noc_rst_n;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  // Run settings
  string test_name = "case";
  string case_name = "";
  string case_dir = "tests/cases";
  string ready_setting = "100";
  int seed = 1;
  int gap_percent = 0;
  int ready_percent = 100;
  bit ready_bursts = 1'b0;
  real core_period = 1.0;
  real noc_period = 1.25;
  real noc_phase = 0.0;
  real time_limit_us = 3000.0;
  bit trace = 1'b0;
  bit record_followers = 1'b0;

  // Seeded random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(1, 100) <= percent;
  endfunction

  // Fill ignored header bits from numbers of their own, so that the rest of the stimulus keeps its seed
  logic [31:0] noise_state = 32'h6A09_E667;

  function automatic logic [31:0] next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Randomize every header bit that the packet's type does not use
  function automatic logic [127:0] fill_ignored_bits(logic [127:0] header);
    logic [127:0] used;
    used = MASK_TYPE | MASK_LENGTH;
    case (header[7:0])
      PKT_REG_WRITE: used |= MASK_ARG0 | MASK_DATA;
      PKT_REG_READ, PKT_PLANE_LOAD: used |= MASK_ARG0;
      PKT_GEOMETRY: used |= MASK_LANE;
      PKT_PASS: used |= MASK_ARG0 | MASK_ARG1 | MASK_ARG2 | MASK_ARG3;
      default: ;
    endcase
    return (header & used) | ({next_noise(), next_noise(), next_noise(), next_noise()} & ~used);
  endfunction

  // Error reporting
  int errors = 0;
  bit finishing = 1'b0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // Choose between two texts. Verilator pads the literals of a ternary to one width.
  function automatic string pick(bit condition, string chosen, string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", now_ns(), message);
  endfunction

  // Print the first few of each kind of error, and count them all
  int error_kinds [string];

  function automatic void fail(string message, string kind = "");
    string key;
    key = pick(kind == "", message, kind);
    errors++;
    if (!error_kinds.exists(key)) begin
      error_kinds[key] = 0;
    end
    error_kinds[key]++;
    if (error_kinds[key] <= 3 && errors <= ERROR_PRINTS) begin
      $display("ERROR at %s: %s", now_ns(), message);
    end
  endfunction

  function automatic void report_errors();
    foreach (error_kinds[key]) begin
      $display("ERROR count %0d: %s", error_kinds[key], key);
    end
  endfunction

  // Reset pin history in clock edges
  int core_fall_edges = 0;
  int noc_fall_edges = 0;
  int core_rise_edges = 0;
  int core_fall_core_edges = 0;
  int noc_rise_edges = 0;
  bit core_release_bound = 1'b0;
  bit noc_release_bound = 1'b0;
  real core_toggle_time = 0.0;
  real noc_toggle_time = 0.0;

  // Count an edge before it is seen, so that every block at the edge reads the same counts
  function automatic void count_noc_edge();
    if (!core_rst_n && core_fall_edges < EDGE_COUNT_LIMIT) begin
      core_fall_edges++;
    end
    if (!noc_rst_n && noc_fall_edges < EDGE_COUNT_LIMIT) begin
      noc_fall_edges++;
    end
    if (noc_rst_n && noc_rise_edges < EDGE_COUNT_LIMIT) begin
      noc_rise_edges++;
    end
  endfunction

  function automatic void count_core_edge();
    if (core_rst_n && core_rise_edges < EDGE_COUNT_LIMIT) begin
      core_rise_edges++;
    end
    if (!core_rst_n && core_fall_core_edges < EDGE_COUNT_LIMIT) begin
      core_fall_core_edges++;
    end
  endfunction

  // Clocks
  task automatic start_clocks();
    noc_toggle_time = noc_phase;
    fork
      forever begin
        #(core_period / 2.0);
        if (!clk_core) begin
          count_core_edge();
        end
        clk_core = ~clk_core;
        core_toggle_time = $realtime;
      end
      begin
        #(noc_phase);
        forever begin
          #(noc_period / 2.0);
          if (!clk_noc) begin
            count_noc_edge();
          end
          clk_noc = ~clk_noc;
          noc_toggle_time = $realtime;
        end
      end
    join_none
  endtask

  function automatic real next_core_rise();
    return clk_core ? core_toggle_time + core_period : core_toggle_time + core_period / 2.0;
  endfunction

  function automatic bit near_clock_edge();
    real now;
    now = $realtime;
    return now - core_toggle_time < EDGE_CLEARANCE_NS || core_toggle_time + core_period / 2.0 - now < EDGE_CLEARANCE_NS
           || now - noc_toggle_time < EDGE_CLEARANCE_NS || noc_toggle_time + noc_period / 2.0 - now < EDGE_CLEARANCE_NS;
  endfunction

  // Whether a reset must hold s_axis_tready low at this clk_noc edge, and why
  function automatic bit input_reset_bound(output string reason);
    reason = "";
    if (!core_rst_n && core_fall_edges > RESET_WINDOW_EDGES) begin
      reason = $sformatf("at clk_noc edge %0d after core_rst_n fell", core_fall_edges);
    end else if (!noc_rst_n && noc_fall_edges > RESET_WINDOW_EDGES) begin
      reason = $sformatf("at clk_noc edge %0d after noc_rst_n fell", noc_fall_edges);
    end else if (core_rst_n && core_release_bound && core_rise_edges < SYNC_EDGES) begin
      reason = $sformatf("after clk_core edge %0d of the core_rst_n release, before the logic is out of reset",
                         core_rise_edges);
    end else if (noc_rst_n && noc_release_bound && noc_rise_edges <= SYNC_EDGES) begin
      reason = $sformatf("at clk_noc edge %0d after noc_rst_n rose, before the logic is out of reset", noc_rise_edges);
    end
    return reason != "";
  endfunction

  // Whether a noc reset must hold m_axis_tvalid low at this clk_noc edge, and why
  function automatic bit output_reset_bound(output string reason);
    reason = "";
    if (!noc_rst_n && noc_fall_edges > RESET_WINDOW_EDGES) begin
      reason = $sformatf("at clk_noc edge %0d after noc_rst_n fell", noc_fall_edges);
    end else if (noc_rst_n && noc_release_bound && noc_rise_edges <= SYNC_EDGES) begin
      reason = $sformatf("at clk_noc edge %0d after noc_rst_n rose, before the logic is out of reset", noc_rise_edges);
    end
    return reason != "";
  endfunction

  // Whether a transfer at this clk_noc edge falls before a core reset takes effect
  function automatic bit in_core_reset_window();
    return !core_rst_n && core_fall_edges >= 1 && core_fall_edges <= RESET_WINDOW_EDGES;
  endfunction

  // Case files
  logic [143:0] case_in [CASE_LINES];
  logic [143:0] case_out [CASE_LINES];
  int case_in_lines = 0;
  int case_out_lines = 0;
  int case_passes = 0;
  bit case_loaded = 1'b0;

  // Count the lines of a case file up to its end marker
  function automatic int case_length(bit output_file, string path);
    logic [143:0] line;
    logic [3:0] opcode;
    int beats;
    beats = 0;
    for (int i = 0; i < CASE_LINES; i++) begin
      line = output_file ? case_out[i] : case_in[i];
      opcode = line[143:140];
      if (opcode == CASE_END) begin
        if (beats == 0) begin
          fail({"case file has no beats: ", path});
          return -1;
        end
        return i;
      end
      if (line[143:136] == 8'hEE) begin
        fail({"case file has no end marker: ", path});
        return -1;
      end
      if (opcode == CASE_BEAT || (output_file && opcode == CASE_TIMED)) begin
        beats++;
      end else if (output_file || opcode != CASE_QUIET) begin
        fail($sformatf("case file %s line %0d has opcode %0h", path, i, opcode));
        return -1;
      end
    end
    fail({"case file is longer than the bench holds: ", path});
    return -1;
  endfunction

  // Load the case named by +case
  task automatic load_case();
    string in_path;
    string out_path;
    int handle;
    bit in_packet;
    logic [127:0] data;
    if (case_name == "") begin
      fail("the test needs +case=NAME");
      return;
    end
    in_path = {case_dir, "/top_", case_name, ".in.hex"};
    out_path = {case_dir, "/top_", case_name, ".out.hex"};
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", in_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", out_path});
      return;
    end
    $fclose(handle);

    // Fill with a marker that no case line holds, so a short file is seen
    for (int i = 0; i < CASE_LINES; i++) begin
      case_in[i] = {8'hEE, 136'h0};
      case_out[i] = {8'hEE, 136'h0};
    end
    $readmemh(in_path, case_in);
    $readmemh(out_path, case_out);
    case_in_lines = case_length(1'b0, in_path);
    case_out_lines = case_length(1'b1, out_path);
    if (case_in_lines < 0 || case_out_lines < 0) begin
      return;
    end

    // Count the pass commands
    in_packet = 1'b0;
    case_passes = 0;
    for (int i = 0; i < case_in_lines; i++) begin
      if (case_in[i][143:140] == CASE_BEAT) begin
        data = case_in[i][127:0];
        if (!in_packet && data[7:0] == PKT_PASS && data[31:16] == 16'd0 && case_in[i][136]) begin
          case_passes++;
        end
        in_packet = !case_in[i][136];
      end
    end
    case_loaded = 1'b1;
    note($sformatf("case %s: %0d input lines, %0d output lines, %0d passes", case_name, case_in_lines,
                   case_out_lines, case_passes));
  endtask

  // Traffic under construction
  send_beat_t send_queue[$];
  expect_beat_t expect_queue[2][$];
  int build_segment = 0;
  bit build_in_packet = 1'b0;

  // Queue one beat. Headers get random ignored bits unless the caller has set them.
  function automatic void put_beat(logic [127:0] data, bit last, bit bench, bit exact = 1'b0);
    send_beat_t beat;
    beat = '0;
    beat.data = (build_in_packet || exact) ? data : fill_ignored_bits(data);
    build_in_packet = !last;
    beat.last = last;
    beat.bench = bench;
    beat.segment = 16'(build_segment);
    send_queue.push_back(beat);
  endfunction

  function automatic void put_quiet(bit bench);
    send_beat_t beat;
    beat = '0;
    beat.quiet = 1'b1;
    beat.bench = bench;
    beat.segment = 16'(build_segment);
    send_queue.push_back(beat);
  endfunction

  function automatic void expect_beat(int queue, logic [127:0] data, logic [127:0] mask, bit last, rule_t rule,
                                      int rule_value);
    expect_beat_t beat;
    beat.segment = build_segment;
    beat.data = data;
    beat.mask = mask;
    beat.last = last;
    beat.rule = rule;
    beat.rule_value = rule_value;
    beat.optional = 1'b0;
    expect_queue[queue].push_back(beat);
  endfunction

  // Queue the loaded case, with a write that changes nothing after each geometry record. None goes before a
  // pass command, because some cases test a pass that follows its last record at once.
  function automatic void append_case();
    logic [143:0] line;
    bit in_packet;
    bit after_record;
    in_packet = 1'b0;
    after_record = 1'b0;
    for (int i = 0; i < case_in_lines; i++) begin
      line = case_in[i];
      if (!in_packet && after_record && !(line[143:140] == CASE_BEAT && line[7:0] == PKT_PASS)) begin
        send_inert_write();
      end
      if (!in_packet) begin
        after_record = 1'b0;
      end
      if (line[143:140] == CASE_QUIET) begin
        put_quiet(1'b0);
      end else begin
        if (!in_packet && line[7:0] == PKT_GEOMETRY) begin
          after_record = 1'b1;
        end
        put_beat(line[127:0], line[136], 1'b0);
        in_packet = !line[136];
      end
    end
    if (after_record) begin
      send_inert_write();
    end
    for (int i = 0; i < case_out_lines; i++) begin
      line = case_out[i];
      if (line[143:140] == CASE_TIMED) begin
        expect_beat(0, line[127:0], '0, line[136], RULE_BY_ADDRESS, 0);
      end else begin
        expect_beat(0, line[127:0], MASK_ALL, line[136], RULE_NONE, 0);
      end
    end
  endfunction

  // Generation model of the bench's own traffic
  int model_pass_count = 0;
  int model_bad = 0;
  logic [31:0] model_geometry [LANES][8];
  bit model_table [int];
  int model_next_plane = 0;
  int model_base = 0;
  bit model_pass_done = 1'b0;

  function automatic void reset_model();
    model_pass_count = 0;
    model_bad = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 8; field++) begin
        model_geometry[lane][field] = '0;
      end
    end
    model_table.delete();
    model_next_plane = 0;
    model_base = 0;
    model_pass_done = 1'b0;
  endfunction

  function automatic void count_model_bad();
    if (model_bad < 65535) begin
      model_bad++;
    end
  endfunction

  function automatic int field_width(int field);
    return field < 2 ? 16 : 24;
  endfunction

  // Build bench packets
  function automatic void send_write(logic [15:0] address, logic [31:0] value);
    int offset;
    put_beat(input_header(PKT_REG_WRITE, 2'd0, 16'd0, address, 16'd0, 16'd0, 5'd0, value), 1'b1, 1'b1);
    if (address == ADDR_CONTROL && value[0]) begin
      model_pass_count = 0;
      model_bad = 0;
    end
    offset = int'(address) - int'(ADDR_GEOMETRY);
    if (offset >= 0 && offset < 32 * LANES && offset % 4 == 0) begin
      model_geometry[offset / 32][(offset / 4) % 8] = value;
    end
  endfunction

  // Write to an unmapped address, one with bits 1:0 set, or a read-only register
  function automatic void send_inert_write();
    logic [15:0] addresses [12] = '{16'h2000, ADDR_UNMAPPED, 16'h0180, 16'h01FC, 16'h0101, 16'h013E, 16'h0019,
                                    ADDR_ID, ADDR_STATUS, ADDR_PASS_COUNT, ADDR_SLOTS, ADDR_ZLIMIT + 16'h8};
    put_beat(input_header(PKT_REG_WRITE, 2'd0, 16'd0, addresses[next_noise() % 12], 16'd0, 16'd0, 5'd0, next_noise()),
             1'b1, 1'b0);
  endfunction

  function automatic void expect_reply(logic [15:0] address, logic [31:0] value, logic [127:0] value_mask,
                                       rule_t rule, int rule_value);
    logic [127:0] header;
    header = '0;
    header[7:0] = PKT_REPLY;
    header[31:16] = 16'd1;
    header[47:32] = address;
    expect_beat(1, header, MASK_REPLY_HEADER, 1'b0, RULE_NONE, 0);
    expect_beat(1, {96'd0, value}, value_mask, 1'b0, rule, rule_value);
    expect_beat(1, trailer(1'b1, 16'd1), MASK_TRAILER, 1'b1, RULE_NONE, 0);
  endfunction

  function automatic void send_read(logic [15:0] address, logic [31:0] value, logic [127:0] value_mask);
    put_beat(input_header(PKT_REG_READ, 2'd0, 16'd0, address, 16'd0, 16'd0, 5'd0, 32'd0), 1'b1, 1'b1);
    expect_reply(address, value, value_mask, RULE_NONE, 0);
  endfunction

  function automatic void send_read_rule(logic [15:0] address, rule_t rule, int rule_value);
    put_beat(input_header(PKT_REG_READ, 2'd0, 16'd0, address, 16'd0, 16'd0, 5'd0, 32'd0), 1'b1, 1'b1);
    expect_reply(address, 32'd0, '0, rule, rule_value);
  endfunction

  function automatic void send_geometry(int lane, logic [255:0] fields);
    put_beat(input_header(PKT_GEOMETRY, 2'(lane), 16'(GEOMETRY_BEATS), 16'd0, 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
             1'b1);
    put_beat(fields[127:0], 1'b0, 1'b1);
    put_beat(fields[255:128], 1'b1, 1'b1);
    for (int field = 0; field < 8; field++) begin
      model_geometry[lane][field] = fields[32*field+:32];
    end
  endfunction

  function automatic void send_zero_geometry();
    for (int lane = 0; lane < LANES; lane++) begin
      send_geometry(lane, '0);
    end
  endfunction

  function automatic void send_plane(int plane);
    put_beat(input_header(PKT_PLANE_LOAD, 2'd0, 16'(PLANE_BEATS), 16'(plane), 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
             1'b1);
    for (int j = 0; j < PLANE_BEATS; j++) begin
      put_beat({next_random(), next_random(), next_random(), next_random()}, j == PLANE_BEATS - 1, 1'b1);
    end
    if (model_table.exists(plane)) begin
      count_model_bad();
    end else begin
      model_table[plane] = 1'b1;
    end
  endfunction

  function automatic void expect_empty_window(int lane, int sequence_number);
    expect_beat(0, empty_window_header(2'(lane), 16'(sequence_number), 1'b1, 1'b0), MASK_WINDOW_HEADER, 1'b0,
                RULE_NONE, 0);
    for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
      expect_beat(0, '0, MASK_ALL, 1'b0, RULE_NONE, 0);
    end
    expect_beat(0, trailer(1'b1, 16'(WINDOW_BEATS)), MASK_TRAILER, 1'b1, RULE_NONE, 0);
  endfunction

  // Send a pass on zero geometry, whose limits are empty in every lane, so its windows are zero
  function automatic void send_empty_pass(int base, int retire);
    int x0;
    int y0;
    x0 = random_range(-2000, 2000);
    y0 = random_range(-2000, 2000);
    send_empty_pass_at(x0, y0, base, retire);
  endfunction

  function automatic void send_empty_pass_at(int x0, int y0, int base, int retire);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 8; field++) begin
        if (model_geometry[lane][field] != '0) begin
          send_geometry(lane, '0);
          break;
        end
      end
    end
    put_beat(input_header(PKT_PASS, 2'd0, 16'd0, 16'(x0), 16'(y0), 16'(base), 5'(retire), 32'd0), 1'b1, 1'b1);
    model_pass_count = (model_pass_count + 1) % 65536;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_empty_window(lane, model_pass_count);
    end
    for (int plane = base; plane < base + retire; plane++) begin
      model_table.delete(plane);
    end
    model_pass_done = 1'b1;
  endfunction

  // Send one bad packet of the given kind
  function automatic void send_bad_packet(int kind);
    logic [7:0] unknown_types [5] = '{8'h00, 8'h06, 8'h7F, 8'h81, 8'hFF};
    int plane;

    // Fall back to an unknown type when no plane is loaded to repeat
    if (kind == 8 && !model_table.first(plane)) begin
      kind = 0;
    end
    case (kind)
      0: begin
        put_beat(input_header(unknown_types[random_range(0, 4)], 2'd0, 16'd0, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0),
                 1'b1, 1'b1);
      end
      1: begin
        put_beat(input_header(unknown_types[random_range(0, 4)], 2'd1, 16'd2, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0),
                 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
      2: begin
        put_beat(input_header(PKT_REG_WRITE, 2'd0, 16'd1, ADDR_GEOMETRY, 16'd0, 16'd0, 5'd0, 32'h1234), 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
      3: begin
        put_beat(input_header(PKT_GEOMETRY, 2'(random_range(0, 3)), 16'd2, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
                 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
      4: begin
        put_beat(input_header(PKT_GEOMETRY, 2'(random_range(0, 3)), 16'd2, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
                 1'b1);
        repeat (3) put_beat({4{next_random()}}, 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
      5: begin
        put_beat(input_header(PKT_PASS, 2'd0, 16'd0, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0), 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
      6: begin
        put_beat(input_header(PKT_PLANE_LOAD, 2'd0, 16'd127, 16'(model_next_plane), 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
                 1'b1);
        for (int j = 0; j < 127; j++) begin
          put_beat({4{next_random()}}, j == 126, 1'b1);
        end
      end
      7: begin
        put_beat(input_header(PKT_PLANE_LOAD, 2'd0, 16'd128, 16'(model_next_plane), 16'd0, 16'd0, 5'd0, 32'd0), 1'b0,
                 1'b1);
        for (int j = 0; j < 100; j++) begin
          put_beat({4{next_random()}}, j == 99, 1'b1);
        end
      end
      8: begin
        send_plane(plane);
        return;
      end
      default: begin
        put_beat(input_header(PKT_REG_READ, 2'd0, 16'd1, ADDR_ID, 16'd0, 16'd0, 5'd0, 32'd0), 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
      end
    endcase
    count_model_bad();
  endfunction

  // Read a register whose value the bench knows from the traffic so far
  function automatic void send_random_read();
    int lane;
    int field;
    case (random_range(0, 5))
      0: send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
      1: begin
        lane = random_range(0, LANES - 1);
        field = random_range(0, 7);
        send_read(16'(int'(ADDR_GEOMETRY) + 32 * lane + 4 * field), model_geometry[lane][field],
                  (128'd1 << field_width(field)) - 1);
      end
      2: send_read(ADDR_BAD_PACKETS, 32'(model_bad), 128'hFFFF);
      3: send_read(ADDR_CONTROL, 32'd0, MASK_VALUE);
      4: send_read(ADDR_UNMAPPED, 32'd0, MASK_VALUE);
      default: send_read_rule(ADDR_STATUS, RULE_BY_ADDRESS, 0);
    endcase
  endfunction

  // Write a register, in field range so that a read returns it
  function automatic void send_random_write();
    int lane;
    int field;
    logic [31:0] value;
    case (random_range(0, 3))
      0: send_write(ADDR_ID, next_random());
      1: send_write(ADDR_UNMAPPED, next_random());
      default: begin
        lane = random_range(0, LANES - 1);
        field = random_range(0, 7);
        value = next_random() & ((32'd1 << (field_width(field) - 1)) - 1);
        send_write(16'(int'(ADDR_GEOMETRY) + 32 * lane + 4 * field), value);
      end
    endcase
  endfunction

  // Read what is known once every output so far has arrived
  function automatic void send_quiet_reads();
    int lane;
    put_quiet(1'b1);
    send_read(ADDR_PASS_COUNT, 32'(model_pass_count), 128'hFFFF);
    send_read_rule(ADDR_SLOTS, RULE_SLOTS, model_table.size());
    send_read_rule(ADDR_PASS_CYCLES, RULE_BY_ADDRESS, 0);
    send_read_rule(ADDR_PASS_MAX, RULE_BY_ADDRESS, 0);
    if (model_pass_done) begin
      lane = random_range(0, LANES - 1);
      send_read(16'(int'(ADDR_ZLIMIT) + 4 * lane), 32'h50F, 128'h7FF);
      send_read(16'(int'(ADDR_CLIP) + 4 * lane), 32'd0, 128'hFFFF);
    end
  endfunction

  // Mix packets of every kind, keeping the slot table from filling up with no pass to free it
  function automatic void send_random_traffic(int packets);
    int pick;
    int retire;
    for (int i = 0; i < packets; i++) begin
      pick = random_range(0, 99);
      if (pick < 18) begin
        send_random_read();
      end else if (pick < 26) begin
        send_random_write();
      end else if (pick < 36) begin
        send_bad_packet(model_table.size() < PLANES ? random_range(0, 9) : random_range(0, 5));
      end else if (pick < 44) begin
        send_geometry(random_range(0, LANES - 1), '0);
      end else if (pick < 68) begin
        if (model_next_plane < model_base) begin
          model_next_plane = model_base;
        end
        if (model_table.size() < PLANES) begin
          send_plane(model_next_plane);
          model_next_plane++;
        end
      end else if (pick < 86) begin
        retire = random_range(0, 3);
        send_empty_pass(model_base, retire);
        model_base += retire;
      end else if (pick < 90) begin
        // Clear only once every pass has finished, since a later finish would count after the clear
        put_quiet(1'b1);
        send_write(ADDR_CONTROL, 32'd1);
      end else begin
        send_quiet_reads();
      end
    end
  endfunction

  // Input stream state
  int send_index = 0;
  bit input_in_packet = 1'b0;
  bit input_discarding = 1'b0;
  int input_packet_start = 0;
  logic [127:0] input_header_beat = '0;
  int input_payload_beats = 0;
  bit hold_new_packets = 1'b0;
  int packets_allowed = 0;
  int gap_cycles = 0;
  bit release_watch = 1'b0;
  int first_cycle_accesses = 0;
  bit accept_watch = 1'b0;
  int accept_watch_edges = 0;
  int accept_edges = -1;
  real last_accept_time = 0.0;
  real last_progress = 0.0;
  bit powered_up = 1'b0;
  int window_input_beats = 0;
  int window_reads = 0;

  // Core reset phase record: clk_noc edges after the fall with a beat presented or accepted
  bit phase_watch = 1'b0;
  int phase_presented = 0;
  int phase_accepted = 0;
  int phase_core_edges = 0;

  bit phase_after_release = 1'b0;
  logic [31:0] phase_values [int];

  function automatic void note_phase_write(logic [127:0] header);
    int offset;
    offset = int'(header[47:32]) - int'(ADDR_GEOMETRY);
    if (phase_after_release && core_rst_n && header[7:0] == PKT_REG_WRITE && offset >= 0 && offset < 4 * PHASE_WRITES) begin
      phase_values[offset / 4] = header[127:96];
    end
  endfunction

  function automatic void note_phase_edge(bit accepted);
    if (source_valid) begin
      phase_presented |= 1 << core_fall_edges;
    end
    if (accepted) begin
      phase_accepted |= 1 << core_fall_edges;
      phase_core_edges = core_fall_core_edges;
    end
  endfunction

  // Accepted traffic
  int packets_due [SEGMENTS][2];
  int packets_done [SEGMENTS][2];
  int passes_accepted = 0;
  int passes_since_clear = 0;
  int reads_accepted = 0;
  int bad_accepted = 0;
  int input_packets = 0;
  int input_cuts_by_noc = 0;
  bit accepted_planes [int];
  read_note_t read_notes[$];
  int drain_aborted_state = 0;
  real drain_aborted_from = 0.0;
  int pass_epoch = 0;
  int windows_in_epoch = 0;
  int noc_epoch = 0;

  function automatic int drain_status_now();
    if (drain_aborted_state == 1 && $realtime < drain_aborted_from) begin
      return 2;
    end
    return drain_aborted_state;
  endfunction

  function automatic bit quiet_reached(int segment);
    return packets_done[segment][0] >= packets_due[segment][0] && packets_done[segment][1] >= packets_due[segment][1];
  endfunction

  // Account for a packet whose last beat was accepted
  function automatic void finish_input_packet(send_beat_t last_beat);
    logic [7:0] kind;
    int length;
    int expected_length;
    int segment;
    int queue;
    int base;
    read_note_t read;
    kind = input_header_beat[7:0];
    length = int'(input_header_beat[31:16]);
    segment = int'(last_beat.segment);
    queue = last_beat.bench ? 1 : 0;
    input_packets++;
    case (kind)
      PKT_REG_WRITE, PKT_REG_READ, PKT_PASS: expected_length = 0;
      PKT_GEOMETRY: expected_length = GEOMETRY_BEATS;
      PKT_PLANE_LOAD: expected_length = PLANE_BEATS;
      default: expected_length = -1;
    endcase
    if (expected_length < 0 || length != expected_length || input_payload_beats != length) begin
      bad_accepted++;
      return;
    end
    case (kind)
      PKT_REG_READ: begin
        packets_due[segment][queue]++;
        read.segment = segment;
        read.address = input_header_beat[47:32];
        read.status_drain_aborted = drain_status_now();
        read.pass_epoch = pass_epoch;
        read.windows_in_epoch = windows_in_epoch;
        read.noc_epoch = noc_epoch;
        read.accepted_at = $realtime;
        read_notes.push_back(read);
        reads_accepted++;
      end
      PKT_PASS: begin
        packets_due[segment][0] += LANES;
        passes_accepted++;
        passes_since_clear++;
        base = int'(input_header_beat[79:64]);
        for (int plane = base; plane < base + int'(input_header_beat[84:80]); plane++) begin
          accepted_planes.delete(plane);
        end
        note($sformatf("pass command %0d accepted (base plane %0d, retire %0d)", passes_accepted, base,
                       input_header_beat[84:80]));
      end
      PKT_PLANE_LOAD: begin
        accepted_planes[int'(input_header_beat[47:32])] = 1'b1;
      end
      PKT_REG_WRITE: begin
        if (input_header_beat[47:32] == ADDR_CONTROL && input_header_beat[96]) begin
          pass_epoch++;
          windows_in_epoch = 0;
          passes_since_clear = 0;
          drain_aborted_state = 0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void note_input_beat(send_beat_t beat);
    if (trace && (!input_in_packet || beat.last)) begin
      note($sformatf("s_axis %s %032h%s", pick(input_in_packet, "tlast", "header"), beat.data,
                     pick(beat.discard, " (discarded)", "")));
    end
    if (!input_in_packet) begin
      input_in_packet = 1'b1;
      input_packet_start = send_index;
      input_header_beat = beat.data;
      input_payload_beats = 0;
      input_discarding = beat.discard;
      if (beat.discard && !in_core_reset_window()) begin
        fail("bench: a header presented across a core reset was taken after the reset took effect");
      end
    end else begin
      input_payload_beats++;
    end
    if (beat.last) begin
      input_in_packet = 1'b0;
      if (!input_discarding) begin
        finish_input_packet(beat);
      end else if (in_core_reset_window()) begin
        note_cut_read(beat);
      end
      input_discarding = 1'b0;
    end
  endfunction

  // A read taken before the core reset took effect may or may not be answered, so pair a reply if one comes
  function automatic void note_cut_read(send_beat_t last_beat);
    read_note_t read;
    if (input_header_beat[7:0] != PKT_REG_READ || input_header_beat[31:16] != 16'd0 || input_payload_beats != 0) begin
      return;
    end
    read.segment = int'(last_beat.segment);
    read.address = input_header_beat[47:32];
    read.status_drain_aborted = 2;
    read.pass_epoch = pass_epoch;
    read.windows_in_epoch = windows_in_epoch;
    read.noc_epoch = noc_epoch;
    read.accepted_at = $realtime;
    read_notes.push_back(read);
    window_reads++;
  endfunction

  // Give up the packet in progress, which the noc reset drops. A whole packet is sent again, a cut remainder is not.
  function automatic void abandon_input_packet();
    if (input_discarding || !input_in_packet) begin
      while (send_index < send_queue.size() && !send_queue[send_index].last) begin
        send_index++;
      end
      send_index++;
    end else begin
      send_index = input_packet_start;
      input_cuts_by_noc++;
    end
    input_in_packet = 1'b0;
    input_discarding = 1'b0;
  endfunction

  // Choose the next beat to present
  function automatic bit present_next(output logic [127:0] data, output logic last);
    data = '0;
    last = 1'b0;
    if (gap_cycles > 0) begin
      gap_cycles--;
      return 1'b0;
    end
    while (send_index < send_queue.size() && send_queue[send_index].quiet) begin
      if (!quiet_reached(int'(send_queue[send_index].segment))) begin
        return 1'b0;
      end
      send_index++;
    end
    if (send_index >= send_queue.size()) begin
      return 1'b0;
    end
    if (!input_in_packet && hold_new_packets) begin
      if (packets_allowed == 0) begin
        return 1'b0;
      end
    end
    data = send_queue[send_index].data;
    last = send_queue[send_index].last;
    return 1'b1;
  endfunction

  // Drive s_axis
  always @(posedge clk_noc) begin
    bit next_valid;
    bit accepted;
    logic [127:0] next_data;
    logic next_last;
    string reason;
    next_valid = source_valid;
    if (!noc_rst_n) begin
      next_valid = 1'b0;
      if (input_in_packet || (send_index < send_queue.size() && send_queue[send_index].discard)) begin
        abandon_input_packet();
      end
      gap_cycles = 0;
    end else begin
      accepted = source_valid && s_axis_tready;
      if (phase_watch && !core_rst_n && core_fall_edges <= RESET_WINDOW_EDGES) begin
        note_phase_edge(accepted);
      end
      if (accepted) begin
        if (input_reset_bound(reason)) begin
          fail({"s_axis accepted a beat ", reason}, "s_axis accepted a beat past the reset bound");
        end else if (in_core_reset_window()) begin
          window_input_beats++;
        end
        if (powered_up && !core_rst_n && core_fall_core_edges >= CORE_RESET_ENTRY_EDGES) begin
          fail($sformatf("s_axis accepted a beat %0d clk_core edges after core_rst_n fell, when the clk_core logic is in reset",
                         core_fall_core_edges), "s_axis accepted a beat while the clk_core logic is in reset");
        end
        if (!input_in_packet && hold_new_packets && packets_allowed > 0) begin
          packets_allowed--;
        end
        note_phase_write(send_queue[send_index].data);
        note_input_beat(send_queue[send_index]);
        send_index++;
        last_accept_time = $realtime;
        last_progress = $realtime;
        if (gap_percent > 0 && chance(gap_percent)) begin
          gap_cycles = random_range(1, 4);
        end
      end
      if (accept_watch) begin
        accept_watch_edges++;
        if (accepted) begin
          accept_edges = accept_watch_edges;
          accept_watch = 1'b0;
        end
      end
      if (!source_valid || accepted) begin
        next_valid = present_next(next_data, next_last);
        if (next_valid) begin
          s_axis_tdata <= next_data;
          s_axis_tlast <= next_last;
        end
      end
      if (release_watch) begin
        release_watch = 1'b0;
        if (next_valid) begin
          first_cycle_accesses++;
        end else begin
          fail("no s_axis beat was presented in the first cycle after the reset");
        end
      end
    end
    source_valid <= next_valid;
  end

  // Output checker state
  bit out_in_packet = 1'b0;
  int out_queue = -1;
  int out_packet_segment = 0;
  logic [7:0] out_kind = '0;
  int out_length = 0;
  int out_count = 0;
  logic [127:0] out_header = '0;
  read_note_t out_read;
  bit out_has_read = 1'b0;
  logic [31:0] out_value = '0;
  int out_segment = 0;
  int core_reset_segment = 0;
  real core_release_time = 0.0;
  bit out_stalled = 1'b0;
  logic [127:0] out_held_data = '0;
  logic out_held_last = 1'b0;
  bit out_valid_before = 1'b0;
  real previous_edge_time = 0.0;
  real beat_present_time = 0.0;
  real last_window_end = -1.0e9;
  int out_silent_cycles = 0;
  bit noc_reset_pending = 1'b0;
  bit noc_window_valid = 1'b0;
  int window_output_beats = 0;
  packet_record_t packet_log[$];

  // Output results
  int beats_checked = 0;
  int windows_checked = 0;
  int replies_checked = 0;
  int aborted_packets = 0;
  int noc_cut_packets = 0;
  int dropped_packets = 0;
  int timed_unchecked = 0;
  int limits_checked = 0;
  int status_checks [2] = '{0, 0};
  int pass_cycles_epoch = -1;
  int pass_cycles_seen = 0;
  int pass_max_value = -1;
  int pass_cycles_reads = 0;
  int last_pass_cycles = -1;

  // Slave ready control
  bit ready_force_low = 1'b0;
  bit ready_force_high = 1'b0;
  bit ready_stop_armed = 1'b0;
  int ready_stop_beats = 0;
  int ready_stop_lane = -1;
  int ready_stop_sequence = -1;
  int ready_burst_left = 0;
  bit ready_burst_value = 1'b1;

  function automatic bit next_ready();
    if (ready_stop_armed) begin
      if ((ready_stop_beats == 0 && !out_in_packet)
          || (out_in_packet && out_kind == PKT_WINDOW && 1 + out_count == ready_stop_beats
              && (ready_stop_lane < 0 || int'(out_header[9:8]) == ready_stop_lane)
              && (ready_stop_sequence < 0 || int'(out_header[47:32]) == ready_stop_sequence))) begin
        ready_force_low = 1'b1;
        ready_stop_armed = 1'b0;
      end
    end
    if (ready_force_low) begin
      return 1'b0;
    end
    if (ready_force_high) begin
      return 1'b1;
    end
    if (ready_bursts) begin
      if (ready_burst_left == 0) begin
        ready_burst_value = chance(50);
        ready_burst_left = ready_burst_value ? random_range(1, 24) : random_range(1, chance(10) ? 120 : 12);
      end
      ready_burst_left--;
      return ready_burst_value;
    end
    return chance(ready_percent);
  endfunction

  function automatic string packet_name();
    if (out_kind == PKT_REPLY) begin
      return $sformatf("reply 0x%04h", out_header[47:32]);
    end
    return $sformatf("window lane %0d sequence %0d", out_header[9:8], out_header[47:32]);
  endfunction

  // Drop the expected packet at the head of a queue
  function automatic void drop_expected_packet(int queue, bit lost_to_reset);
    expect_beat_t head;
    expect_beat_t beat;
    head = expect_queue[queue][0];
    while (expect_queue[queue].size() > 0) begin
      beat = expect_queue[queue].pop_front();
      if (beat.last) begin
        break;
      end
    end
    packets_done[head.segment][queue]++;
    dropped_packets++;
    if (head.data[7:0] == PKT_REPLY && read_notes.size() > 0) begin
      void'(read_notes.pop_front());
    end
    if (lost_to_reset && head.data[7:0] == PKT_WINDOW) begin
      drain_aborted_state = 1;
      drain_aborted_from = $realtime;
    end
    note($sformatf("expected %s 0x%04h was lost to the noc reset", pick(head.data[7:0] == PKT_WINDOW, "window", "reply"),
                   head.data[47:32]));
  endfunction

  // Drop what is left of a segment that a core reset ended
  function automatic void enter_segment(int segment);
    for (int queue = 0; queue < 2; queue++) begin
      while (expect_queue[queue].size() > 0 && expect_queue[queue][0].segment < segment) begin
        void'(expect_queue[queue].pop_front());
      end
    end
    while (read_notes.size() > 0 && read_notes[0].segment < segment) begin
      void'(read_notes.pop_front());
    end
    out_segment = segment;
  endfunction

  function automatic bit header_matches(expect_beat_t expected, logic [127:0] data);
    return ((data ^ expected.data) & expected.mask) == '0;
  endfunction

  function automatic int choose_queue(logic [127:0] data);
    if (data[7:0] != PKT_REPLY || expect_queue[1].size() == 0) begin
      return 0;
    end
    if (expect_queue[0].size() == 0 || header_matches(expect_queue[1][0], data)) begin
      return 1;
    end
    if (expect_queue[0][0].data[7:0] != PKT_REPLY) begin
      return 1;
    end
    return 0;
  endfunction

  // Judge a timed register value
  function automatic void check_timed_value(logic [31:0] value);
    int epoch;
    if (!out_has_read) begin
      fail("a timed reply value came with no register read accepted");
      return;
    end
    epoch = out_read.pass_epoch;
    if (epoch != pass_cycles_epoch) begin
      pass_cycles_epoch = epoch;
      pass_cycles_seen = 0;
    end
    case (out_read.address)
      ADDR_STATUS: begin
        if (out_read.status_drain_aborted == 2 || out_read.noc_epoch != noc_epoch) begin
          timed_unchecked++;
          note($sformatf("STATUS 0x%08h not judged: a noc reset may have set bit 4 around its read", value));
        end else if (int'(value[4]) != out_read.status_drain_aborted) begin
          fail($sformatf("STATUS 0x%08h has drain-aborted bit %0d, expected %0d", value, value[4],
                         out_read.status_drain_aborted));
        end else begin
          status_checks[value[4]]++;
        end
      end
      ADDR_PASS_CYCLES: begin
        pass_cycles_reads++;
        if (value > PASS_CYCLES_BOUND) begin
          fail($sformatf("PASS_CYCLES %0d is above the bound of %0d", value, PASS_CYCLES_BOUND));
        end
        // Before a window of this epoch arrived, PASS_CYCLES may still hold a pass from before the clear
        if (out_read.windows_in_epoch > 0 && int'(value) > pass_cycles_seen) begin
          pass_cycles_seen = int'(value);
        end
        last_pass_cycles = int'(value);
        note($sformatf("PASS_CYCLES read %0d", value));
      end
      ADDR_PASS_MAX: begin
        if (value > PASS_CYCLES_BOUND) begin
          fail($sformatf("PASS_MAX %0d is above the bound of %0d", value, PASS_CYCLES_BOUND));
        end
        if (int'(value) < pass_cycles_seen) begin
          fail($sformatf("PASS_MAX %0d is below a PASS_CYCLES of %0d read before it", value, pass_cycles_seen));
        end
        pass_max_value = int'(value);
        note($sformatf("PASS_MAX read %0d", value));
      end
      default: begin
        timed_unchecked++;
        note($sformatf("timed value 0x%08h of register 0x%04h not judged", value, out_read.address));
      end
    endcase
  endfunction

  function automatic void compare_beat(expect_beat_t expected, logic [127:0] data, logic last, string what);
    logic [127:0] limits_mask;
    beats_checked++;
    if (expected.last != last) begin
      fail($sformatf("%s, %s: tlast %0d, expected %0d", packet_name(), what, last, expected.last), "tlast differs from the expected beat");
    end

    // Judge a window's z-limits on their own, since a stale limit set shows here first
    limits_mask = '0;
    if (what == "header" && expected.data[7:0] == PKT_WINDOW) begin
      limits_mask = expected.mask & MASK_LIMITS;
    end
    if (((data ^ expected.data) & expected.mask & ~limits_mask) != '0) begin
      fail($sformatf("%s, %s: got %032h, expected %032h (mask %032h)", packet_name(), what, data, expected.data,
                     expected.mask), "output beat differs from the expected beat");
    end
    if (limits_mask == MASK_LIMITS) begin
      if (((data ^ expected.data) & limits_mask) != '0) begin
        fail($sformatf("%s: z-limits [%0d, %0d], the model gives [%0d, %0d]", packet_name(), data[71:68], data[75:72],
                       expected.data[71:68], expected.data[75:72]), "window z-limits differ from the model");
      end else begin
        limits_checked++;
      end
    end
    case (expected.rule)
      RULE_BY_ADDRESS: check_timed_value(data[31:0]);
      RULE_SLOTS: begin
        if (ones(data[15:0]) != expected.rule_value || ones(data[31:16]) != PLANES - expected.rule_value
            || (data[15:0] & data[31:16]) != '0) begin
          fail($sformatf("SLOTS 0x%08h, expected %0d complete and %0d free slots", data[31:0], expected.rule_value,
                         PLANES - expected.rule_value));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void record_packet(bit complete, bit aborted, bit noc_cut);
    packet_record_t record;
    record.segment = out_packet_segment;
    record.kind = out_kind;
    record.lane = int'(out_header[9:8]);
    record.word1 = int'(out_header[47:32]);
    record.data_beats = out_count;
    record.complete = complete;
    record.aborted = aborted;
    record.noc_cut = noc_cut;
    record.expected = out_queue >= 0;
    record.value = out_value;
    record.finished_at = $realtime;
    packet_log.push_back(record);
  endfunction

  function automatic void start_output_packet(logic [127:0] data, logic last);
    int queue;
    expect_beat_t expected;
    out_kind = data[7:0];
    out_length = int'(data[31:16]);
    out_header = data;
    out_count = 0;
    out_in_packet = 1'b1;
    out_has_read = 1'b0;
    out_value = '0;
    if (last) begin
      fail($sformatf("tlast on a header beat %032h", data));
    end
    if (!(out_kind == PKT_WINDOW && out_length == WINDOW_BEATS) && !(out_kind == PKT_REPLY && out_length == 1)) begin
      fail($sformatf("output header %032h is neither a window nor a reply header", data));
    end

    // Start the new segment once a header is presented after the core reset ends
    if (out_segment < core_reset_segment && beat_present_time >= core_release_time) begin
      enter_segment(core_reset_segment);
    end

    // Pass over packets that a noc reset may have lost
    queue = choose_queue(data);
    while (expect_queue[queue].size() > 0 && expect_queue[queue][0].optional
           && !header_matches(expect_queue[queue][0], data)) begin
      drop_expected_packet(queue, 1'b1);
    end
    if (expect_queue[queue].size() > 0 && expect_queue[queue][0].optional) begin
      expect_queue[queue][0].optional = 1'b0;
    end

    if (expect_queue[queue].size() == 0) begin
      fail($sformatf("unexpected output packet with header %032h", data));
      out_queue = -1;
      out_packet_segment = out_segment;
    end else begin
      out_queue = queue;
      expected = expect_queue[queue].pop_front();
      out_packet_segment = expected.segment;
      compare_beat(expected, data, last, "header");
    end

    // Pair a reply with its read
    if (out_kind == PKT_REPLY && out_queue >= 0) begin
      if (read_notes.size() == 0) begin
        fail($sformatf("reply 0x%04h with no register read accepted", data[47:32]));
      end else begin
        out_read = read_notes.pop_front();
        out_has_read = 1'b1;
        if (out_read.address != data[47:32]) begin
          fail($sformatf("reply for address 0x%04h, the next read was of 0x%04h", data[47:32], out_read.address));
        end
      end
    end
  endfunction

  function automatic void output_data_beat(logic [127:0] data);
    expect_beat_t expected;
    out_count++;
    if (out_count == 1) begin
      out_value = data[31:0];
    end
    if (out_count == out_length + 1) begin
      fail($sformatf("%s: data beat %0d beyond the header's length", packet_name(), out_count - 1));
    end
    if (out_queue < 0) begin
      return;
    end
    if (expect_queue[out_queue].size() == 0 || expect_queue[out_queue][0].last) begin
      if (out_count <= out_length) begin
        fail($sformatf("%s: data beat %0d where the trailer was expected", packet_name(), out_count - 1));
      end
      return;
    end
    expected = expect_queue[out_queue].pop_front();
    compare_beat(expected, data, 1'b0, $sformatf("data beat %0d", out_count - 1));
  endfunction

  function automatic void finish_output_packet(logic [127:0] data);
    bit complete;
    int count;
    expect_beat_t expected;
    complete = data[8];
    count = int'(data[31:16]);
    if (data[7:0] != PKT_TRAILER) begin
      fail($sformatf("%s: tlast beat %032h is not a trailer", packet_name(), data));
    end
    if (count != out_count) begin
      fail($sformatf("%s: trailer counts %0d data beats, %0d were sent", packet_name(), count, out_count));
    end
    if (complete) begin
      if (out_count != out_length) begin
        fail($sformatf("%s: complete trailer after %0d of %0d data beats", packet_name(), out_count, out_length));
      end
      if (out_queue >= 0) begin
        if (expect_queue[out_queue].size() > 0 && expect_queue[out_queue][0].last) begin
          expected = expect_queue[out_queue].pop_front();
          compare_beat(expected, data, 1'b1, "trailer");
        end else if (expect_queue[out_queue].size() > 0) begin
          fail($sformatf("%s: trailer before the expected data beats ended", packet_name()));
          drop_rest_of_packet(out_queue);
        end
      end
    end else begin
      aborted_packets++;
      if (!(out_queue >= 0 && out_packet_segment < core_reset_segment)) begin
        fail($sformatf("%s: aborted trailer with no core reset during the packet", packet_name()));
      end
      if (out_queue >= 0) begin
        drop_rest_of_packet(out_queue);
      end
    end
    if (out_queue >= 0) begin
      packets_done[out_packet_segment][out_queue]++;
    end
    if (out_kind == PKT_WINDOW) begin
      windows_checked++;
      windows_in_epoch++;
      last_window_end = $realtime;
    end else begin
      replies_checked++;
    end
    record_packet(complete, !complete, 1'b0);
    if (out_kind == PKT_WINDOW || !complete) begin
      note($sformatf("%s: %0d data beats, %s%s", packet_name(), out_count, pick(complete, "complete", "aborted"),
                     pick(out_kind == PKT_WINDOW, $sformatf(", z-limits [%0d, %0d]", out_header[71:68], out_header[75:72]),
                          "")));
    end
    out_in_packet = 1'b0;
  endfunction

  function automatic void drop_rest_of_packet(int queue);
    expect_beat_t beat;
    while (expect_queue[queue].size() > 0) begin
      beat = expect_queue[queue].pop_front();
      if (beat.last) begin
        break;
      end
    end
  endfunction

  function automatic void check_output_beat(logic [127:0] data, logic last);
    if (!out_in_packet) begin
      start_output_packet(data, last);
      if (last) begin
        out_in_packet = 1'b0;
      end
    end else if (last) begin
      finish_output_packet(data);
    end else begin
      output_data_beat(data);
    end
  endfunction

  // Mark what a noc reset may lose, once the cycles before it takes effect are over. The packet on m_axis is cut, a
  // window that the arbiter had begun is discarded, and replies already asked for may be dropped. A window cut at
  // any beat, its trailer included, sets the drain-aborted bit.
  function automatic void handle_noc_reset();
    bit next_window_optional;
    bit window_marked;
    int outstanding;
    int index;
    int seen;
    next_window_optional = out_valid_before || noc_window_valid || $realtime - last_window_end < RECENT_WINDOW_NS;
    if (out_in_packet) begin
      noc_cut_packets++;
      if (out_queue >= 0) begin
        drop_rest_of_packet(out_queue);
        packets_done[out_packet_segment][out_queue]++;
      end
      if (out_kind == PKT_WINDOW && core_rst_n && out_segment == core_reset_segment) begin
        drain_aborted_state = 1;
        drain_aborted_from = $realtime + RESET_NS + DRAIN_ABORT_SETTLE_NS;
        next_window_optional = out_count >= EARLY_CUT_BEATS;
      end
      record_packet(1'b0, 1'b0, 1'b1);
      note($sformatf("%s cut by the noc reset after %0d data beats", packet_name(), out_count));
      out_in_packet = 1'b0;
    end
    if (out_segment < core_reset_segment) begin
      return;
    end
    for (int queue = 0; queue < 2; queue++) begin
      outstanding = packets_due[out_segment][queue] - packets_done[out_segment][queue];
      index = 0;
      seen = 0;
      window_marked = 1'b0;
      while (index < expect_queue[queue].size() && seen < outstanding) begin
        if (expect_queue[queue][index].data[7:0] == PKT_REPLY) begin
          expect_queue[queue][index].optional = 1'b1;
        end else if (!window_marked) begin
          window_marked = 1'b1;
          if (next_window_optional) begin
            expect_queue[queue][index].optional = 1'b1;
          end
        end
        while (index < expect_queue[queue].size() && !expect_queue[queue][index].last) begin
          index++;
        end
        index++;
        seen++;
      end
    end
  endfunction

  // Give up on packets that may have been lost once the output has been quiet a while
  function automatic void settle_optional();
    for (int queue = 0; queue < 2; queue++) begin
      while (expect_queue[queue].size() > 0 && expect_queue[queue][0].optional) begin
        drop_expected_packet(queue, 1'b1);
      end
    end
  endfunction

  function automatic bit traffic_done();
    return send_index >= send_queue.size() && !input_in_packet && !source_valid && expect_queue[0].size() == 0
           && expect_queue[1].size() == 0 && !out_in_packet;
  endfunction

  // Check and take m_axis
  always @(posedge clk_noc) begin
    string reason;

    // Check both ports against the reset bounds
    if (powered_up && s_axis_tready && input_reset_bound(reason)) begin
      fail({"s_axis_tready is high ", reason}, "s_axis_tready is high past the reset bound");
    end
    if (powered_up && m_axis_tvalid && output_reset_bound(reason)) begin
      fail({"m_axis_tvalid is high ", reason}, "m_axis_tvalid is high past the reset bound");
    end

    // Beats that move before the noc reset takes effect are cut traffic, and are not compared
    if (!noc_rst_n) begin
      if (noc_fall_edges <= RESET_WINDOW_EDGES) begin
        noc_window_valid |= m_axis_tvalid;
        if (m_axis_tvalid && m_axis_tready) begin
          window_output_beats++;
        end
      end
      if (noc_reset_pending && noc_fall_edges >= RESET_WINDOW_EDGES) begin
        noc_reset_pending = 1'b0;
        handle_noc_reset();
      end
      out_stalled = 1'b0;
    end else begin
      if (noc_reset_pending) begin
        noc_reset_pending = 1'b0;
        handle_noc_reset();
      end
      if (out_stalled) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its beat was accepted");
        end else if (m_axis_tdata != out_held_data || m_axis_tlast != out_held_last) begin
          fail("m_axis beat changed before it was accepted");
        end
      end else if (m_axis_tvalid) begin
        beat_present_time = previous_edge_time;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (trace && (!out_in_packet || m_axis_tlast)) begin
          note($sformatf("m_axis %s %032h", pick(m_axis_tlast, "trailer", "header"), m_axis_tdata));
        end
        check_output_beat(m_axis_tdata, m_axis_tlast);
        last_progress = $realtime;
        out_silent_cycles = 0;
      end else if (m_axis_tvalid) begin
        out_silent_cycles = 0;
      end else begin
        out_silent_cycles++;
      end
      out_stalled = m_axis_tvalid && !m_axis_tready;
      out_held_data = m_axis_tdata;
      out_held_last = m_axis_tlast;
      out_valid_before = m_axis_tvalid;

      // Close the old segment once the output has gone quiet after a core reset
      if (out_segment < core_reset_segment && !out_in_packet && !m_axis_tvalid
          && $realtime > core_release_time + FLUSH_AFTER_RELEASE_NS) begin
        enter_segment(core_reset_segment);
      end
      if (out_silent_cycles == SETTLE_CYCLES && !out_in_packet) begin
        settle_optional();
      end
      m_axis_tready <= next_ready();
    end
    previous_edge_time = $realtime;

    // Stop a run that makes no progress
    if (!finishing && !traffic_done() && $realtime - last_progress > WATCHDOG_NS) begin
      fail($sformatf("watchdog: no beat moved for %0.0f ns (beat %0d of %0d to send, %0d and %0d beats expected, %s)",
                     WATCHDOG_NS, send_index, send_queue.size(), expect_queue[0].size(), expect_queue[1].size(),
                     pick(out_in_packet, {"inside ", packet_name()}, "between packets")));
      finish_run();
    end
    if (errors >= ERROR_STOP && !finishing) begin
      finish_run();
    end
  end

  // Hold rule on m_axis
  output_beat_held: assert property (@(posedge clk_noc) disable iff (!noc_rst_n)
                                     m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata)
                                                                         && $stable(m_axis_tlast))
    else $error("m_axis beat was not held until it was accepted");

  // Hold rule on s_axis, kept by the bench itself
  input_beat_held: assert property (@(posedge clk_noc) disable iff (!noc_rst_n)
                                    s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata)
                                                                        && $stable(s_axis_tlast))
    else $error("s_axis beat was not held until it was accepted");

  // End the run with its verdict
  function automatic void finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (beats_checked == 0) begin
      fail("no output beat was checked");
    end
    note($sformatf("summary: %0d packets sent, %0d output beats checked, %0d windows, %0d replies, %0d aborted, %0d cut by noc reset, %0d lost, %0d timed values not judged",
                   input_packets, beats_checked, windows_checked, replies_checked, aborted_packets, noc_cut_packets,
                   dropped_packets, timed_unchecked));
    note($sformatf("summary: %0d core resets, %0d noc resets, %0d first-cycle accesses, %0d PASS_CYCLES reads",
                   core_resets, noc_resets, first_cycle_accesses, pass_cycles_reads));
    note($sformatf("summary: %0d s_axis and %0d m_axis beats moved before a reset took effect, %0d of them reads",
                   window_input_beats, window_output_beats, window_reads));
    note($sformatf("summary: z-limits of %0d window headers matched the model", limits_checked));
    report_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // Waits
  task automatic wait_noc_cycles(int cycles);
    repeat (cycles) @(posedge clk_noc);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_traffic_done(string what);
    while (!traffic_done()) begin
      @(posedge clk_noc);
    end
    note({what, " done"});
  endtask

  // Fail once the limit has passed, so that a projector that stops for good ends the run at once
  task automatic wait_traffic_done_within(string what, real limit_ns, output bit done);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!traffic_done() && $realtime < deadline) begin
      @(posedge clk_noc);
    end
    done = traffic_done();
    if (done) begin
      note({what, " done"});
    end else begin
      fail($sformatf("%s not done within %0.1f us (beat %0d of %0d sent, %0d and %0d beats expected, %s)", what,
                     limit_ns / 1000.0, send_index, send_queue.size(), expect_queue[0].size(), expect_queue[1].size(),
                     pick(out_in_packet, {"inside ", packet_name()}, "between packets")));
    end
  endtask

  task automatic wait_input_idle();
    while (input_in_packet || source_valid) begin
      @(posedge clk_noc);
    end
  endtask

  // Stay clear of clock edges by a random part of a cycle
  task automatic random_delay();
    #(real'(random_range(50, 950)) / 1000.0);
  endtask

  task automatic wait_input_plane(int beats, output bit found);
    found = 1'b0;
    while (!found) begin
      @(posedge clk_noc);
      found = input_in_packet && !input_discarding && input_header_beat[7:0] == PKT_PLANE_LOAD
              && input_payload_beats >= beats;
      if (!found && send_index >= send_queue.size()) begin
        return;
      end
    end
  endtask

  task automatic wait_passes(int passes, output bit found);
    found = 1'b0;
    while (!found) begin
      @(posedge clk_noc);
      found = passes_accepted >= passes;
      if (!found && traffic_done()) begin
        return;
      end
    end
  endtask

  task automatic wait_window_beats(int beats, int lane, int sequence_number, output bit found);
    found = 1'b0;
    while (!found) begin
      @(posedge clk_noc);
      found = out_in_packet && out_kind == PKT_WINDOW && out_count >= beats && (lane < 0 || int'(out_header[9:8]) == lane)
              && (sequence_number < 0 || int'(out_header[47:32]) == sequence_number);
      if (!found && traffic_done()) begin
        return;
      end
    end
  endtask

  // Resets
  int core_resets = 0;
  int noc_resets = 0;

  // Drive the reset pins clear of clock edges, where the order of simulation events would decide the sampled value
  task automatic drive_resets(bit core, bit noc, logic level);
    while (near_clock_edge()) begin
      #(EDGE_CLEARANCE_NS);
    end
    if (core && core_rst_n != level) begin
      if (level) begin
        core_release_bound = core_fall_edges > RESET_WINDOW_EDGES;
        core_rise_edges = 0;
      end else begin
        core_fall_edges = 0;
        core_fall_core_edges = 0;
      end
      core_rst_n = level;
    end
    if (noc && noc_rst_n != level) begin
      if (level) begin
        noc_release_bound = noc_fall_edges > RESET_WINDOW_EDGES;
        noc_rise_edges = 0;
      end else begin
        noc_fall_edges = 0;
        noc_window_valid = 1'b0;
        noc_reset_pending = powered_up;
      end
      noc_rst_n = level;
    end
  endtask

  // Drop the traffic queued behind a core reset. The packet on s_axis is still sent to its tlast, since the beats
  // taken before the reset takes effect are cut traffic and the design discards a cut packet up to its tlast.
  function automatic void reset_input_stream();
    int cut;
    int last_index;
    cut = send_index;
    if (input_in_packet || source_valid) begin
      last_index = send_index;
      while (!send_queue[last_index].last) begin
        last_index++;
      end
      for (int i = send_index; i <= last_index; i++) begin
        send_queue[i].discard = 1'b1;
      end
      input_discarding = input_in_packet;
      cut = last_index + 1;
    end
    while (send_queue.size() > cut) begin
      void'(send_queue.pop_back());
    end
  endfunction

  function automatic void begin_core_reset();
    build_segment++;
    if (build_segment >= SEGMENTS) begin
      fail("bench: too many resets in one run");
      build_segment = SEGMENTS - 1;
    end
    core_reset_segment = build_segment;
    core_release_time = NEVER;
    drain_aborted_state = 0;
    pass_epoch++;
    windows_in_epoch = 0;
    passes_accepted = 0;
    passes_since_clear = 0;
    accepted_planes.delete();
    reset_model();
    reset_input_stream();
    hold_new_packets = 1'b1;
    packets_allowed = 0;
    core_resets++;
  endfunction

  task automatic assert_core_reset();
    random_delay();
    drive_resets(1'b1, 1'b0, 1'b0);
    begin_core_reset();
    note($sformatf("core_rst_n asserted%s", pick(input_discarding, " inside an input packet",
                                                 pick(source_valid, " with a header presented", ""))));
  endtask

  task automatic assert_noc_reset();
    random_delay();
    drive_resets(1'b0, 1'b1, 1'b0);
    noc_epoch++;
    noc_resets++;
    hold_new_packets = 1'b1;
    note("noc_rst_n asserted");
  endtask

  // Release, presenting the next beat in the first clk_noc cycle after
  task automatic release_resets(bit core, bit noc, bit watch_first_cycle);
    drive_resets(core, noc, 1'b1);
    if (core) begin
      core_release_time = $realtime;
    end
    hold_new_packets = 1'b0;
    packets_allowed = 0;
    gap_cycles = 0;
    release_watch = watch_first_cycle;
    note($sformatf("%s released", pick(core && noc, "both resets", pick(core, "core_rst_n", "noc_rst_n"))));
  endtask

  // Start both clocks with both resets asserted, then release them
  task automatic power_up();
    #(real'(RESET_NS) + real'(random_range(0, 9000)) / 1000.0);
    if (chance(50)) begin
      drive_resets(1'b1, 1'b0, 1'b1);
      #(real'(random_range(0, 5000)) / 1000.0);
      drive_resets(1'b0, 1'b1, 1'b1);
    end else begin
      drive_resets(1'b0, 1'b1, 1'b1);
      #(real'(random_range(0, 5000)) / 1000.0);
      drive_resets(1'b1, 1'b0, 1'b1);
    end
    core_release_time = $realtime;
    last_progress = $realtime;
    powered_up = 1'b1;
    note("out of power-up reset");
  endtask

  // Read the final counters and judge them
  task automatic final_reads();
    put_quiet(1'b1);
    send_read_rule(ADDR_PASS_CYCLES, RULE_BY_ADDRESS, 0);
    send_read_rule(ADDR_PASS_MAX, RULE_BY_ADDRESS, 0);
    send_read(ADDR_PASS_COUNT, 32'(passes_since_clear), 128'hFFFF);
    wait_traffic_done("final register reads");
  endtask

  task automatic check_silence();
    wait_noc_cycles(SILENCE_CYCLES);
    if (!traffic_done()) begin
      fail("traffic appeared after the run was complete");
    end
  endtask

  // Read STATUS between packets of the traffic and return its value
  task automatic probe_status(output logic [31:0] value, input bit judged = 1'b1);
    int log_size;
    send_beat_t probe;
    hold_new_packets = 1'b1;
    wait_input_idle();
    probe = '0;
    probe.bench = 1'b1;
    probe.segment = 16'(build_segment);
    probe.last = 1'b1;
    probe.data = fill_ignored_bits(input_header(PKT_REG_READ, 2'd0, 16'd0, ADDR_STATUS, 16'd0, 16'd0, 5'd0, 32'd0));
    send_queue.insert(send_index, probe);
    expect_reply(ADDR_STATUS, 32'd0, '0, judged ? RULE_BY_ADDRESS : RULE_NONE, 0);
    log_size = packet_log.size();
    packets_allowed = 1;
    value = '0;
    while (1) begin
      @(posedge clk_noc);
      for (int i = log_size; i < packet_log.size(); i++) begin
        if (packet_log[i].kind == PKT_REPLY && packet_log[i].word1 == int'(ADDR_STATUS)) begin
          value = packet_log[i].value;
          return;
        end
      end
    end
  endtask

  // Read every geometry word, which the core reset clears
  function automatic void send_cleared_geometry_reads();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < 8; field++) begin
        send_read(16'(int'(ADDR_GEOMETRY) + 32 * lane + 4 * field), 32'd0, MASK_VALUE);
      end
    end
  endfunction

  // Send a packet whose header names another view in bits 9:8, and model its effect
  function automatic string send_follower(int kind, int view, logic [1:0] lane_bits);
    logic [127:0] header;
    logic [15:0] address;
    string name;
    case (kind)
      0: begin
        header = input_header(PKT_REG_WRITE, 2'd0, 16'd0, 16'h2000, 16'd0, 16'd0, 5'd0, 32'd0);
        name = "a write to unmapped 0x2000";
      end
      1: begin
        header = fill_ignored_bits(input_header(8'h06, 2'd0, 16'd0, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0));
        name = "a bad packet of unknown type";
      end
      2: begin
        header = fill_ignored_bits(input_header(PKT_REG_WRITE, 2'd0, 16'd0, ADDR_ID, 16'd0, 16'd0, 5'd0, next_random()));
        name = "a write to read-only ID";
      end
      3: begin
        header = fill_ignored_bits(input_header(8'h00, 2'd0, 16'd2, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0));
        name = "a bad packet of three beats";
      end
      4: begin
        header = fill_ignored_bits(input_header(PKT_PLANE_LOAD, 2'd0, 16'(PLANE_BEATS), 16'(model_next_plane), 16'd0,
                                                16'd0, 5'd0, 32'd0));
        name = $sformatf("a load of plane %0d", model_next_plane);
      end
      5: begin
        address = 16'(int'(ADDR_GEOMETRY) + 32 * view + 4 * 7);
        header = fill_ignored_bits(input_header(PKT_REG_READ, 2'd0, 16'd0, address, 16'd0, 16'd0, 5'd0, 32'd0));
        name = $sformatf("a read of 0x%04h", address);
      end
      6: begin
        header = fill_ignored_bits(input_header(PKT_GEOMETRY, 2'd0, 16'd1, 16'd0, 16'd0, 16'd0, 5'd0, 32'd0));
        name = "a geometry record with a bad length";
      end
      default: begin
        address = 16'(int'(ADDR_GEOMETRY) + 32 * view + 4 * 3 + 1);
        header = fill_ignored_bits(input_header(PKT_REG_WRITE, 2'd0, 16'd0, address, 16'd0, 16'd0, 5'd0, next_random()));
        name = $sformatf("a write to unaligned 0x%04h", address);
      end
    endcase
    header[9:8] = lane_bits;
    put_beat(header, int'(header[31:16]) == 0, 1'b1, 1'b1);

    // Payload and effect
    case (kind)
      1: count_model_bad();
      3: begin
        put_beat({4{next_random()}}, 1'b0, 1'b1);
        put_beat({4{next_random()}}, 1'b1, 1'b1);
        count_model_bad();
      end
      4: begin
        for (int j = 0; j < PLANE_BEATS; j++) begin
          put_beat({next_random(), next_random(), next_random(), next_random()}, j == PLANE_BEATS - 1, 1'b1);
        end
        model_table[model_next_plane] = 1'b1;
        model_next_plane++;
      end
      5: expect_reply(address, model_geometry[view][7], MASK_VALUE, RULE_NONE, 0);
      6: begin
        put_beat({4{next_random()}}, 1'b1, 1'b1);
        count_model_bad();
      end
      default: ;
    endcase
    return name;
  endfunction

  // Geometry records of every view, each followed at once by a packet with other lane bits, then every geometry
  // word read back
  task automatic run_record_followers();
    int views [FOLLOWER_KINDS] = '{1, 2, 3, 0, 1, 2, 3, 1};
    int lane_bits [FOLLOWER_KINDS] = '{0, 0, 1, 3, 2, 3, 0, 3};
    logic [255:0] fields;
    int saved_gaps;
    string name;
    saved_gaps = gap_percent;
    gap_percent = 0;
    ready_force_high = 1'b1;
    for (int kind = 0; kind < FOLLOWER_KINDS; kind++) begin
      for (int field = 0; field < 8; field++) begin
        fields[32*field+:32] = 32'h1111_0000 * 32'(views[kind] + 1) + 32'(kind << 8) + 32'(field);
      end
      put_quiet(1'b1);
      send_geometry(views[kind], fields);
      name = send_follower(kind, views[kind], 2'(lane_bits[kind]));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int field = 0; field < 8; field++) begin
          send_read(16'(int'(ADDR_GEOMETRY) + 32 * lane + 4 * field), model_geometry[lane][field], MASK_VALUE);
        end
      end
      send_read(ADDR_BAD_PACKETS, 32'(model_bad), 128'hFFFF);
      wait_traffic_done($sformatf("geometry record of view %0d followed by %s with lane bits %0d, and its reads",
                                  views[kind], name, lane_bits[kind]));
    end
    gap_percent = saved_gaps;
    ready_force_high = 1'b0;
  endtask

  // Start from a cleared projector, as every case does
  task automatic clear_by_core_reset();
    assert_core_reset();
    send_cleared_geometry_reads();
    #(real'(RESET_NS));
    release_resets(1'b1, 1'b0, 1'b1);
    wait_traffic_done("geometry reads after the core reset");
  endtask

  // Split a list of case names joined by '+'
  function automatic void split_case_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Tests
  // Hold m_axis_tready low near the end of the first window, long enough to fill the output buffer and
  // FIFO with the rest of it and the start of the next lane's window
  int stall_lane = -1;
  int stall_log = 0;

  task automatic stall_across_lane_change();
    ready_stop_beats = WINDOW_BEATS - STALL_BEATS_LEFT + 1;
    ready_stop_armed = 1'b1;
    while (!ready_force_low) begin
      @(posedge clk_noc);
    end
    stall_lane = int'(out_header[9:8]);
    stall_log = packet_log.size();
    note($sformatf("m_axis_tready held low for %0d cycles after data beat %0d of window lane %0d", STALL_CYCLES,
                   out_count - 1, stall_lane));
    wait_noc_cycles(STALL_CYCLES);
    ready_force_low = 1'b0;
  endtask

  function automatic void check_stall();
    bit closed;
    bit followed;
    closed = 1'b0;
    followed = 1'b0;
    if (stall_lane < 0) begin
      fail("no window reached the stall point");
      return;
    end
    for (int i = stall_log; i < packet_log.size(); i++) begin
      if (packet_log[i].kind != PKT_WINDOW) begin
        continue;
      end
      if (!closed) begin
        closed = packet_log[i].lane == stall_lane && packet_log[i].complete;
      end else begin
        followed = packet_log[i].lane == (stall_lane + 1) % LANES && packet_log[i].complete;
        break;
      end
    end
    if (!closed || !followed) begin
      fail($sformatf("the stalled window of lane %0d and the next lane's window did not both arrive complete",
                     stall_lane));
    end else begin
      note($sformatf("windows of lanes %0d and %0d complete across the stall", stall_lane, (stall_lane + 1) % LANES));
    end
  endfunction

  // Pass time of each pass of the workload, read while the stream runs
  int sample_pass [$];
  int sample_cycles [$];
  real sample_drained [$];
  real steady_from = -1.0;
  real steady_to = -1.0;

  // Put bench register reads at the head of the stream, between packets
  task automatic insert_reads(logic [15:0] addresses [], output int log_size);
    send_beat_t read;
    hold_new_packets = 1'b1;
    wait_input_idle();
    log_size = packet_log.size();
    foreach (addresses[i]) begin
      read = '0;
      read.bench = 1'b1;
      read.segment = 16'(build_segment);
      read.last = 1'b1;
      read.data = fill_ignored_bits(input_header(PKT_REG_READ, 2'd0, 16'd0, addresses[i], 16'd0, 16'd0, 5'd0, 32'd0));
      send_queue.insert(send_index + i, read);
      if (addresses[i] == ADDR_PASS_CYCLES) begin
        expect_reply(addresses[i], 32'd0, '0, RULE_BY_ADDRESS, 0);
      end else begin
        expect_reply(addresses[i], 32'd0, '0, RULE_NONE, 0);
      end
    end
    packets_allowed = addresses.size();
    while (packets_allowed > 0) begin
      @(posedge clk_noc);
    end
    hold_new_packets = 1'b0;
  endtask

  // Wait for the replies to reads put in by insert_reads, in order
  task automatic wait_replies(int log_size, logic [15:0] addresses [], output logic [31:0] values []);
    int found;
    values = new[addresses.size()];
    found = 0;
    while (found < addresses.size()) begin
      @(posedge clk_noc);
      for (int i = log_size; i < packet_log.size() && found < addresses.size(); i++) begin
        if (packet_log[i].kind == PKT_REPLY && packet_log[i].word1 == int'(addresses[found])) begin
          values[found] = packet_log[i].value;
          found++;
          log_size = i + 1;
        end
      end
    end
  endtask

  // Read PASS_CYCLES between two reads of PASS_COUNT once each pass's four windows have left. The next pass
  // takes over 8,000 cycles, so both counts name the pass just drained.
  task automatic sample_pass_times();
    logic [15:0] addresses [] = '{ADDR_PASS_COUNT, ADDR_PASS_CYCLES, ADDR_PASS_COUNT};
    logic [31:0] values [];
    int scanned;
    int drained;
    int sequence_number;
    int log_size;
    real period;
    scanned = 0;
    drained = 0;
    while (drained < case_passes) begin
      @(posedge clk_noc);
      if (scanned >= packet_log.size()) begin
        continue;
      end
      scanned++;
      if (packet_log[scanned - 1].kind != PKT_WINDOW || packet_log[scanned - 1].lane != LANES - 1
          || !packet_log[scanned - 1].complete) begin
        continue;
      end
      drained++;
      sequence_number = packet_log[scanned - 1].word1;
      sample_drained.push_back(packet_log[scanned - 1].finished_at);
      if (drained == 1) begin
        steady_from = packet_log[scanned - 1].finished_at;
      end
      steady_to = packet_log[scanned - 1].finished_at;

      // Leave the last pass to the final reads
      if (drained == case_passes) begin
        break;
      end
      insert_reads(addresses, log_size);
      wait_replies(log_size, addresses, values);
      if (values[0] != values[2]) begin
        fail($sformatf("bench: a pass ended between the reads that follow pass %0d", sequence_number));
      end else if (int'(values[0][15:0]) != sequence_number) begin
        fail($sformatf("PASS_COUNT %0d read after the windows of pass %0d, before the next pass could end",
                       values[0][15:0], sequence_number));
      end else begin
        sample_pass.push_back(sequence_number);
        sample_cycles.push_back(int'(values[1]));
        if (drained == 1) begin
          note($sformatf("pass %0d: PASS_CYCLES %0d", sequence_number, values[1]));
        end else begin
          period = sample_drained[drained - 1] - sample_drained[drained - 2];
          note($sformatf("pass %0d: PASS_CYCLES %0d, windows done %0.1f ns after the previous pass's", sequence_number,
                         values[1], period));
        end
      end
    end
  endtask

  // Print the pass times and the span in which the workload is steady
  function automatic void report_pass_times();
    int low;
    int high;
    real period_low;
    real period_high;
    real period;
    if (sample_pass.size() != case_passes - 1) begin
      fail($sformatf("pass time read for %0d of the first %0d passes", sample_pass.size(), case_passes - 1));
      return;
    end
    sample_pass.push_back(case_passes);
    sample_cycles.push_back(last_pass_cycles);
    low = sample_cycles[sample_cycles.size() / 2];
    high = low;
    period_low = NEVER;
    period_high = 0.0;
    for (int i = sample_cycles.size() / 2; i < sample_cycles.size(); i++) begin
      low = sample_cycles[i] < low ? sample_cycles[i] : low;
      high = sample_cycles[i] > high ? sample_cycles[i] : high;
      if (i > 0) begin
        period = sample_drained[i] - sample_drained[i - 1];
        period_low = period < period_low ? period : period_low;
        period_high = period > period_high ? period : period_high;
      end
    end
    for (int i = 0; i < sample_pass.size(); i++) begin
      $display("PASS_TIME pass %0d cycles %0d windows_done_ns %0.1f", sample_pass[i], sample_cycles[i], sample_drained[i]);
    end
    note($sformatf("second half of the workload (passes %0d to %0d): PASS_CYCLES %0d to %0d, pass period %0.1f to %0.1f ns",
                   sample_pass[sample_cycles.size() / 2], case_passes, low, high, period_low, period_high));
    $display("FIGURE steady_from_ns %0.0f", steady_from);
    $display("FIGURE steady_to_ns %0.0f", steady_to);
  endfunction

  task automatic run_case();
    string names[$];
    split_case_names(case_name, names);
    if (record_followers) begin
      run_record_followers();
      clear_by_core_reset();
    end
    if (test_name == "backpressure") begin
      fork
        stall_across_lane_change();
      join_none
    end
    foreach (names[i]) begin
      if (i > 0) begin
        clear_by_core_reset();
      end
      case_name = names[i];
      load_case();
      if (!case_loaded) begin
        return;
      end
      case_loaded = 1'b0;
      append_case();
      if (test_name == "workload") begin
        fork
          sample_pass_times();
        join_none
      end
      wait_traffic_done({"case ", case_name});
      final_reads();
    end
    check_silence();
    if (test_name == "backpressure") begin
      check_stall();
    end
    if (test_name == "workload") begin
      if (pass_max_value <= 0) begin
        fail("PASS_MAX was not read, or no pass finished");
      end else begin
        report_pass_times();
        $display("FIGURE pass_cycles %0d", pass_max_value);
        $display("FIGURE voxels_per_cycle %0d", VOXELS_PER_CYCLE);
        if (pass_max_value > PASS_CYCLES_BOUND) begin
          fail($sformatf("pass_cycles %0d is above %0d", pass_max_value, PASS_CYCLES_BOUND));
        end
      end
    end
  endtask

  task automatic run_core_reset();
    bit found;
    bit running;
    logic [31:0] status;
    int aborted_before;
    load_case();
    if (!case_loaded) begin
      return;
    end
    append_case();

    // Cut an input packet
    wait_input_plane(random_range(9, 100), found);
    if (!found) begin
      fail("the case has no plane load to cut");
      return;
    end
    assert_core_reset();
    if (!input_discarding) begin
      fail("bench: the plane load was not in progress at the reset");
    end
    send_read(ADDR_BAD_PACKETS, 32'd0, 128'hFFFF);
    send_read(ADDR_SLOTS, 32'hFFFF_0000, MASK_VALUE);
    append_case();
    #(real'(RESET_NS));
    release_resets(1'b1, 1'b0, 1'b1);

    // Reset in mid-pass, seen running by STATUS just before
    running = 1'b0;
    for (int pass = 1; pass <= case_passes && !running; pass++) begin
      wait_passes(pass, found);
      if (!found) begin
        break;
      end
      wait_core_cycles(random_range(20, 200));
      for (int probe = 0; probe < 40 && !running; probe++) begin
        probe_status(status);
        running = status[0];
        if (!running && !status[1]) begin
          break;
        end
        if (!running) begin
          wait_core_cycles(random_range(100, 400));
        end
      end
      if (!running) begin
        hold_new_packets = 1'b0;
      end
    end
    if (!running) begin
      fail("no pass of the case was seen running by STATUS, so no mid-pass reset was made");
      return;
    end
    note($sformatf("STATUS 0x%08h shows a pass running", status));
    assert_core_reset();
    send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
    send_cleared_geometry_reads();
    append_case();
    #(real'(RESET_NS));
    release_resets(1'b1, 1'b0, 1'b1);

    // Reset while a window drains
    wait_passes(1, found);
    hold_new_packets = 1'b1;
    wait_window_beats(random_range(1, EARLY_CUT_BEATS - 1), -1, -1, found);
    if (!found) begin
      fail("no window drained to cut");
      return;
    end
    wait_input_idle();
    aborted_before = aborted_packets;
    assert_core_reset();
    send_read_rule(ADDR_STATUS, RULE_BY_ADDRESS, 0);
    append_case();
    #(real'(RESET_NS));
    release_resets(1'b1, 1'b0, 1'b1);
    while (out_in_packet && out_packet_segment < core_reset_segment) begin
      @(posedge clk_noc);
    end
    if (aborted_packets == aborted_before) begin
      fail("the window cut by the core reset did not end with an aborted trailer");
    end

    // Normal results afterwards
    wait_traffic_done({"case ", case_name, " after three core resets"});
    final_reads();
    check_silence();
    if (first_cycle_accesses < 3) begin
      fail("an access in the first cycle after a reset was missed");
    end
  endtask

  task automatic run_noc_reset();
    bit found;
    int resets;
    int mark;
    load_case();
    if (!case_loaded) begin
      return;
    end
    append_case();
    resets = 0;
    for (int iteration = 0; iteration < 2; iteration++) begin
      mark = input_packets;
      while (input_packets == mark && send_index < send_queue.size()) begin
        @(posedge clk_noc);
      end
      wait_input_plane(random_range(9, 100), found);
      if (!found) begin
        break;
      end
      assert_noc_reset();
      #(real'(RESET_NS));
      release_resets(1'b0, 1'b1, 1'b1);
      resets++;
    end
    if (resets == 0) begin
      fail("the case has no plane load to cut");
      return;
    end
    wait_traffic_done({"case ", case_name, " across noc resets"});
    final_reads();
    check_silence();
    if (input_cuts_by_noc < resets) begin
      fail("a noc reset did not cut an input packet");
    end
    if (first_cycle_accesses < resets) begin
      fail("an access in the first cycle after a reset was missed");
    end
  endtask

  // STATUS bits 19:8 that the expected windows of one pass give
  function automatic logic [31:0] expected_pass_flags(int sequence_number);
    logic [31:0] flags;
    logic [127:0] data;
    bit in_packet;
    int lane;
    flags = '0;
    in_packet = 1'b0;
    foreach (expect_queue[0][i]) begin
      data = expect_queue[0][i].data;
      if (!in_packet && data[7:0] == PKT_WINDOW && int'(data[47:32]) == sequence_number) begin
        lane = int'(data[9:8]);
        flags[8 + lane] = data[64];
        flags[12 + lane] = data[65];
        flags[16 + lane] = data[66];
      end
      in_packet = !expect_queue[0][i].last;
    end
    return flags;
  endfunction

  // Stop m_axis_tready once some data beats of a window have moved, so that the next beat waits on m_axis
  task automatic hold_window(int lane, int sequence_number, int data_beats, output bit found);
    ready_stop_lane = lane;
    ready_stop_sequence = sequence_number;
    ready_stop_beats = data_beats + 1;
    ready_stop_armed = 1'b1;
    found = 1'b0;
    while (!found && !traffic_done()) begin
      @(posedge clk_noc);
      found = ready_force_low && m_axis_tvalid;
    end
    ready_stop_armed = 1'b0;
    ready_stop_lane = -1;
    ready_stop_sequence = -1;
    if (found) begin
      note($sformatf("%s of window lane %0d sequence %0d held on m_axis after %0d data beats",
                     pick(m_axis_tlast, "trailer", "data beat"), lane, sequence_number, out_count));
    end else begin
      fail($sformatf("window lane %0d sequence %0d did not come to hold", lane, sequence_number));
    end
  endtask

  // Read STATUS with m_axis_tready high and compare the bits in mask
  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ready_force_high = 1'b1;
    probe_status(value, 1'b0);
    hold_new_packets = 1'b0;
    ready_force_high = 1'b0;
    if (((value ^ expected) & mask) != '0) begin
      fail($sformatf("STATUS 0x%08h %s, expected 0x%08h in bits 0x%08h", value, what, expected, mask));
    end else begin
      note($sformatf("STATUS 0x%08h %s", value, what));
    end
  endtask

  // Reset clk_noc alone for the minimum time, and read STATUS a while after the release
  task automatic noc_reset_then_status(logic [31:0] expected, logic [31:0] mask, string what);
    assert_noc_reset();
    #(real'(RESET_NS));
    release_resets(1'b0, 1'b1, 1'b0);
    ready_force_low = 1'b0;
    ready_force_high = 1'b1;
    #(RELEASE_TO_STATUS_NS);
    check_status(expected, mask, $sformatf("%0.0f ns after the release, %s", RELEASE_TO_STATUS_NS, what));
  endtask

  task automatic clear_drain_aborted(logic [31:0] flags);
    send_write(ADDR_CONTROL, 32'd1);
    wait_traffic_done("CONTROL clear");
    check_status(STATUS_IDLE | flags, '1, "after the CONTROL clear");
  endtask

  task automatic run_drain_reset();
    bit found;
    int lane;
    int cut_before;
    int table_planes [$];
    int base;
    int sequence_number;
    logic [31:0] flags;
    load_case();
    if (!case_loaded) begin
      return;
    end
    if (case_passes == 0) begin
      fail("the case has no pass to drain");
      return;
    end
    append_case();

    // Cut a window of the last pass, whose later windows must still arrive
    lane = random_range(0, LANES - 2);
    wait_passes(case_passes, found);
    if (found) begin
      wait_window_beats(random_range(64, 400), lane, passes_since_clear % 65536, found);
    end
    if (!found) begin
      fail("no window of the last pass to cut");
      return;
    end
    cut_before = noc_cut_packets;
    assert_noc_reset();
    #(real'(RESET_NS));
    release_resets(1'b0, 1'b1, 1'b0);
    wait_traffic_done({"case ", case_name, " with a window discarded"});
    if (noc_cut_packets != cut_before + 1) begin
      fail("the noc reset did not cut the window");
    end

    // STATUS bit 4 is set, and CONTROL clears it
    put_quiet(1'b1);
    send_read_rule(ADDR_STATUS, RULE_BY_ADDRESS, 0);
    send_write(ADDR_CONTROL, 32'd1);
    send_read_rule(ADDR_STATUS, RULE_BY_ADDRESS, 0);
    wait_traffic_done("drain-aborted status");
    if (status_checks[1] == 0 || status_checks[0] == 0) begin
      fail("STATUS bit 4 was not seen set and then cleared");
    end

    // Free every slot on empty passes, then run the case again to show the discarded window was cleared
    send_zero_geometry();
    foreach (accepted_planes[plane]) begin
      table_planes.push_back(plane);
    end
    while (table_planes.size() > 0) begin
      base = table_planes[0];
      send_empty_pass(base, PLANES);
      while (table_planes.size() > 0 && table_planes[0] < base + PLANES) begin
        void'(table_planes.pop_front());
      end
    end
    put_quiet(1'b1);
    send_write(ADDR_CONTROL, 32'd1);
    send_read(ADDR_PASS_COUNT, 32'd0, 128'hFFFF);
    send_read_rule(ADDR_SLOTS, RULE_SLOTS, 0);
    wait_traffic_done("slot clean-up");

    // Hold the trailer of the last window of the case's last pass, and reset clk_noc while it waits
    sequence_number = (passes_since_clear + case_passes) % 65536;
    append_case();
    flags = expected_pass_flags(sequence_number);
    hold_window(LANES - 1, sequence_number, WINDOW_BEATS, found);
    if (!found) begin
      return;
    end
    cut_before = noc_cut_packets;
    #(HOLD_TO_RESET_NS);
    noc_reset_then_status(STATUS_IDLE | STATUS_DRAIN_ABORTED | flags, '1, "with the last trailer cut");
    wait_traffic_done({"case ", case_name, " again"});
    if (noc_cut_packets != cut_before + 1) begin
      fail("the noc reset did not cut the held window");
    end
    clear_drain_aborted(flags);

    // The same on empty passes with the trailer of lanes 0 to 2 held, and with the last beats of lane 3 still in
    // the output path, then with every window gone well before the reset
    send_zero_geometry();
    model_pass_count = passes_since_clear % 65536;
    for (int held = 0; held <= LANES; held++) begin
      send_empty_pass(0, 0);
      flags = expected_pass_flags(model_pass_count);
      if (held < LANES) begin
        hold_window(held, model_pass_count, held < LANES - 1 ? WINDOW_BEATS : WINDOW_BEATS - TAIL_BEATS, found);
        if (!found) begin
          return;
        end
        #(HOLD_TO_RESET_NS);
        noc_reset_then_status(STATUS_DRAIN_ABORTED | flags, STATUS_DRAIN_ABORTED | STATUS_PASS_FLAGS,
                              $sformatf("with window lane %0d cut after %0d data beats", held, out_count));
        wait_traffic_done($sformatf("windows after the cut of lane %0d", held));
        check_status(STATUS_IDLE | STATUS_DRAIN_ABORTED | flags, '1, "once the windows have drained");
        clear_drain_aborted(flags);
      end else begin
        wait_traffic_done("windows of an empty pass");
        #(QUIET_TO_RESET_NS);
        noc_reset_then_status(STATUS_IDLE | flags, '1, $sformatf("with every window sent %0.0f ns before the reset",
                                                                  QUIET_TO_RESET_NS));
      end
    end
    final_reads();
    check_silence();
  endtask

  task automatic run_both_reset();
    int skew;
    for (int iteration = 0; iteration < 3; iteration++) begin
      // Load each plane after a bad load of it, since a bad load leaves the plane out of the table and its slot free
      send_zero_geometry();
      repeat (4) begin
        send_bad_packet(7);
        send_plane(model_next_plane);
        send_bad_packet(6);
        send_bad_packet(8);
        model_next_plane++;
      end
      put_quiet(1'b1);
      send_read(ADDR_BAD_PACKETS, 32'(model_bad), 128'hFFFF);
      send_read_rule(ADDR_SLOTS, RULE_SLOTS, model_table.size());

      // Random traffic for a random time
      send_random_traffic(random_range(20, 60));
      wait_core_cycles(random_range(300, 6000));

      // Assert both resets, apart by a few ns in two of the three
      skew = random_range(100, 4000);
      random_delay();
      if (iteration == 1) begin
        drive_resets(1'b1, 1'b0, 1'b0);
        begin_core_reset();
        #(real'(skew) / 1000.0);
        drive_resets(1'b0, 1'b1, 1'b0);
      end else if (iteration == 2) begin
        drive_resets(1'b0, 1'b1, 1'b0);
        #(real'(skew) / 1000.0);
        drive_resets(1'b1, 1'b0, 1'b0);
        begin_core_reset();
      end else begin
        drive_resets(1'b1, 1'b1, 1'b0);
        begin_core_reset();
      end
      noc_epoch++;
      noc_resets++;
      note($sformatf("both resets asserted (order %0d)", iteration));

      // Fresh traffic, presented in the first cycle after the later release
      send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
      send_read(ADDR_BAD_PACKETS, 32'd0, 128'hFFFF);
      send_read(ADDR_SLOTS, 32'hFFFF_0000, MASK_VALUE);
      send_read(ADDR_PASS_COUNT, 32'd0, 128'hFFFF);
      send_read_rule(ADDR_STATUS, RULE_BY_ADDRESS, 0);
      #(real'(RESET_NS));
      if (iteration == 1) begin
        release_resets(1'b1, 1'b0, 1'b0);
        #(real'(skew) / 1000.0);
        accept_watch_edges = 0;
        accept_edges = -1;
        accept_watch = 1'b1;
        release_resets(1'b0, 1'b1, 1'b1);
      end else begin
        if (iteration == 2) begin
          #(real'(skew) / 1000.0);
        end
        accept_watch_edges = 0;
        accept_edges = -1;
        accept_watch = 1'b1;
        release_resets(1'b1, 1'b1, 1'b1);
      end
      wait_noc_cycles(4 * RELEASE_TO_ACCEPT_CYCLES);
      if (accept_edges < 0 || accept_edges > RELEASE_TO_ACCEPT_CYCLES) begin
        fail($sformatf("the first beat after both resets was not accepted within %0d clk_noc cycles",
                       RELEASE_TO_ACCEPT_CYCLES));
      end else begin
        note($sformatf("first beat after both resets accepted %0d clk_noc cycles after the later release",
                       accept_edges));
      end
      accept_watch = 1'b0;
      wait_traffic_done("reads after both resets");
    end
    if (case_name != "") begin
      load_case();
      if (!case_loaded) begin
        return;
      end
      append_case();
      wait_traffic_done({"case ", case_name, " after both resets"});
    end
    final_reads();
    check_silence();
  endtask

  // Classify how the reply of an interrupted read ended
  function automatic string reply_outcome(int log_start, int segment, logic [15:0] address, output int kind);
    for (int i = log_start; i < packet_log.size(); i++) begin
      if (packet_log[i].kind == PKT_REPLY && packet_log[i].word1 == int'(address) && packet_log[i].segment == segment) begin
        if (packet_log[i].noc_cut) begin
          kind = 2;
          return $sformatf("cut after %0d data beats", packet_log[i].data_beats);
        end
        if (packet_log[i].aborted) begin
          kind = 2;
          return $sformatf("aborted after %0d data beats", packet_log[i].data_beats);
        end
        kind = 1;
        return "complete";
      end
    end
    kind = 0;
    return "none";
  endfunction

  task automatic run_reset_sweep();
    real start;
    int round_trip;
    int log_start;
    int segment;
    int reads_before;
    int outcome;
    int outcomes [2][3];
    string text;
    for (int domain = 0; domain < 2; domain++) begin
      for (int kind = 0; kind < 3; kind++) begin
        outcomes[domain][kind] = 0;
      end
    end

    // Measure the register read round trip
    send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
    wait_traffic_done("first read");
    log_start = packet_log.size();
    reads_before = reads_accepted;
    send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
    while (reads_accepted == reads_before) begin
      @(posedge clk_noc);
    end
    start = last_accept_time;
    wait_traffic_done("timed read");
    round_trip = int'((packet_log[packet_log.size() - 1].finished_at - start) / core_period) + 4;
    note($sformatf("register read round trip within %0d clk_core cycles", round_trip));

    // Assert each reset in each clk_core cycle of the round trip
    for (int domain = 0; domain < 2; domain++) begin
      for (int offset = 0; offset <= round_trip; offset++) begin
        log_start = packet_log.size();
        segment = build_segment;
        reads_before = reads_accepted;
        send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
        while (reads_accepted == reads_before) begin
          @(posedge clk_noc);
        end
        repeat (offset) @(posedge clk_core);
        if (domain == 0) begin
          assert_core_reset();
          send_read(ADDR_PASS_COUNT, 32'd0, 128'hFFFF);
          #(real'(RESET_NS));
          release_resets(1'b1, 1'b0, 1'b1);
        end else begin
          assert_noc_reset();
          send_read(ADDR_BAD_PACKETS, 32'(model_bad), 128'hFFFF);
          #(real'(RESET_NS));
          release_resets(1'b0, 1'b1, 1'b1);
        end
        wait_traffic_done("read after the reset");
        text = reply_outcome(log_start, segment, ADDR_ID, outcome);
        outcomes[domain][outcome]++;
        note($sformatf("%s reset %0d clk_core cycles after the read was accepted: reply %s", pick(domain == 0, "core", "noc"),
                       offset, text));
        if (offset == 0 && outcome != 0) begin
          fail("a reset in the cycle of the read left its reply");
        end
        if (offset == round_trip && outcome != 1) begin
          fail("a reset after the round trip cut the reply");
        end
      end
    end
    note($sformatf("sweep outcomes, core: %0d none, %0d complete, %0d cut; noc: %0d none, %0d complete, %0d cut",
                   outcomes[0][0], outcomes[0][1], outcomes[0][2], outcomes[1][0], outcomes[1][1], outcomes[1][2]));
    run_reset_phase();
    final_reads();
    check_silence();
  endtask

  // Cut a stream of one-beat writes with a core reset that falls just after a clk_noc edge and just before a
  // clk_core edge, the phase in which the clk_noc side sees it last relative to the clk_core logic
  task automatic run_reset_phase();
    int accepted_before;
    real gap;
    string accepted_edges;
    repeat (PHASE_WRITES) send_write(ADDR_UNMAPPED, next_random());
    phase_after_release = 1'b0;
    phase_values.delete();
    accepted_before = input_packets;
    while (input_packets < accepted_before + 8) begin
      @(posedge clk_noc);
    end

    // Fall 0.02 ns after a clk_noc edge that a clk_core edge follows within 0.3 ns
    gap = 0.0;
    while (!(gap > 3.0 * EDGE_CLEARANCE_NS && gap < PHASE_GAP_NS)) begin
      @(posedge clk_noc);
      gap = next_core_rise() - $realtime;
    end
    #(2.0 * EDGE_CLEARANCE_NS);
    phase_presented = 0;
    phase_accepted = 0;
    phase_core_edges = 0;
    phase_watch = 1'b1;
    drive_resets(1'b1, 1'b0, 1'b0);
    begin_core_reset();
    note($sformatf("core_rst_n asserted %0.3f ns after a clk_noc edge and %0.3f ns before a clk_core edge",
                   2.0 * EDGE_CLEARANCE_NS, gap - 2.0 * EDGE_CLEARANCE_NS));

    // Keep one-beat writes to different geometry words presented while the reset takes effect
    for (int i = 0; i < PHASE_WRITES; i++) begin
      send_write(ADDR_GEOMETRY + 16'(4 * i), 32'(i + 1));
    end
    hold_new_packets = 1'b0;
    #(real'(RESET_NS));
    phase_watch = 1'b0;
    phase_after_release = 1'b1;
    release_resets(1'b1, 1'b0, 1'b1);
    wait_traffic_done("one-beat writes across the phased core reset");

    // A beat was presented at every edge up to the bound, and none was taken once the clk_core logic was in reset
    accepted_edges = "";
    for (int edge_number = 1; edge_number <= RESET_WINDOW_EDGES; edge_number++) begin
      if (!phase_presented[edge_number]) begin
        fail($sformatf("bench: no write presented at clk_noc edge %0d after the fall", edge_number));
      end
      if (phase_accepted[edge_number]) begin
        accepted_edges = {accepted_edges, $sformatf(" %0d", edge_number)};
      end
    end
    note($sformatf("writes accepted at clk_noc edges%s after the fall, the last with %0d clk_core edges passed; the clk_core logic enters reset at edge %0d",
                   pick(accepted_edges == "", " (none)", accepted_edges), phase_core_edges, CORE_RESET_ENTRY_EDGES));
    // A write taken before the reset is cleared by it, so only the words written after the release hold a value
    note($sformatf("%0d of %0d geometry words written after the release", phase_values.size(), PHASE_WRITES));
    for (int i = 0; i < PHASE_WRITES; i++) begin
      send_read(ADDR_GEOMETRY + 16'(4 * i), phase_values.exists(i) ? phase_values[i] : 32'd0, MASK_VALUE);
    end
    send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
    send_read(ADDR_BAD_PACKETS, 32'd0, 128'hFFFF);
    wait_traffic_done("reads after the phased core reset");
  endtask

  task automatic run_hold_reset();
    int cuts [4] = '{0, 255, 511, 512};
    int segment;
    int log_start;
    bit closed;
    for (int i = 0; i < 4; i++) begin
      // An empty pass gives four windows quickly
      send_zero_geometry();
      send_empty_pass(0, 0);
      while (expect_queue[1].size() > 0) begin
        @(posedge clk_noc);
      end
      ready_stop_beats = cuts[i];
      ready_stop_armed = 1'b1;
      while (!(ready_force_low && m_axis_tvalid)) begin
        @(posedge clk_noc);
        if (traffic_done()) begin
          fail("no window came to hold");
          return;
        end
      end
      wait_noc_cycles(random_range(1, 8));
      wait_input_idle();

      // Core reset while the beat waits for tready
      segment = build_segment;
      log_start = packet_log.size();
      assert_core_reset();
      send_read(ADDR_ID, ID_VALUE, MASK_VALUE);
      send_read(ADDR_SLOTS, 32'hFFFF_0000, MASK_VALUE);
      #(real'(RESET_NS));
      release_resets(1'b1, 1'b0, 1'b1);
      wait_noc_cycles(random_range(4, 30));
      ready_force_low = 1'b0;

      // The held beat moves, then an aborted trailer counts it
      closed = 1'b0;
      while (!closed) begin
        @(posedge clk_noc);
        for (int j = log_start; j < packet_log.size(); j++) begin
          if (packet_log[j].segment == segment && packet_log[j].kind == PKT_WINDOW) begin
            closed = 1'b1;
            if (!packet_log[j].aborted || packet_log[j].data_beats != cuts[i] || packet_log[j].lane != 0) begin
              fail($sformatf("held window lane %0d closed %s after %0d data beats, expected aborted after %0d",
                             packet_log[j].lane, pick(packet_log[j].aborted, "aborted", "complete"),
                             packet_log[j].data_beats, cuts[i]));
            end else begin
              note($sformatf("window held across the core reset closed aborted after %0d data beats", cuts[i]));
            end
          end
        end
      end
      wait_traffic_done("reads after the held reset");
    end
    if (case_name != "") begin
      load_case();
      if (!case_loaded) begin
        return;
      end
      append_case();
      wait_traffic_done({"case ", case_name, " after the held resets"});
    end
    final_reads();
    check_silence();
  endtask

  // Packets from the head of the stream up to and including its given pass command, or -1
  function automatic int packets_through_pass(int passes);
    int packets;
    bit in_packet;
    packets = 0;
    in_packet = 1'b0;
    for (int i = send_index; i < send_queue.size(); i++) begin
      if (send_queue[i].quiet) begin
        continue;
      end
      if (!in_packet) begin
        packets++;
        if (send_queue[i].data[7:0] == PKT_PASS) begin
          passes--;
          if (passes == 0) begin
            return packets;
          end
        end
      end
      in_packet = !send_queue[i].last;
    end
    return -1;
  endfunction

  // Index of the next header in the stream that writes the given register, or -1
  function automatic int next_write_index(logic [15:0] address);
    bit in_packet;
    in_packet = 1'b0;
    for (int i = send_index; i < send_queue.size(); i++) begin
      if (send_queue[i].quiet) begin
        continue;
      end
      if (!in_packet && send_queue[i].data[7:0] == PKT_REG_WRITE && send_queue[i].data[47:32] == address) begin
        return i;
      end
      in_packet = !send_queue[i].last;
    end
    return -1;
  endfunction

  // Let the stream run up to and including its given pass command ahead, and hold it there
  function automatic bit hold_after_pass(int passes);
    int packets;
    packets = packets_through_pass(passes);
    if (packets < 0) begin
      fail($sformatf("bench: the stream holds fewer than %0d pass commands", passes));
      return 1'b0;
    end
    hold_new_packets = 1'b1;
    packets_allowed = packets;
    return 1'b1;
  endfunction

  task automatic wait_held();
    while (packets_allowed > 0 || input_in_packet || source_valid) begin
      @(posedge clk_noc);
    end
  endtask

  // Read STATUS once the limiter is done for the waiting pass, whose group 0 planes are held back
  task automatic check_waiting_status(int pass);
    real wait_ns;
    wait_ns = real'(LIMITER_CYCLES) * core_period + PASS_START_MARGIN_NS;
    note($sformatf("pass %0d waits for the planes of its skipped group 0, STATUS read in %0.0f ns", pass, wait_ns));
    #(wait_ns);
    check_status(STATUS_WAITING | STATUS_IDLE, '1,
                 $sformatf("with pass %0d waiting for the planes of its skipped group 0", pass));
  endtask

  // The case's passes skip groups 0 and 1. Passes 1 and 3 find planes B+4 to B+15 loaded and wait for B to B+3,
  // and pass 2 holds a write of view 0's row centre behind its group 0 planes B and B+1.
  task automatic run_skip_start();
    logic [15:0] address;
    int write_index;
    int log_size;
    real planes_done;
    real limit_ns;
    bit replied;
    bit done;
    load_case();
    if (!case_loaded) begin
      return;
    end
    if (case_passes != 3) begin
      fail($sformatf("bench: case %s has %0d passes, the test needs 3", case_name, case_passes));
      return;
    end
    append_case();

    // Pass 1 waits with the stream held behind its command
    if (!hold_after_pass(1)) begin
      return;
    end
    wait_held();
    check_waiting_status(1);

    // Pass 2 starts on planes B and B+1, and then takes the write that it held. The write and the ID read behind it
    // can enter the input FIFO while the decoder holds them, so the reply to that read is what shows the start.
    if (!hold_after_pass(2)) begin
      return;
    end
    address = ADDR_GEOMETRY + 16'(4 * 6);
    write_index = next_write_index(address);
    if (write_index < 0) begin
      fail($sformatf("bench: case %s has no write to 0x%04h", case_name, address));
      return;
    end
    while (send_index < write_index) begin
      @(posedge clk_noc);
    end
    planes_done = $realtime;
    log_size = packet_log.size();
    limit_ns = real'(LIMITER_CYCLES) * core_period + PASS_START_MARGIN_NS;
    replied = 1'b0;
    while (!replied && $realtime - planes_done < limit_ns) begin
      @(posedge clk_noc);
      for (int i = log_size; i < packet_log.size(); i++) begin
        replied |= packet_log[i].kind == PKT_REPLY && packet_log[i].word1 == int'(ADDR_ID);
      end
    end
    if (!replied) begin
      fail($sformatf("no reply to the ID read behind the write to 0x%04h within %0.0f ns of the group 0 planes of pass 2, so pass 2 did not start and the write was not taken",
                     address, limit_ns));
      return;
    end
    note($sformatf("reply to the ID read behind the write held by pass 2 came %0.1f ns after its group 0 planes",
                   $realtime - planes_done));

    // Pass 3 waits as pass 1 did, on the written geometry
    wait_held();
    check_waiting_status(3);
    wait_traffic_done_within({"case ", case_name}, SKIP_CASE_LIMIT_NS, done);
    if (!done) begin
      return;
    end
    final_reads();
    check_silence();
  endtask

  // Windows logged from log_start, against the held window followed by two whole passes in lane order
  function automatic void check_window_order(int log_start, int sequence_number);
    string seen;
    string expected;
    seen = "";
    expected = $sformatf(" %0d.%0d", sequence_number, LANES - 1);
    for (int k = 0; k < 2 * LANES; k++) begin
      expected = {expected, $sformatf(" %0d.%0d", (sequence_number + 1 + k / LANES) % 65536, k % LANES)};
    end
    for (int i = log_start; i < packet_log.size(); i++) begin
      if (packet_log[i].kind == PKT_WINDOW) begin
        seen = {seen, $sformatf(" %0d.%0d", packet_log[i].word1, packet_log[i].lane), pick(packet_log[i].complete, "", "(cut)")};
      end
    end
    if (seen != expected) begin
      fail($sformatf("windows after the stall, as pass.lane:%s, expected%s", seen, expected));
    end else begin
      note($sformatf("windows after the stall, as pass.lane:%s", seen));
    end
  endfunction

  // Two empty passes back to back, the second ending while the first one's last trailer waits on m_axis. That
  // happens only when the last data beats exactly fill the output buffer and FIFO behind the beats that the clk_noc
  // side holds, so the stop point steps over a range of clk_noc depths.
  task automatic run_drain_overlap();
    int x0;
    int y0;
    int base;
    int first;
    int log_start;
    bit found;
    bit done;
    x0 = random_range(-2000, 2000);
    y0 = random_range(-2000, 2000);
    base = random_range(0, 65536 - PLANES);
    send_zero_geometry();
    for (int stop = OVERLAP_FIRST_STOP; stop <= OVERLAP_LAST_STOP; stop++) begin
      first = (model_pass_count + 1) % 65536;
      send_empty_pass_at(x0, y0, base, 0);
      send_empty_pass_at(x0, y0, base, 0);

      // Stop m_axis near the end of the first pass's lane 3 window, long enough for the second to end behind it
      hold_window(LANES - 1, first, stop, found);
      if (!found) begin
        return;
      end
      log_start = packet_log.size();
      #(OVERLAP_STALL_NS);
      ready_force_low = 1'b0;
      note($sformatf("m_axis_tready high again after %0.0f ns", OVERLAP_STALL_NS));

      // Send a third pass, which starts only once the second one's windows have all drained
      send_empty_pass_at(x0, y0, base, 0);
      wait_traffic_done_within($sformatf("windows of passes %0d to %0d", first, first + 2), OVERLAP_LIMIT_NS, done);
      check_window_order(log_start, first);
      if (!done) begin
        return;
      end
    end
    final_reads();
    check_silence();
  endtask

  // Main sequence
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    trace = $test$plusargs("trace");
    record_followers = $test$plusargs("records");
    if ($value$plusargs("ready=%s", ready_setting)) begin
      if (ready_setting == "bursts") begin
        ready_bursts = 1'b1;
      end else begin
        ready_percent = ready_setting.atoi();
      end
    end
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = (32'(seed) * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    noise_state = (32'(seed) * 32'h85EB_CA6B) ^ 32'h6A09_E667;
    if (noise_state == '0) begin
      noise_state = 32'h1;
    end
    noc_phase = real'(random_range(0, 1249)) / 1000.0;
    note($sformatf("test %s, case %s, seed %0d, clk_core %0.3f ns, clk_noc %0.3f ns at phase %0.3f ns, gaps %0d%%, ready %s",
                   test_name, pick(case_name == "", "none", case_name), seed, core_period, noc_period, noc_phase,
                   gap_percent, pick(ready_bursts, "in random bursts", $sformatf("%0d%%", ready_percent))));
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      packets_due[segment] = '{0, 0};
      packets_done[segment] = '{0, 0};
    end
    reset_model();
    start_clocks();
    fork
      begin
        #(time_limit_us * 1000.0);
        fail($sformatf("time limit of %0.0f us reached", time_limit_us));
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "case", "workload", "backpressure": run_case();
      "core_reset": run_core_reset();
      "noc_reset": run_noc_reset();
      "drain_reset": run_drain_reset();
      "both_reset": run_both_reset();
      "reset_sweep": run_reset_sweep();
      "hold_reset": run_hold_reset();
      "skip_start": run_skip_start();
      "drain_overlap": run_drain_overlap();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
