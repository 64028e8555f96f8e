# Projector top level, with four hardened lanes
kind = "block"
kit = "asap7"

# twice the planned 16,000 instances of the top's own logic
cells = 32000

[limits]
# 3% in all, shared 2% to the top level and 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# stated power of one 256x64 single-port slab macro at 1 GHz
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.025, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_noc"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.025, 0.025]

# stream input side, next to the router
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# stream output side, towards the compare block
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# tester interface during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# pass of 16 planes for four views, scaled to two voxels a cycle
[[goal]]
figure = "pass_cycles_at_two_voxels"
value = "bench_pass_cycles * bench_voxels_per_cycle / 2"
max = 9216

# outline frozen with the RTL: 469.584 x 238.68 um, 1.97 to 1
[[goal]]
figure = "die_area_um2"
min = 112080
max = 112081
