// Register file
module register_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush_n,

  input  logic            register_write,
  input  logic            register_read,
  input  logic [15:0]     register_address,
  input  logic [31:0]     register_data,
  input  logic            bad_packet,

  output logic            reply_pending,
  output logic            reply_ready,
  output logic [15:0]     reply_address,
  output logic [31:0]     reply_data,
  input  logic            reply_sent,

  input  logic            pass_running,
  input  logic            pass_waiting,
  input  logic [3:0]      lanes_idle,
  input  logic            drain_active,
  input  logic            drain_aborted,
  input  logic            pass_done,
  input  logic [31:0]     pass_cycles,
  input  logic [15:0]     slots_readable,
  input  logic [15:0]     slots_free,
  input  logic [4*11-1:0] zlimit,
  input  logic [31:0]     geometry_read_word,
  output logic            clip_read_capture,
  output logic [1:0]      clip_read_index,
  input  logic [15:0]     clip_read_word,
  input  logic [3:0]      window_overflow,
  input  logic [3:0]      window_geometry_error,
  input  logic [3:0]      window_row_span,

  output logic [15:0]     window_sequence
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4A31;

  logic        clear;
  logic [15:0] bad_packets;
  logic        aborted;
  logic [31:0] last_cycles;
  logic [31:0] max_cycles;
  logic [31:0] max_cycles_kept;
  logic [15:0] pass_count;
  logic [15:0] pass_count_kept;
  logic [31:0] status;
  logic        read_step1;
  logic        read_step2;
  logic        read_geometry;
  logic        read_local;
  logic        read_clip;
  logic [31:0] local_word;
  logic [31:0] local_next;

  // Decode CONTROL
  assign clear = register_write && register_address == 16'h0018 && register_data[0];

  // Count bad packets
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bad_packets <= '0;
    end else if (bad_packet && bad_packets != 16'hFFFF) begin
      bad_packets <= bad_packets + 16'd1;
    end
  end

  // Keep the drain abort flag
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      aborted <= 1'b0;
    end else if (drain_aborted) begin
      aborted <= 1'b1;
    end
  end

  // Record each finished pass. A clear in the same cycle goes first.
  assign pass_count_kept = clear ? 16'd0 : pass_count;
  assign max_cycles_kept = clear ? 32'd0 : max_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cycles <= '0;
      max_cycles <= '0;
      pass_count <= '0;
    end else if (pass_done) begin
      last_cycles <= pass_cycles;
      max_cycles <= pass_cycles > max_cycles_kept ? pass_cycles : max_cycles_kept;
      pass_count <= pass_count_kept + 16'd1;
    end else begin
      max_cycles <= max_cycles_kept;
      pass_count <= pass_count_kept;
    end
  end

  // Number the window of the finished pass. The lane status of that pass is kept beside the drain
  // arbiter (window_status).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sequence <= '0;
    end else if (pass_done) begin
      window_sequence <= pass_count_kept + 16'd1;
    end
  end

  assign status = {12'd0, window_row_span, window_geometry_error, window_overflow, 3'd0,
                   aborted, drain_active, &lanes_idle, pass_waiting, pass_running};

  // Select among the local registers
  always_comb begin
    case (reply_address[5:2])
      4'd0: local_next = ID_VALUE;
      4'd1: local_next = status;
      4'd2: local_next = {16'd0, bad_packets};
      4'd3: local_next = last_cycles;
      4'd4: local_next = max_cycles;
      4'd5: local_next = {16'd0, pass_count};
      4'd7: local_next = {slots_free, slots_readable};
      4'd8: local_next = {21'd0, zlimit[0 +: 11]};
      4'd9: local_next = {21'd0, zlimit[11 +: 11]};
      4'd10: local_next = {21'd0, zlimit[22 +: 11]};
      4'd11: local_next = {21'd0, zlimit[33 +: 11]};
      default: local_next = 32'd0;
    endcase
  end

  // Read in three steps. The first waits a cycle so that a geometry write decoded just
  // before the read has reached the shadow set.
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      reply_pending <= 1'b0;
      read_step1 <= 1'b0;
      read_step2 <= 1'b0;
      reply_ready <= 1'b0;
    end else begin
      read_step1 <= register_read;
      read_step2 <= read_step1;
      if (register_read) begin
        reply_pending <= 1'b1;
      end else if (reply_sent) begin
        reply_pending <= 1'b0;
      end
      if (read_step2) begin
        reply_ready <= 1'b1;
      end else if (reply_sent) begin
        reply_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      reply_address <= register_address;
    end
  end

  assign read_geometry = reply_address[15:7] == 9'b0000_0001_0 && reply_address[1:0] == 2'b00;
  assign read_local = reply_address[15:6] == 10'd0 && reply_address[1:0] == 2'b00;
  assign read_clip = read_local && reply_address[5:4] == 2'b11;

  // In the first step the shadow set registers the addressed geometry word, the window status the
  // clip count, and the local word is registered here; the second step picks one
  assign clip_read_capture = read_step1;
  assign clip_read_index = reply_address[3:2];

  always_ff @(posedge clk) begin
    if (read_step1) begin
      local_word <= local_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step2) begin
      if (read_geometry) begin
        reply_data <= geometry_read_word;
      end else if (read_clip) begin
        reply_data <= {16'd0, clip_read_word};
      end else if (read_local) begin
        reply_data <= local_word;
      end else begin
        reply_data <= 32'd0;
      end
    end
  end

endmodule
