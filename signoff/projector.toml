# Projector top level
include = ["signoff/projector.limits.toml", "signoff/projector.sources.toml"]
design = "designs/projector.json"
# The top is about seven times the lane, whose layout checks took up to 16 minutes (drc), so every
# tool's time-out is tripled
patience = 3

# Database that the layout checks read: 6_final of the timing ECO's flow variant (make projector-eco),
# which repairs slew, setup and hold on the routed database's extracted wires and is written only when
# its router ends clean; -D variant=base reads the routed database before it, and -D stage= an earlier
# stage for a quick look
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/projector/synth.v"
odb = "build/projector/results/asap7/projector/$variant/$stage.odb"
gds = "build/projector/results/asap7/projector/$variant/6_final.gds"

# Power activity from the sustained workload (36 passes over six tiles, make sustained), counted from the
# end of the first pass's windows to the end of the last pass's, so that the first slab load is left out
[power]
workload = "+test=workload +case=sustained +seed=1"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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
gds = "build/lane/views/lane.gds"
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

# Clock-domain crossings, the same in both modes. The FIFO pointers cross Gray coded into
# two-stage synchronizers. Synthesis keeps one register for the top bit of a binary write count and
# of its Gray count, which are equal, so that register is named as well.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_input_fifo.write_binary[3]",
        "u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.write_binary[3]"]
reason = "Gray-coded FIFO pointers, each bit into its own two-stage synchronizer"

# The output port flips one bit as each window's trailer is taken, for the drain arbiter's count
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_output.window_sent"]
reason = "toggle into its own three-stage synchronizer, flipped at most once in 514 clk_noc cycles"

# Each reset pin is asserted asynchronously and released through a synchronizer in each clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "noc_rst_n"]
reason = "reset pins, synchronized into clk_core and clk_noc before use"

# FIFO words are read only from entries that the synchronized write pointer has passed
[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.u_storage.g_entry[*].value", "u_output_fifo.u_storage.g_entry[*].value"]
to = ["u_packet_decoder.landing_beat", "u_stream_output.landing_beat"]
reason = "FIFO storage held stable from its write until the synchronized pointer releases it to the reader"
