# Projection lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# Database that the layout checks read. Sign-off reads 6_final of the timing ECO's flow variant
# (make lane-eco); -D variant=base reads the routed database before the ECO, and -D stage= an
# earlier stage of the base flow for a quick look.
[vars]
work = "build/lane"
variant = "eco"
stage = "6_final"

[files]
synth = "build/lane/synth.v"
odb = "$work/results/asap7/lane/$variant/$stage.odb"
gds = "$work/results/asap7/lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# Lane pins are registered inside the lane, so each side of the boundary gets about half a cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Tester interface during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.2, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The configuration port carries the top's 32-bit register word, and the widest lane field is 24 bits
[[allow]]
what = "unread_input"
names = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the upper byte of the 32-bit configuration word is unused by every lane field, which are at most 24 bits wide"
