// Stream output port
module stream_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_n,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,
  output logic         fifo_read,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         window_sent
);

  logic         landing_valid;
  logic [128:0] landing_beat;
  logic         landing_clk;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_free;
  logic         send_landing;
  logic         send_trailer;
  logic         in_packet;
  logic         in_packet_next;
  logic         abort_pending;
  logic [9:0]   data_beats;
  logic [127:0] trailer;
  logic         port_window;
  logic         window_leaving;

  // Choose what the port register takes. An aborted trailer goes ahead of anything new.
  assign port_free = !port_valid || m_axis_tready;
  assign send_trailer = abort_pending && port_free;
  assign send_landing = landing_valid && port_free && !abort_pending;
  assign fifo_read = fifo_valid && flush_n && (!landing_valid || send_landing);

  // Land each FIFO word in a register of this clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else if (!flush_n) begin
      landing_valid <= 1'b0;
    end else if (fifo_read) begin
      landing_valid <= 1'b1;
    end else if (send_landing) begin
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

  // Track the packet being sent
  always_comb begin
    in_packet_next = in_packet;
    if (send_trailer) begin
      in_packet_next = 1'b0;
    end else if (send_landing) begin
      in_packet_next = !landing_beat[128];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      abort_pending <= 1'b0;
      data_beats <= '0;
    end else begin
      in_packet <= in_packet_next;
      abort_pending <= in_packet_next && (abort_pending || !flush_n);
      if (send_landing && !in_packet) begin
        data_beats <= '0;
      end else if (send_landing && !landing_beat[128]) begin
        data_beats <= data_beats + 10'd1;
      end
    end
  end

  // Close a packet cut by a core reset
  assign trailer = {96'd0, 6'd0, data_beats, 7'd0, 1'b0, proj_pkg::PKT_TRAILER};

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (send_trailer || send_landing) begin
      port_valid <= 1'b1;
    end else if (m_axis_tready) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_last <= 1'b0;
    end else if (send_trailer) begin
      port_last <= 1'b1;
    end else if (send_landing) begin
      port_last <= landing_beat[128];
    end
  end

  always_ff @(posedge clk) begin
    if (send_trailer) begin
      port_data <= trailer;
    end else if (send_landing) begin
      port_data <= landing_beat[127:0];
    end
  end

  // Flip window_sent as each window's trailer is taken. The toggle is kept through a noc reset,
  // because the drain arbiter must still count the trailers taken before the reset reached the
  // port. Only a core reset clears it, together with the arbiter's count, and a packet cut by
  // that reset is not counted.
  assign window_leaving = port_valid && m_axis_tready && port_last && port_window;

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      port_window <= 1'b0;
    end else if (send_landing && !in_packet) begin
      port_window <= landing_beat[7:0] == proj_pkg::PKT_WINDOW;
    end
  end

  always_ff @(posedge clk) begin
    if (!flush_n) begin
      window_sent <= 1'b0;
    end else if (window_leaving) begin
      window_sent <= !window_sent;
    end
  end

  assign m_axis_tdata = port_data;
  assign m_axis_tvalid = port_valid;
  assign m_axis_tlast = port_last;

endmodule
