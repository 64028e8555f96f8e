#!/usr/bin/env python3
# Slab read latency measurement
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "slab_latency")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REQUIRED_LATENCY = 6
LANES = 4
TIMEOUT_CYCLES = 200000


def fail(message):
    print(f"slab_latency: FAIL: {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def design_files():
    # Take the projector's file list, else every RTL file with the package first
    config = os.path.join(ROOT, "designs", "projector.json")
    if os.path.exists(config):
        with open(config) as handle:
            return [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    files = []
    for folder in ("rtl/common", "rtl/lane", "rtl/top"):
        files += sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    files.sort(key=lambda name: not name.endswith("proj_pkg.sv"))
    return files


def instance_of(text, module):
    match = re.search(r"^\s*" + module + r"\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    return match.group(1) if match else None


def input_register(text, port):
    match = re.search(r"^\s*(\w+)\s*<=\s*" + port + r"\s*;", text, re.M)
    return match.group(1) if match else None


def voxel(plane, x, y):
    return (plane * 4096 + y * 32 + x + 1) & 0xFFFF


def header(kind, length, lane=0, arg0=0, arg1=0, arg2=0, arg3=0):
    return kind | lane << 8 | length << 16 | arg0 << 32 | arg1 << 48 | arg2 << 64 | arg3 << 80


def packets(voxels_per_cycle):
    # Geometry that puts planes 0 to 15 inside every lane's limits, then the first group and a pass
    fields = [16384, 0, 500 * 256, 500 * 256, 200 * 256, 64 * 1024, 8 * 1024, 0]
    beats = []
    for lane in range(LANES):
        beats.append((header(0x03, 2, lane=lane), 0))
        beats.append((sum(fields[k] << (32 * k) for k in range(4)), 0))
        beats.append((sum(fields[4 + k] << (32 * k) for k in range(4)), 1))
    for plane in range(voxels_per_cycle):
        beats.append((header(0x04, 128, arg0=plane), 0))
        for j in range(128):
            word = sum(voxel(plane, 8 * (j % 4) + k, j // 4) << (16 * k) for k in range(8))
            beats.append((word, 1 if j == 127 else 0))
    beats.append((header(0x05, 0, arg0=0, arg1=0, arg2=0, arg3=0), 1))
    return beats


HARNESS = """
module slab_latency_harness;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core = 1'b0;
  logic         clk_noc = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [23:0]  scan_out;
  logic [128:0] beats [@BEATS@];

  always #0.5 clk_core = ~clk_core;
  always #0.625 clk_noc = ~clk_noc;

  projector dut (
    .clk_core(clk_core), .clk_noc(clk_noc), .core_rst_n(core_rst_n), .noc_rst_n(noc_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready), .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast), .m_axis_tready(1'b1), .scan_en(1'b0), .scan_in(24'd0), .scan_out(scan_out)
  );

  // Count core edges; every probe below samples at the falling edge to stay clear of the rising one
  longint core_edges = 0;
  longint e0_edge = -1;
  int     e0_reads = 0;
  longint capture_edge [@LANES@];
  logic [@DATA_BITS@-1:0] capture_data [@LANES@];
  logic [15:0] first_read;

  always @(posedge clk_core) core_edges = core_edges + 1;

  for (genvar s = 0; s < 16; s++) begin : probe
    assign first_read[s] = dut.@ENGINE@.u_slab_array.slot[s].u_slab.chip_enable
                        && !dut.@ENGINE@.u_slab_array.slot[s].u_slab.write_enable
                        && dut.@ENGINE@.u_slab_array.slot[s].u_slab.address == 8'd0;
  end

  always @(negedge clk_core) begin
    if (e0_edge < 0 && first_read != 16'd0) begin
      e0_edge = core_edges + 1;
      e0_reads = $countones(first_read);
    end
  end

@LANE_PROBES@
  initial begin
    for (int i = 0; i < @LANES@; i++) capture_edge[i] = -1;
    $readmemh("@BEATS_FILE@", beats);
    repeat (40) @(negedge clk_noc);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    $display("progress: resets released");
    for (int b = 0; b < @BEATS@; b++) begin
      logic ready;
      s_axis_tdata = beats[b][127:0];
      s_axis_tlast = beats[b][128];
      s_axis_tvalid = 1'b1;
      do begin
        ready = s_axis_tready;
        @(negedge clk_noc);
      end while (!ready);
    end
    s_axis_tvalid = 1'b0;
    $display("progress: %0d beats sent, pass command included", @BEATS@);
  end

  initial begin
    wait (core_edges > @TIMEOUT@);
    $display("TIMEOUT");
    $finish;
  end

  always @(negedge clk_core) begin
    if (e0_edge >= 0 && capture_edge[0] >= 0 && capture_edge[1] >= 0 && capture_edge[2] >= 0 && capture_edge[3] >= 0) begin
      $display("E0 %0d READS %0d", e0_edge, e0_reads);
      for (int i = 0; i < @LANES@; i++) $display("LANE %0d CAPTURE %0d DATA %h", i, capture_edge[i], capture_data[i]);
      $finish;
    end
  end
endmodule
"""

LANE_PROBE = """  always @(negedge clk_core) begin
    if (capture_edge[@I@] < 0 && dut.u_lane@I@.@VALID@ && dut.u_lane@I@.@START@) begin
      capture_edge[@I@] = core_edges;
      capture_data[@I@] = dut.u_lane@I@.@DATA@;
    end
  end
"""

ICG_MODEL = """module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    print("slab_latency: checking that the projector and the lane exist")
    projector = os.path.join(ROOT, "rtl", "top", "projector.sv")
    lane = os.path.join(ROOT, "rtl", "lane", "lane.sv")
    for path in (projector, lane):
        if not os.path.exists(path):
            fail(f"cannot measure, {os.path.relpath(path, ROOT)} is missing")
    engine = instance_of(read(projector), "pass_engine")
    if not engine:
        fail("cannot measure, no pass_engine instance in the projector")
    lane_text = read(lane)
    registers = {port: input_register(lane_text, port) for port in ("vox_valid", "vox_start", "vox_data")}
    if not all(registers.values()):
        fail(f"cannot measure, lane input registers not found: {registers}")
    package = read(os.path.join(ROOT, "rtl", "common", "proj_pkg.sv"))
    match = re.search(r"VOXELS_PER_CYCLE\s*=\s*(\d+)", package)
    if not match:
        fail("cannot measure, VOXELS_PER_CYCLE not found")
    voxels_per_cycle = int(match.group(1))
    print(f"slab_latency: pass engine {engine}, lane registers {registers}, Z = {voxels_per_cycle}")

    # Prepare the run folder, with the slab macro model writing words instead of ORing them
    shutil.rmtree(BUILD, ignore_errors=True)
    os.makedirs(BUILD)
    model = read(os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram_256x64.v"))
    corrected = model.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if corrected == model:
        fail("cannot measure, the write line of the slab macro model was not found")
    with open(os.path.join(BUILD, "fakeram_256x64.v"), "w") as handle:
        handle.write(corrected)
    with open(os.path.join(BUILD, "icg_model.sv"), "w") as handle:
        handle.write(ICG_MODEL)

    beats = packets(voxels_per_cycle)
    beats_file = os.path.join(BUILD, "beats.hex")
    with open(beats_file, "w") as handle:
        for data, last in beats:
            handle.write("%033x\n" % (last << 128 | data))
    probes = "".join(LANE_PROBE.replace("@I@", str(i)) for i in range(LANES))
    probes = probes.replace("@VALID@", registers["vox_valid"]).replace("@START@", registers["vox_start"])
    probes = probes.replace("@DATA@", registers["vox_data"])
    harness = HARNESS.replace("@LANE_PROBES@", probes).replace("@ENGINE@", engine)
    harness = harness.replace("@BEATS_FILE@", beats_file).replace("@BEATS@", str(len(beats)))
    harness = harness.replace("@DATA_BITS@", str(16 * voxels_per_cycle)).replace("@LANES@", str(LANES))
    harness = harness.replace("@TIMEOUT@", str(TIMEOUT_CYCLES))
    with open(os.path.join(BUILD, "slab_latency_harness.sv"), "w") as handle:
        handle.write(harness)

    print("slab_latency: building the projector with Verilator", flush=True)
    sources = [os.path.join(BUILD, "icg_model.sv"), os.path.join(BUILD, "fakeram_256x64.v")]
    sources += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    sources += design_files() + [os.path.join(BUILD, "slab_latency_harness.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "slab_latency_harness", "-Mdir", os.path.join(BUILD, "obj")] + sources
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-2000:] + build.stderr[-2000:])
        fail("cannot measure, the build failed")

    print("slab_latency: loading planes and starting a pass")
    run = subprocess.Popen([os.path.join(BUILD, "obj", "Vslab_latency_harness")], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    lines = []
    for line in run.stdout:
        lines.append(line)
        if line.startswith("progress:"):
            print("slab_latency: " + line[len("progress: "):].rstrip(), flush=True)
    run.wait()
    output = "".join(lines)
    if "TIMEOUT" in output:
        fail(f"cannot measure, no first read and four captures within {TIMEOUT_CYCLES} core cycles")
    e0 = re.search(r"^E0 (\d+) READS (\d+)", output, re.M)
    captures = re.findall(r"^LANE (\d) CAPTURE (\d+) DATA ([0-9a-fA-Fxz]+)", output, re.M)
    if not e0 or len(captures) != LANES:
        print(output[-2000:])
        fail("cannot measure, the run ended without the edges")

    # Report and judge each lane
    e0_edge = int(e0.group(1))
    reads = int(e0.group(2))
    expected = sum(voxel(k, 0, 0) << (16 * k) for k in range(voxels_per_cycle))
    print(f"slab_latency: E0 at core edge {e0_edge}, {reads} slab macros read")
    failed = reads != voxels_per_cycle
    if failed:
        print(f"slab_latency: expected {voxels_per_cycle} macros at E0")
    for lane_index, edge, data in captures:
        latency = int(edge) - e0_edge
        data_ok = re.fullmatch(r"[0-9a-fA-F]+", data) is not None and int(data, 16) == expected
        print(f"slab_latency: lane {lane_index} captured at edge {edge}, latency {latency} cycles, "
              f"data {data} ({'matches' if data_ok else 'expected %x' % expected})")
        if latency != REQUIRED_LATENCY or not data_ok:
            failed = True
    if failed:
        fail(f"a lane's latency is not {REQUIRED_LATENCY} cycles or it captured other data")
    print(f"slab_latency: PASS, {REQUIRED_LATENCY} cycles at every lane")


if __name__ == "__main__":
    main()
