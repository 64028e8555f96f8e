{
  "top": "lane",
  "files": [
    "rtl/common/proj_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/prefix_adder.sv",
    "rtl/common/reciprocal.sv",
    "rtl/common/window_ram.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_bank.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/lane_delay.sv",
    "rtl/lane/lane_detector.sv",
    "rtl/lane/lane_drain.sv",
    "rtl/lane/lane_footprint.sv",
    "rtl/lane/lane_magnification.sv",
    "rtl/lane/lane_merge.sv",
    "rtl/lane/lane_register.sv",
    "rtl/lane/lane_rotation.sv",
    "rtl/lane/lane_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+case=basic +seed=1",
      "+case=r4 +seed=2 +credit_rate=100",
      "+case=r5 +seed=3 +credit_rate=10",
      "+case=saturate +seed=4",
      "+case=clip +seed=5 +credit_rate=30",
      "+case=skip +seed=6 +credit_rate=80",
      "+case=basic +seed=7 +reset_vox=4100",
      "+case=basic +seed=8 +reset_beat=200",
      "+case=depth +seed=9",
      "+case=banks +seed=10 +reset_vox=796",
      "+case=edges +seed=11 +credit_rate=70",
      "+case=zero +seed=12 +credit_rate=100 +reset_beat=498"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/projector_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_at_two_voxels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
