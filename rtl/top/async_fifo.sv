// Asynchronous FIFO
module async_fifo #(
  parameter int WIDTH = 129
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic [3:0]       write_level,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [2:0] write_rst_delay;
  logic       write_pointer_rst_n;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_binary_sync;
  logic       full;
  logic       push;

  logic [2:0] read_rst_delay;
  logic       read_pointer_rst_n;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_sync;
  logic       empty;
  logic       pop;

  // Delay the pointer reset on each side. A pointer that jumps to zero is not Gray coded,
  // so it may only jump once the other side has seen the reset and holds its synchronizer
  // cleared. Release is not delayed.
  always_ff @(posedge write_clk) begin
    write_rst_delay <= {write_rst_delay[1:0], write_rst_n};
  end

  assign write_pointer_rst_n = write_rst_n | write_rst_delay[2];

  always_ff @(posedge read_clk) begin
    read_rst_delay <= {read_rst_delay[1:0], read_rst_n};
  end

  assign read_pointer_rst_n = read_rst_n | read_rst_delay[2];

  // Write pointer
  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_ready = write_rst_n && !full;
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_pointer_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_bits #(.WIDTH(4)) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Convert the read pointer for the level
  assign read_binary_sync = read_gray_sync ^ (read_gray_sync >> 1) ^ (read_gray_sync >> 2) ^ (read_gray_sync >> 3);

  assign write_level = write_binary - read_binary_sync;

  // Storage
  fifo_storage #(.WIDTH(WIDTH), .DEPTH(8)) u_storage (
    .write_clk(write_clk),
    .scan_en(scan_en),
    .write_enable(push),
    .write_address(write_binary[2:0]),
    .write_data(write_data),
    .read_address(read_binary[2:0]),
    .read_data(read_data)
  );

  // Read pointer
  sync_bits #(.WIDTH(4)) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign read_valid = read_rst_n && !empty;
  assign pop = read_enable && read_valid;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Check each side against the other side's own pointer, which only simulation can see. The
  // pointers agree only while both sides are out of reset.
  always @(posedge write_clk) begin
    if (write_rst_n && read_rst_n && push) begin
      assert (write_binary - read_binary != 4'd8);
    end
  end

  always @(posedge read_clk) begin
    if (write_rst_n && read_rst_n && pop) begin
      assert (write_binary != read_binary);
    end
  end

endmodule
