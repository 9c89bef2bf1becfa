{
  "top": "scanout_assembler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/decoder_lane.sv",
    "rtl/die_port.sv",
    "rtl/display_port.sv",
    "rtl/ecc_decoder.sv",
    "rtl/ecc_encoder.sv",
    "rtl/fence_ctrl.sv",
    "rtl/lane_coefficients.sv",
    "rtl/lane_lift.sv",
    "rtl/lane_unpack.sv",
    "rtl/line_buffer_ram.sv",
    "rtl/pixel_fifo.sv",
    "rtl/receive_ram.sv",
    "rtl/request_gen.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/scanout.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_dispatch.sv",
    "rtl/write_xbar.sv",
    "rtl/scanout_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pix_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scanout_assembler_tb",
    "files": [
      "tb/scanout_tb_pkg.sv",
      "tb/die_agent_pkg.sv",
      "tb/display_agent_pkg.sv",
      "tb/scanout_assembler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/10fs",
    "plusargs": [
      "+test=workload +lanes=2",
      "+test=stress +seed=1 +lanes=2",
      "+test=repeat+core_reset_fifo +lanes=2",
      "+test=core_reset +lanes=2",
      "+test=pixel_reset +lanes=2",
      "+test=status+lock_edge +lanes=2",
      "+test=reset_inflight +lanes=2",
      "+test=fence_reposts +lanes=2",
      "+test=map_move +lanes=2",
      "+test=release_lost+grid_reset +lanes=2",
      "+test=pixel_reset_deadline+reset_outputs +lanes=2",
      "+test=first_flip +lanes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/transform.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scanout_gpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
