// Clock gate cell model for the four-state check
// This is the project's own behavioural model of the ASAP7 kit cell (a latch that is open while CLK is
// low, with SE ahead of it), written for Icarus. It is not the kit's model and has no timing.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
