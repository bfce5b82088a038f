{
  "top": "cdeq_top",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/cdeq_clock_gate.sv",
    "rtl/cdeq_sync.sv",
    "rtl/cdeq_sram_2p.sv",
    "rtl/cdeq_cd_fir.sv",
    "rtl/cdeq_butterfly.sv",
    "rtl/cdeq_slicer.sv",
    "rtl/cdeq_gradient.sv",
    "rtl/cdeq_tile.sv",
    "rtl/cdeq_stream_ctrl.sv",
    "rtl/cdeq_corner_turn.sv",
    "rtl/cdeq_reorder.sv",
    "rtl/cdeq_adapter.sv",
    "rtl/cdeq_cfg_rx.sv",
    "rtl/cdeq_cfg_regs.sv",
    "rtl/cdeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdeq_tb",
    "files": [
      "tb/cdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=short_reset",
      "+test=reacquire"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cdeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdeq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_cycles_excess",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}