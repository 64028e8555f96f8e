// Stream input port
module stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         fifo_valid,
  output logic [128:0] fifo_data,
  input  logic         fifo_ready
);

  logic         ready_q;
  logic         pin_valid;
  logic [128:0] pin_beat;
  logic         in_packet;
  logic         in_packet_next;
  logic         discard;
  logic         pin_keep;
  logic [128:0] skid_first;
  logic [128:0] skid_second;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         write_from_pin;
  logic         skid_pop;
  logic         skid_push;
  logic         skid_first_load;
  logic         skid_second_load;
  logic         skid_first_clk;
  logic         skid_second_clk;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_beat <= {s_axis_tlast, s_axis_tdata};
  end

  // Track packets at the pin. A packet cut by a core reset is dropped up to its tlast.
  assign in_packet_next = pin_valid ? !pin_beat[128] : in_packet;
  assign pin_keep = pin_valid && !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      discard <= in_packet_next && (discard || !flush_n);
    end
  end

  // Write from the skid entries first, else straight from the pin register
  assign fifo_valid = (skid_count != 2'd0) || pin_keep;
  assign fifo_data = (skid_count != 2'd0) ? skid_first : pin_beat;
  assign write_from_pin = (skid_count == 2'd0) && fifo_ready;
  assign skid_pop = (skid_count != 2'd0) && fifo_ready;
  assign skid_push = pin_keep && !write_from_pin;

  always_comb begin
    skid_count_next = skid_count;
    if (!flush_n) begin
      skid_count_next = 2'd0;
    end else if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Shift the skid entries
  assign skid_first_load = skid_pop || (skid_push && skid_count == 2'd0);
  assign skid_second_load = skid_push && (skid_count - (skid_pop ? 2'd1 : 2'd0)) == 2'd1;

  clock_gate u_skid_first_gate (
    .clk(clk),
    .enable(skid_first_load),
    .test_enable(scan_en),
    .gated_clk(skid_first_clk)
  );

  clock_gate u_skid_second_gate (
    .clk(clk),
    .enable(skid_second_load),
    .test_enable(scan_en),
    .gated_clk(skid_second_clk)
  );

  always_ff @(posedge skid_first_clk) begin
    skid_first <= (skid_pop && !(skid_push && skid_count == 2'd1)) ? skid_second : pin_beat;
  end

  always_ff @(posedge skid_second_clk) begin
    skid_second <= pin_beat;
  end

  // Register tready. It assumes the FIFO stays full, so the beat now in flight and the
  // next one still fit the two skid entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= flush_n && (skid_count_next + {1'b0, ready_q} <= 2'd1);
    end
  end

  assign s_axis_tready = ready_q;

endmodule
