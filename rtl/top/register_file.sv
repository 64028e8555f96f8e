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
  input  logic [32*8*4-1:0] geometry_shadow,
  input  logic [16*4-1:0] lane_clip,
  input  logic [3:0]      lane_overflow,
  input  logic [3:0]      lane_geometry_error,

  output logic [15:0]     window_sequence,
  output logic [16*4-1:0] window_clip,
  output logic [3:0]      window_overflow,
  output logic [3:0]      window_geometry_error,
  output logic [3:0]      window_row_span,
  output logic [8*4-1:0]  window_limits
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
  logic [31:0] local_word;
  logic [31:0] view_word [4];
  logic [31:0] field_word [4];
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

  // Keep the lane status of the finished pass for STATUS and the window headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sequence <= '0;
      window_clip <= '0;
      window_overflow <= '0;
      window_geometry_error <= '0;
      window_row_span <= '0;
      window_limits <= '0;
    end else if (pass_done) begin
      window_sequence <= pass_count_kept + 16'd1;
      window_clip <= lane_clip;
      window_overflow <= lane_overflow;
      for (int i = 0; i < 4; i++) begin
        window_geometry_error[i] <= lane_geometry_error[i] || zlimit[11*i+10];
        window_row_span[i] <= zlimit[11*i+9];
        window_limits[8*i +: 8] <= zlimit[11*i +: 8];
      end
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
      4'd12: local_next = {16'd0, window_clip[0 +: 16]};
      4'd13: local_next = {16'd0, window_clip[16 +: 16]};
      4'd14: local_next = {16'd0, window_clip[32 +: 16]};
      4'd15: local_next = {16'd0, window_clip[48 +: 16]};
      default: local_next = 32'd0;
    endcase
  end

  // Select each view's field word by a decoded index, beside that view's shadow registers
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      field_word[v] = '0;
      for (int f = 0; f < 8; f++) begin
        if (reply_address[4:2] == 3'(f)) begin
          field_word[v] = geometry_shadow[32*(8*v+f) +: 32];
        end
      end
    end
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

  // Register the four view words and the local word, then pick one. The shadow set spreads over
  // the die, so its select is split across the two steps that the read already takes.
  always_ff @(posedge clk) begin
    if (read_step1) begin
      for (int v = 0; v < 4; v++) begin
        view_word[v] <= field_word[v];
      end
      local_word <= local_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step2) begin
      if (read_geometry) begin
        reply_data <= view_word[reply_address[6:5]];
      end else if (read_local) begin
        reply_data <= local_word;
      end else begin
        reply_data <= 32'd0;
      end
    end
  end

endmodule
