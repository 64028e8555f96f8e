// FIFO storage array
module fifo_storage #(
  parameter int WIDTH = 129,
  parameter int DEPTH = 8,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] entry [DEPTH];

  // Gate each entry's clock by its write enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable && (write_address == ADDRESS_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // Read mux
  assign read_data = entry[read_address];

endmodule
