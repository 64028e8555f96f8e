// Output packet buffer
module output_buffer #(
  parameter int DEPTH = 8,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [128:0]          write_data,
  output logic [ADDRESS_BITS:0] count,

  output logic                  read_valid,
  output logic [128:0]          read_data,
  input  logic                  read_ready
);

  logic [128:0]            entry [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    pop;

  assign read_valid = count != '0;
  assign pop = read_valid && read_ready;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || !flush_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_valid && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // Gate each entry's clock by its write enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [128:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && (write_pointer == ADDRESS_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  assign read_data = entry[read_pointer];

  // Check the drain credits, which must keep a full buffer from being written
  always @(posedge clk) begin
    if (rst_n && flush_n && write_valid && !pop) begin
      assert (count != (ADDRESS_BITS + 1)'(DEPTH));
    end
  end

endmodule
