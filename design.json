{
  "top": "am_engine",
  "files": [
    "rtl/am_pkg.sv",
    "rtl/am_engine.sv",
    "rtl/am_tile.sv",
    "rtl/apb_slave.sv",
    "rtl/bc_station.sv",
    "rtl/clock_gate.sv",
    "rtl/config_bus.sv",
    "rtl/config_master.sv",
    "rtl/engine_checks.sv",
    "rtl/engine_registers.sv",
    "rtl/fitter.sv",
    "rtl/fitter_chi2.sv",
    "rtl/fitter_fifo.sv",
    "rtl/fitter_mac.sv",
    "rtl/hit_store.sv",
    "rtl/hit_store_layer.sv",
    "rtl/ingress.sv",
    "rtl/ingress_layer.sv",
    "rtl/merge_arbiter.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/road_merge.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_arbiter.sv",
    "rtl/tile_bank.sv",
    "rtl/tile_config.sv",
    "rtl/tile_lookup.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_road.sv",
    "rtl/track_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "am_engine_tb",
    "files": [
      "tb/am_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fitsat",
      "+test=alias",
      "+test=late",
      "+test=burst",
      "+test=tags",
      "+test=threshold",
      "+test=refire"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/am_model.py",
  "macros": [
    "am_tile",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/am_engine.func.sdc"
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
