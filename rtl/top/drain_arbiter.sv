// Drain arbiter
module drain_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_n,
  input  logic             scan_en,

  input  logic             pass_done,

  output logic [3:0]       drn_start,
  output logic [3:0]       drn_credit,
  input  logic [3:0]       drn_valid,
  input  logic [128*4-1:0] drn_data,
  input  logic [3:0]       drn_last,

  input  logic [15:0]      window_sequence,
  input  logic [16*4-1:0]  window_clip,
  input  logic [3:0]       window_overflow,
  input  logic [3:0]       window_geometry_error,
  input  logic [3:0]       window_row_span,
  input  logic [8*4-1:0]   window_limits,

  input  logic             reply_ready,
  input  logic [15:0]      reply_address,
  input  logic [31:0]      reply_data,
  output logic             reply_sent,

  output logic             drain_active,
  output logic             drain_aborted,

  input  logic             window_sent,

  output logic             fifo_valid,
  output logic [128:0]     fifo_data,
  input  logic             fifo_ready,
  input  logic [3:0]       fifo_level
);

  localparam int BUFFER_DEPTH = 8;
  localparam int CREDIT_LIMIT = BUFFER_DEPTH + 8;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    TRAILER,
    REPLY_HEADER,
    REPLY_DATA,
    REPLY_TRAILER
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [1:0]   lane;
  logic         windows_pending;
  logic [1:0]   passes_due;
  logic         window_done;
  logic         discard;
  logic         discarding;
  logic [9:0]   credits_sent;
  logic [4:0]   outstanding;
  logic         credit_ok;
  logic         credit_issue;
  logic         window_end;
  logic         generated_write;
  logic [128:0] generated_beat;

  logic         west_valid;
  logic         west_last;
  logic [127:0] west_data;
  logic         west_clk;
  logic         east_valid;
  logic         east_last;
  logic [127:0] east_data;
  logic         east_clk;
  logic         arrival;
  logic         arrival_last;
  logic [127:0] arrival_data;

  logic         buffer_write;
  logic [128:0] buffer_beat;
  logic [3:0]   buffer_count;
  logic         buffer_space;

  logic         flushing;
  logic         flush_end;
  logic         window_start;
  logic         window_sent_sync;
  logic         window_sent_seen;
  logic         window_left;
  logic [1:0]   windows_out;

  // Merge lanes 0 and 1 at their pins in the west column, then lanes 2 and 3 and the west merge at
  // the east lanes' pins, so that one beat wide of wires leaves the bus channel. Only one lane drains
  // at a time, and the west lanes' beats arrive a cycle later than the east lanes'.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      west_last <= 1'b0;
      east_last <= 1'b0;
    end else begin
      west_valid <= drn_valid[0] || drn_valid[1];
      east_valid <= drn_valid[2] || drn_valid[3] || west_valid;
      west_last <= drn_valid[1] ? drn_last[1] : drn_last[0];
      if (drn_valid[3]) begin
        east_last <= drn_last[3];
      end else if (drn_valid[2]) begin
        east_last <= drn_last[2];
      end else begin
        east_last <= west_last;
      end
    end
  end

  clock_gate u_west_gate (
    .clk(clk),
    .enable(drn_valid[0] || drn_valid[1]),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  clock_gate u_east_gate (
    .clk(clk),
    .enable(drn_valid[2] || drn_valid[3] || west_valid),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= drn_valid[1] ? drn_data[128*1 +: 128] : drn_data[128*0 +: 128];
  end

  always_ff @(posedge east_clk) begin
    if (drn_valid[3]) begin
      east_data <= drn_data[128*3 +: 128];
    end else if (drn_valid[2]) begin
      east_data <= drn_data[128*2 +: 128];
    end else begin
      east_data <= west_data;
    end
  end

  assign arrival = east_valid && state == DATA;
  assign arrival_last = east_last;
  assign arrival_data = east_data;

  // Issue one credit for each free place in the buffer and the output FIFO together.
  // Beats of a discarded window go nowhere, so only the count in flight limits them.
  assign discarding = discard || !flush_n;
  assign credit_ok = discarding ? outstanding < 5'd16
                                : {2'd0, buffer_count} + {2'd0, fifo_level} + {1'b0, outstanding} < 6'(CREDIT_LIMIT);
  assign credit_issue = state == DATA && credits_sent != 10'd512 && credit_ok;
  assign window_end = arrival && arrival_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (credit_issue && !arrival) begin
      outstanding <= outstanding + 5'd1;
    end else if (arrival && !credit_issue) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_sent <= '0;
    end else if (state != DATA) begin
      credits_sent <= '0;
    end else if (credit_issue) begin
      credits_sent <= credits_sent + 10'd1;
    end
  end

  // Sequence the packets. A reply waiting at the end of a packet goes before the next window.
  assign buffer_space = buffer_count < 4'(BUFFER_DEPTH);

  always_comb begin
    state_next = state;
    generated_write = 1'b0;
    case (state)
      IDLE: begin
        if (reply_ready && flush_n) begin
          state_next = REPLY_HEADER;
        end else if (windows_pending && flush_n) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (flush_n && buffer_space) begin
          generated_write = 1'b1;
          state_next = DATA;
        end
      end
      DATA: begin
        if (window_end && discarding) begin
          state_next = IDLE;
        end else if (window_end) begin
          state_next = TRAILER;
        end
      end
      TRAILER: begin
        if (!flush_n) begin
          state_next = IDLE;
        end else if (buffer_space) begin
          generated_write = 1'b1;
          state_next = IDLE;
        end
      end
      REPLY_HEADER: begin
        if (!flush_n) begin
          state_next = IDLE;
        end else if (buffer_space) begin
          generated_write = 1'b1;
          state_next = REPLY_DATA;
        end
      end
      REPLY_DATA: begin
        if (!flush_n) begin
          state_next = IDLE;
        end else if (buffer_space) begin
          generated_write = 1'b1;
          state_next = REPLY_TRAILER;
        end
      end
      REPLY_TRAILER: begin
        if (!flush_n) begin
          state_next = IDLE;
        end else if (buffer_space) begin
          generated_write = 1'b1;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Step through the four windows of each pass in lane order. A pass can end while the previous pass's
  // last window is still being sent, so the lane count wraps from 3 to 0 and the passes whose windows
  // are due are counted. A pass starts only once every lane has drained, so at most two are due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_due <= '0;
      lane <= '0;
    end else begin
      if (window_done) begin
        lane <= lane + 2'd1;
      end
      if (pass_done && !(window_done && lane == 2'd3)) begin
        passes_due <= passes_due + 2'd1;
      end else if (!pass_done && window_done && lane == 2'd3) begin
        passes_due <= passes_due - 2'd1;
      end
    end
  end

  assign window_done = (state == DATA || state == TRAILER) && state_next == IDLE;
  assign windows_pending = passes_due != 2'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_done && passes_due == 2'd3));
      assert (!(window_done && passes_due == 2'd0));
    end
  end

  // Discard the rest of a window cut by a noc reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (state == HEADER) begin
      discard <= 1'b0;
    end else if (!flush_n && state == DATA) begin
      discard <= 1'b1;
    end
  end

  // Synchronize the output port's window-sent toggle
  sync_bits u_window_sent_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(window_sent),
    .sync_out(window_sent_sync)
  );

  assign window_start = state == HEADER && generated_write;
  assign window_left = window_sent_sync != window_sent_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      window_sent_seen <= 1'b0;
    end else begin
      flushing <= !flush_n;
      window_sent_seen <= window_sent_sync;
    end
  end

  assign flush_end = flushing && flush_n;

  // Count the windows from header write to trailer acceptance on m_axis. A noc reset is judged
  // when it ends, not when it starts, because the port can still pass a trailer in the cycles
  // before the reset reaches it. By the end every such trailer has crossed, so a window that is
  // still counted has lost beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_out <= '0;
      drain_aborted <= 1'b0;
    end else begin
      drain_aborted <= flush_end && windows_out != 2'd0;
      if (flush_end) begin
        windows_out <= {1'b0, window_start};
      end else if (window_start && !window_left) begin
        windows_out <= windows_out + 2'd1;
      end else if (window_left && !window_start) begin
        windows_out <= windows_out - 2'd1;
      end
    end
  end

  // Lane strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_start <= '0;
      drn_credit <= '0;
    end else begin
      drn_start <= (state == HEADER && generated_write) ? 4'(1 << lane) : 4'd0;
      drn_credit <= credit_issue ? 4'(1 << lane) : 4'd0;
    end
  end

  // Release the reply in the cycle its trailer is written, so that it is not sent twice
  assign reply_sent = state == REPLY_TRAILER && generated_write;

  assign drain_active = windows_pending;

  // Build the header and trailer beats
  always_comb begin
    generated_beat = '0;
    case (state)
      HEADER: begin
        generated_beat[7:0] = proj_pkg::PKT_WINDOW;
        generated_beat[9:8] = lane;
        generated_beat[31:16] = 16'(proj_pkg::WINDOW_BEATS);
        generated_beat[47:32] = window_sequence;
        generated_beat[63:48] = window_clip[16*lane +: 16];
        generated_beat[64] = window_overflow[lane];
        generated_beat[65] = window_geometry_error[lane];
        generated_beat[66] = window_row_span[lane];
        generated_beat[75:68] = window_limits[8*lane +: 8];
      end
      TRAILER: begin
        generated_beat[128] = 1'b1;
        generated_beat[7:0] = proj_pkg::PKT_TRAILER;
        generated_beat[8] = 1'b1;
        generated_beat[31:16] = 16'(proj_pkg::WINDOW_BEATS);
      end
      REPLY_HEADER: begin
        generated_beat[7:0] = proj_pkg::PKT_REPLY;
        generated_beat[31:16] = 16'd1;
        generated_beat[47:32] = reply_address;
      end
      REPLY_DATA: begin
        generated_beat[31:0] = reply_data;
      end
      REPLY_TRAILER: begin
        generated_beat[128] = 1'b1;
        generated_beat[7:0] = proj_pkg::PKT_TRAILER;
        generated_beat[8] = 1'b1;
        generated_beat[31:16] = 16'd1;
      end
      default: begin
        generated_beat = '0;
      end
    endcase
  end

  // Buffer the packet beats
  assign buffer_write = (arrival && !discarding) || (generated_write && flush_n);
  assign buffer_beat = state == DATA ? {1'b0, arrival_data} : generated_beat;

  output_buffer #(.DEPTH(BUFFER_DEPTH)) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .flush_n(flush_n),
    .scan_en(scan_en),
    .write_valid(buffer_write),
    .write_data(buffer_beat),
    .count(buffer_count),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_ready(fifo_ready)
  );

endmodule
