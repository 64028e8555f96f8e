// Slab macro array and E1 voxel select
module slab_array
  import proj_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_write,
  input  logic [3:0]           load_slot,
  input  logic [7:0]           load_address,
  input  logic [63:0]          load_data,

  input  logic [PLANES-1:0]    read_enable,
  input  logic [7:0]           read_address,
  input  logic [1:0]           read_voxel,

  output logic [16*PLANES-1:0] voxel
);

  logic [PLANES-1:0] write_enable;
  logic [7:0]        write_address;
  logic [63:0]       write_data;
  logic              write_clock;
  logic [PLANES-1:0] read_e0;
  logic [1:0]        voxel_e0;

  // Register the load word beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int s = 0; s < PLANES; s++) begin
        write_enable[s] <= load_write && (load_slot == 4'(s));
      end
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(load_write),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= load_address;
    write_data <= load_data;
  end

  // Track which macros the E0 edge reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e0 <= '0;
    end else begin
      read_e0 <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    voxel_e0 <= read_voxel;
  end

  for (genvar s = 0; s < PLANES; s++) begin : slot
    logic        chip_enable;
    logic [7:0]  address;
    logic [63:0] read_data;
    logic        voxel_clock;
    logic [15:0] selected;

    // Share the macro port between load writes and pass reads
    assign chip_enable = read_enable[s] | write_enable[s];
    assign address = write_enable[s] ? write_address : read_address;

    slab_ram u_slab (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_enable[s]),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );

    // Capture the addressed voxel at E1
    clock_gate u_voxel_gate (
      .clk(clk),
      .enable(read_e0[s]),
      .test_enable(scan_en),
      .gated_clk(voxel_clock)
    );

    always_ff @(posedge voxel_clock) begin
      selected <= read_data[16*voxel_e0 +: 16];
    end

    assign voxel[16*s +: 16] = selected;
  end

endmodule
