# Projection lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/results/asap7/lane/base/1_synth.v"
odb = "build/lane/results/asap7/lane/base/6_final.odb"
gds = "build/lane/results/asap7/lane/base/6_final.gds"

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
