// Packet decoder
module packet_decoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush_n,
  input  logic               scan_en,

  input  logic               fifo_valid,
  input  logic [128:0]       fifo_data,
  output logic               fifo_read,

  output logic               load_request,
  output logic [15:0]        load_plane,
  input  logic               load_grant,
  input  logic               load_duplicate,
  output logic               load_write,
  output logic [7:0]         load_address,
  output logic [63:0]        load_data,
  output logic               load_done,
  output logic               load_abort,

  output logic               pass_valid,
  output logic signed [15:0] pass_x0,
  output logic signed [15:0] pass_y0,
  output logic [15:0]        pass_base,
  output logic [4:0]         pass_retire,
  input  logic               pass_waiting,

  output logic               geometry_write,
  output logic [1:0]         geometry_lane,
  output logic [2:0]         geometry_field,
  output logic [31:0]        geometry_data,

  output logic               register_write,
  output logic               register_read,
  output logic [15:0]        register_address,
  output logic [31:0]        register_data,
  input  logic               reply_pending,

  output logic               bad_packet
);

  typedef enum logic [2:0] {
    HEADER,
    LOAD_WAIT,
    LOAD,
    GEOMETRY_LOW,
    GEOMETRY_HIGH,
    DISCARD
  } state_t;

  state_t       state;
  state_t       state_next;

  logic         landing_valid;
  logic [128:0] landing_beat;
  logic         landing_clk;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_good_write;
  logic         head_good_read;
  logic         head_good_geometry;
  logic         head_good_load;
  logic         head_good_pass;
  logic         head_geometry_address;
  logic         head_load;
  logic         head_clk;
  logic [15:0]  landing_length;
  logic [7:0]   landing_type;
  logic         landing_zero_length;

  logic         take;
  logic         count_bad;
  logic         do_write;
  logic         do_read;
  logic         do_pass;
  logic         load_word;
  logic         finish_load;
  logic         abort_load;
  logic         start_record;
  logic         store_low;
  logic         store_high;

  logic         pass_recent;
  logic         pass_block;
  logic         geometry_busy;
  logic         writer_busy;
  logic [2:0]   writer_field;
  logic [1:0]   record_lane;
  logic [127:0] record_low;
  logic [127:0] record_high;
  logic [255:0] record;
  logic         record_low_clk;
  logic         record_high_clk;
  logic [6:0]   load_beat;
  logic         load_phase;
  logic         load_finished;
  logic         load_failed;
  logic         load_data_clk;

  // Land each FIFO word in a register of this clock
  assign head_load = landing_valid && (!head_valid || take);
  assign fifo_read = fifo_valid && (!landing_valid || head_load);

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      landing_valid <= 1'b0;
    end else if (fifo_read) begin
      landing_valid <= 1'b1;
    end else if (head_load) begin
      landing_valid <= 1'b0;
    end
  end

  clock_gate u_landing_gate (
    .clk(clk),
    .enable(fifo_read),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_beat <= fifo_data;
  end

  // Predecode the header fields on the way to the head register
  assign landing_type = landing_beat[7:0];
  assign landing_length = landing_beat[31:16];
  assign landing_zero_length = landing_length == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= landing_beat[127:0];
    head_last <= landing_beat[128];
    head_good_write <= landing_type == proj_pkg::PKT_REG_WRITE && landing_zero_length && landing_beat[128];
    head_good_read <= landing_type == proj_pkg::PKT_REG_READ && landing_zero_length && landing_beat[128];
    head_good_geometry <= landing_type == proj_pkg::PKT_GEOMETRY && landing_length == 16'd2 && !landing_beat[128];
    head_good_load <= landing_type == proj_pkg::PKT_PLANE_LOAD && landing_length == 16'd128 && !landing_beat[128];
    head_good_pass <= landing_type == proj_pkg::PKT_PASS && landing_zero_length && landing_beat[128];
    head_geometry_address <= landing_beat[47:39] == 9'b0000_0001_0 && landing_beat[33:32] == 2'b00;
  end

  // Hold back what a waiting pass or a geometry write in progress must not see. The two
  // registered pass_valid cycles cover the pass engine's delay in raising pass_waiting.
  assign pass_block = pass_waiting || pass_valid || pass_recent;
  assign geometry_busy = writer_busy || geometry_write;

  // Decode
  always_comb begin
    state_next = state;
    take = 1'b0;
    count_bad = 1'b0;
    do_write = 1'b0;
    do_read = 1'b0;
    do_pass = 1'b0;
    load_word = 1'b0;
    finish_load = 1'b0;
    abort_load = 1'b0;
    start_record = 1'b0;
    store_low = 1'b0;
    store_high = 1'b0;

    case (state)
      HEADER: begin
        if (head_valid) begin
          if (head_good_write) begin
            if (!(head_geometry_address && (pass_block || geometry_busy))) begin
              take = 1'b1;
              do_write = 1'b1;
            end
          end else if (head_good_read) begin
            if (!(reply_pending || register_read || geometry_busy)) begin
              take = 1'b1;
              do_read = 1'b1;
            end
          end else if (head_good_geometry) begin
            if (!(pass_block || geometry_busy)) begin
              take = 1'b1;
              start_record = 1'b1;
              state_next = GEOMETRY_LOW;
            end
          end else if (head_good_load) begin
            state_next = LOAD_WAIT;
          end else if (head_good_pass) begin
            if (!(pass_block || geometry_busy)) begin
              take = 1'b1;
              do_pass = 1'b1;
            end
          end else begin
            take = 1'b1;
            count_bad = 1'b1;
            if (!head_last) begin
              state_next = DISCARD;
            end
          end
        end
      end

      LOAD_WAIT: begin
        if (load_grant) begin
          take = 1'b1;
          state_next = LOAD;
        end else if (load_duplicate) begin
          take = 1'b1;
          count_bad = 1'b1;
          state_next = DISCARD;
        end
      end

      LOAD: begin
        if (head_valid) begin
          load_word = 1'b1;
          if (load_phase) begin
            take = 1'b1;
            if (load_beat == 7'd127) begin
              if (head_last) begin
                finish_load = 1'b1;
                state_next = HEADER;
              end else begin
                abort_load = 1'b1;
                count_bad = 1'b1;
                state_next = DISCARD;
              end
            end else if (head_last) begin
              abort_load = 1'b1;
              count_bad = 1'b1;
              state_next = HEADER;
            end
          end
        end
      end

      GEOMETRY_LOW: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_last) begin
            count_bad = 1'b1;
            state_next = HEADER;
          end else begin
            store_low = 1'b1;
            state_next = GEOMETRY_HIGH;
          end
        end
      end

      GEOMETRY_HIGH: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_last) begin
            store_high = 1'b1;
            state_next = HEADER;
          end else begin
            count_bad = 1'b1;
            state_next = DISCARD;
          end
        end
      end

      DISCARD: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_last) begin
            state_next = HEADER;
          end
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Advance the state. A noc reset drops the packet in progress and frees a granted slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else if (!flush_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // Withdraw the request during a noc reset. A grant given in the first cycle of the reset would
  // reach the decoder after it has dropped the packet, and the slot would stay allocated.
  assign load_request = state == LOAD_WAIT && flush_n;
  assign load_plane = head_data[47:32];

  // Count plane words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_beat <= '0;
      load_phase <= 1'b0;
    end else if (state != LOAD) begin
      load_beat <= '0;
      load_phase <= 1'b0;
    end else if (load_word) begin
      load_phase <= !load_phase;
      if (load_phase) begin
        load_beat <= load_beat + 7'd1;
      end
    end
  end

  // Register the slot writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write <= 1'b0;
    end else begin
      load_write <= load_word && flush_n;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      load_address <= {load_beat, load_phase};
    end
  end

  clock_gate u_load_data_gate (
    .clk(clk),
    .enable(load_word),
    .test_enable(scan_en),
    .gated_clk(load_data_clk)
  );

  always_ff @(posedge load_data_clk) begin
    load_data <= load_phase ? head_data[127:64] : head_data[63:0];
  end

  // Report the end of a load one cycle after its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_finished <= 1'b0;
      load_failed <= 1'b0;
      load_done <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      load_finished <= finish_load && flush_n;
      load_failed <= abort_load || (!flush_n && (state == LOAD || (state == LOAD_WAIT && load_grant)));
      load_done <= load_finished;
      load_abort <= load_failed;
    end
  end

  // Buffer a geometry record until its tlast. Take the lane from the record's own header only,
  // because the writer below still reads it for eight cycles after the next header is taken.
  always_ff @(posedge clk) begin
    if (start_record) begin
      record_lane <= head_data[9:8];
    end
  end

  clock_gate u_record_low_gate (
    .clk(clk),
    .enable(store_low),
    .test_enable(scan_en),
    .gated_clk(record_low_clk)
  );

  clock_gate u_record_high_gate (
    .clk(clk),
    .enable(store_high),
    .test_enable(scan_en),
    .gated_clk(record_high_clk)
  );

  always_ff @(posedge record_low_clk) begin
    record_low <= head_data;
  end

  always_ff @(posedge record_high_clk) begin
    record_high <= head_data;
  end

  assign record = {record_high, record_low};

  // Write the record one field a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_busy <= 1'b0;
      writer_field <= '0;
    end else if (store_high && flush_n) begin
      writer_busy <= 1'b1;
      writer_field <= '0;
    end else if (writer_busy) begin
      writer_field <= writer_field + 3'd1;
      if (writer_field == 3'd7) begin
        writer_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_write <= 1'b0;
    end else begin
      geometry_write <= writer_busy || (do_write && head_geometry_address && flush_n);
    end
  end

  // Check that no geometry write leaves while a pass waits, since the lanes have not copied its shadow set
  always @(posedge clk) begin
    if (rst_n && geometry_write) begin
      assert (!pass_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (writer_busy) begin
      geometry_lane <= record_lane;
      geometry_field <= writer_field;
      geometry_data <= record[32*writer_field +: 32];
    end else if (do_write) begin
      geometry_lane <= head_data[38:37];
      geometry_field <= head_data[36:34];
      geometry_data <= head_data[127:96];
    end
  end

  // Register accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_write <= 1'b0;
      register_read <= 1'b0;
    end else begin
      register_write <= do_write && flush_n;
      register_read <= do_read && flush_n;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write || do_read) begin
      register_address <= head_data[47:32];
      register_data <= head_data[127:96];
    end
  end

  // Pass commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_recent <= 1'b0;
    end else begin
      pass_valid <= do_pass && flush_n;
      pass_recent <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (do_pass) begin
      pass_x0 <= head_data[47:32];
      pass_y0 <= head_data[63:48];
      pass_base <= head_data[79:64];
      pass_retire <= head_data[84:80];
    end
  end

  // Count bad packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_packet <= 1'b0;
    end else begin
      bad_packet <= count_bad && flush_n;
    end
  end

endmodule
