{
  "top": "tvp_fill_tile",
  "files": [
    "rtl/tvp_pkg.sv",
    "rtl/tvp_clock_gate.sv",
    "rtl/tvp_lane.sv",
    "rtl/tvp_fill_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tahoma_tvp_tb",
    "files": [
      "rtl/tvp_sync.sv",
      "rtl/tvp_reset_sync.sv",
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
      "rtl/tvp_stream_out.sv",
      "rtl/tahoma_tvp.sv",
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
    "instance": "dut.g_tile[0].u_tile",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=motion",
      "+test=disocclusion",
      "+test=backpressure",
      "+test=tap"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tvp_fill_tile/config.mk",
    "sdc": [
      "flow/constraints/tvp_fill_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
