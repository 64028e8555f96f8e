# Projector top level
include = "signoff/projector.limits.toml"
design = "designs/projector.json"

[files]
synth = "build/projector/synth.v"
odb = "build/projector/results/asap7/projector/base/6_final.odb"
gds = "build/projector/results/asap7/projector/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/projector/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/projector/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/lane/views/lane_slow.lib", fast = "build/lane/views/lane_fast.lib", typical = "build/lane/views/lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# Scan, clock and reset pins in functional mode. scan_en holds the chains still, so scan_in and
# scan_out carry no functional data; the budgets only keep every port constrained and driven.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
