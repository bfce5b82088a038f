{
  "top": "cdeq_tile",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_cd_fir.sv",
    "rtl/cdeq_butterfly.sv",
    "rtl/cdeq_slicer.sv",
    "rtl/cdeq_gradient.sv",
    "rtl/cdeq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cdeq_tb",
    "files": [
      "rtl/cdeq_pkg.sv",
      "rtl/cdeq_clock_gate.sv",
      "rtl/cdeq_sync.sv",
      "rtl/cdeq_sram_2p.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/cdeq_stream_ctrl.sv",
      "rtl/cdeq_corner_turn.sv",
      "rtl/cdeq_reorder.sv",
      "rtl/cdeq_adapter.sv",
      "rtl/cdeq_cfg_rx.sv",
      "rtl/cdeq_cfg_regs.sv",
      "rtl/cdeq_top.sv",
      "tb/cdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=masked",
      "+test=saturation",
      "+test=restart",
      "+test=defaults",
      "+test=reset_x"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdeq_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}