# Projection lane: hardened partition, instantiated four times in the projector
kind = "block"
kit = "asap7"

# twice the planned 24,000 instances of the lane
cells = 48000

[limits]
# 3% in all, shared 2% to the top level and 1% inside the lane
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# stated power of one 1R1W 128x64 bank at 1 GHz
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline frozen with the RTL: 149.04 x 111.78 um, 52% at the start of placement
[[goal]]
figure = "die_area_um2"
min = 16659
max = 16660
