{
  "top": "projector",
  "files": [
    "rtl/common/proj_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bits.sv",
    "rtl/common/reset_sync.sv",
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
    "rtl/lane/lane_weights.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/cone_limiter.sv",
    "rtl/top/drain_arbiter.sv",
    "rtl/top/fifo_storage.sv",
    "rtl/top/geometry_shadow.sv",
    "rtl/top/lane_setup.sv",
    "rtl/top/output_buffer.sv",
    "rtl/top/packet_decoder.sv",
    "rtl/top/pass_control.sv",
    "rtl/top/pass_engine.sv",
    "rtl/top/read_sequencer.sv",
    "rtl/top/register_file.sv",
    "rtl/top/reset_copy.sv",
    "rtl/top/reset_stage.sv",
    "rtl/top/retirement_controller.sv",
    "rtl/top/slab_array.sv",
    "rtl/top/slab_ram.sv",
    "rtl/top/slab_read_pipeline.sv",
    "rtl/top/slot_table.sv",
    "rtl/top/stream_input.sv",
    "rtl/top/stream_output.sv",
    "rtl/top/window_status.sv",
    "rtl/top/projector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "projector_tb",
    "files": [
      "tb/projector/projector_tb_pkg.sv",
      "tb/projector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=case +case=r1+r2+r3 +seed=2 +gaps=20 +ready=70",
      "+test=skip_start +case=skip_start +seed=13 +gaps=10 +ready=85",
      "+test=drain_overlap +seed=14",
      "+test=case +case=packets+geometry +seed=5 +gaps=20 +ready=75 +records",
      "+test=backpressure +case=r1 +seed=22 +ready=bursts +gaps=5",
      "+test=core_reset +case=r1 +seed=7 +gaps=10 +ready=80",
      "+test=noc_reset +case=r2 +seed=8 +ready=85",
      "+test=both_reset +case=r3 +seed=9 +gaps=10 +ready=85",
      "+test=reset_sweep +seed=10",
      "+test=hold_reset +case=r1 +seed=11 +ready=90",
      "+test=drain_reset +case=r2 +seed=12 +ready=bursts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/projector_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/projector/config.mk",
    "sdc": [
      "flow/projector/func.sdc"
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
