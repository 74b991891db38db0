{
  "top": "ddp",
  "files": [
    "rtl/ddp_pkg.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sync.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_reset_seen.sv",
    "rtl/ddp_fifo.sv",
    "rtl/ddp_tile_accumulator.sv",
    "rtl/ddp_tile_east_output.sv",
    "rtl/ddp_tile_edge_mapper.sv",
    "rtl/ddp_tile_interpolator.sv",
    "rtl/ddp_tile_param_queue.sv",
    "rtl/ddp_tile_pipeline_control.sv",
    "rtl/ddp_tile_reply_queue.sv",
    "rtl/ddp_tile_row_control.sv",
    "rtl/ddp_tile_west_buffer.sv",
    "rtl/ddp_tile.sv",
    "rtl/ddp_sram.sv",
    "rtl/ddp_feeder_arbiter.sv",
    "rtl/ddp_feeder_divider.sv",
    "rtl/ddp_feeder_integrator.sv",
    "rtl/ddp_feeder_queue.sv",
    "rtl/ddp_feeder_reply.sv",
    "rtl/ddp_feeder_rows.sv",
    "rtl/ddp_feeder_table.sv",
    "rtl/ddp_feeder_view.sv",
    "rtl/ddp_feeder.sv",
    "rtl/ddp_ahb_slave.sv",
    "rtl/ddp_async_fifo.sv",
    "rtl/ddp_load_dispatch.sv",
    "rtl/ddp_load_ingress.sv",
    "rtl/ddp_reg_bridge.sv",
    "rtl/ddp_reg_file.sv",
    "rtl/ddp_reset_control.sv",
    "rtl/ddp.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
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
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddp_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/ddp_tb_pkg.sv",
      "tb/ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_case.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=edges",
      "+test=conflicts",
      "+test=resets",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=crossings",
      "+test=ahb",
      "+test=saturate",
      "+test=skew",
      "+test=model",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddp_model.py",
  "macros": [
    "fakeram_256x128",
    "ddp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddp.mk",
    "sdc": [
      "constraints/ddp.sdc"
    ]
  },
  "goal": {
    "figure": "voxel_rate_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
