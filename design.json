{
  "top": "tahoma_tvp",
  "files": [
    "rtl/tvp_pkg.sv",
    "rtl/tvp_sync.sv",
    "rtl/tvp_reset_sync.sv",
    "rtl/tvp_clock_gate.sv",
    "rtl/tvp_cfg_core.sv",
    "rtl/tvp_ahb_regs.sv",
    "rtl/tvp_tap.sv",
    "rtl/tvp_mbist.sv",
    "rtl/tvp_bank_ram.sv",
    "rtl/tvp_bank.sv",
    "rtl/tvp_stream_in.sv",
    "rtl/tvp_project.sv",
    "rtl/tvp_scatter_bus.sv",
    "rtl/tvp_fill_seq.sv",
    "rtl/tvp_lane.sv",
    "rtl/tvp_fill_tile.sv",
    "rtl/tvp_stream_out.sv",
    "rtl/tahoma_tvp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tahoma_tvp_tb",
    "files": [
      "tb/tvp_tb_ahb_master.sv",
      "tb/tvp_tb_jtag_driver.sv",
      "tb/tahoma_tvp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=motion",
      "+test=collide",
      "+test=disocclusion",
      "+test=backpressure",
      "+test=config",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=tap",
      "+test=length"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tvp_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "tvp_fill_tile",
      "design": "designs/tvp_fill_tile.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tahoma_tvp/config.mk",
    "sdc": [
      "flow/constraints/tahoma_tvp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
