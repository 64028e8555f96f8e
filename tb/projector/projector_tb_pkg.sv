// Projector testbench definitions
package projector_tb_pkg;

  import proj_pkg::*;

  // Case file opcodes
  localparam logic [3:0] CASE_BEAT = 4'h0;
  localparam logic [3:0] CASE_QUIET = 4'h1;
  localparam logic [3:0] CASE_TIMED = 4'h3;
  localparam logic [3:0] CASE_END = 4'hF;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_BAD_PACKETS = 16'h0008;
  localparam logic [15:0] ADDR_PASS_CYCLES = 16'h000C;
  localparam logic [15:0] ADDR_PASS_MAX = 16'h0010;
  localparam logic [15:0] ADDR_PASS_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;
  localparam logic [15:0] ADDR_SLOTS = 16'h001C;
  localparam logic [15:0] ADDR_ZLIMIT = 16'h0020;
  localparam logic [15:0] ADDR_CLIP = 16'h0030;
  localparam logic [15:0] ADDR_GEOMETRY = 16'h0100;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h5052_4A31;

  // STATUS bits
  localparam logic [31:0] STATUS_WAITING = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;
  localparam logic [31:0] STATUS_DRAIN_ABORTED = 32'h10;
  localparam logic [31:0] STATUS_PASS_FLAGS = 32'hF_FF00;

  // Stated bounds
  localparam int PASS_CYCLES_BOUND = 9216 * 2 / VOXELS_PER_CYCLE;
  localparam int LIMITER_CYCLES = 3530;
  localparam int RESET_NS = 24;
  localparam int SYNC_EDGES = 3;
  localparam int RESET_WINDOW_EDGES = SYNC_EDGES + 1;
  localparam int CORE_RESET_HOLD_EDGES = 4;
  localparam int CORE_RESET_ENTRY_EDGES = SYNC_EDGES + CORE_RESET_HOLD_EDGES + 1;
  localparam int RELEASE_TO_ACCEPT_CYCLES = 8;

  // Packet lengths
  localparam int PLANE_BEATS = 128;
  localparam int GEOMETRY_BEATS = 2;

  // Header field masks
  localparam logic [127:0] MASK_TYPE = 128'hFF;
  localparam logic [127:0] MASK_LANE = 128'h300;
  localparam logic [127:0] MASK_LENGTH = 128'hFFFF_0000;
  localparam logic [127:0] MASK_WORD1 = 128'hFFFF_0000_0000;
  localparam logic [127:0] MASK_ARG0 = MASK_WORD1;
  localparam logic [127:0] MASK_ARG1 = 128'hFFFF << 48;
  localparam logic [127:0] MASK_ARG2 = 128'hFFFF << 64;
  localparam logic [127:0] MASK_ARG3 = 128'h1F << 80;
  localparam logic [127:0] MASK_DATA = 128'hFFFF_FFFF << 96;
  localparam logic [127:0] MASK_WINDOW_FLAGS = 128'hFF7 << 64;
  localparam logic [127:0] MASK_CLIP = 128'hFFFF << 48;
  localparam logic [127:0] MASK_LIMITS = 128'hFF << 68;
  localparam logic [127:0] MASK_REPLY_HEADER = MASK_TYPE | MASK_LENGTH | MASK_WORD1;
  localparam logic [127:0] MASK_WINDOW_HEADER = MASK_REPLY_HEADER | MASK_LANE | MASK_CLIP | MASK_WINDOW_FLAGS;
  localparam logic [127:0] MASK_TRAILER = MASK_TYPE | 128'h100 | MASK_LENGTH;
  localparam logic [127:0] MASK_VALUE = 128'hFFFF_FFFF;
  localparam logic [127:0] MASK_ALL = '1;

  // Reply value rules
  typedef enum int {
    RULE_NONE,
    RULE_BY_ADDRESS,
    RULE_SLOTS
  } rule_t;

  // One beat to send, or a wait-for-quiet marker
  typedef struct packed {
    logic         quiet;
    logic         discard;
    logic         bench;
    logic [15:0]  segment;
    logic         last;
    logic [127:0] data;
  } send_beat_t;

  // One expected output beat
  typedef struct {
    int           segment;
    logic [127:0] data;
    logic [127:0] mask;
    logic         last;
    rule_t        rule;
    int           rule_value;
    bit           optional;
  } expect_beat_t;

  // One register read as accepted on s_axis
  typedef struct {
    int          segment;
    logic [15:0] address;
    int          status_drain_aborted;
    int          pass_epoch;
    int          windows_in_epoch;
    int          noc_epoch;
    realtime     accepted_at;
  } read_note_t;

  // One output packet as received
  typedef struct {
    int          segment;
    logic [7:0]  kind;
    int          lane;
    int          word1;
    int          data_beats;
    bit          complete;
    bit          aborted;
    bit          noc_cut;
    bit          expected;
    logic [31:0] value;
    realtime     finished_at;
  } packet_record_t;

  // Build an input header
  function automatic logic [127:0] input_header(logic [7:0] kind, logic [1:0] lane, logic [15:0] length,
                                                logic [15:0] arg0, logic [15:0] arg1, logic [15:0] arg2,
                                                logic [4:0] arg3, logic [31:0] value);
    logic [127:0] header;
    header = '0;
    header[7:0] = kind;
    header[9:8] = lane;
    header[31:16] = length;
    header[47:32] = arg0;
    header[63:48] = arg1;
    header[79:64] = arg2;
    header[84:80] = arg3;
    header[127:96] = value;
    return header;
  endfunction

  // Build the expected header of a window with empty limits
  function automatic logic [127:0] empty_window_header(logic [1:0] lane, logic [15:0] sequence_number,
                                                       bit geometry_error, bit row_span);
    logic [127:0] header;
    header = '0;
    header[7:0] = PKT_WINDOW;
    header[9:8] = lane;
    header[31:16] = 16'(WINDOW_BEATS);
    header[47:32] = sequence_number;
    header[65] = geometry_error;
    header[66] = row_span;
    header[75:72] = 4'd0;
    header[71:68] = 4'd15;
    return header;
  endfunction

  // Build a trailer
  function automatic logic [127:0] trailer(bit complete, logic [15:0] count);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = PKT_TRAILER;
    beat[8] = complete;
    beat[31:16] = count;
    return beat;
  endfunction

  // Count set bits
  function automatic int ones(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

endpackage
