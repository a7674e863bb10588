{
  "top": "am_tile",
  "files": [
    "rtl/am_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tile_arbiter.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_lookup.sv",
    "rtl/tile_bank.sv",
    "rtl/tile_road.sv",
    "rtl/tile_config.sv",
    "rtl/am_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "am_tile_tb",
    "files": [
      "tb/am_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=stress",
      "+test=forward",
      "+test=queue",
      "+test=similar",
      "+test=clear",
      "+test=reset",
      "+test=wrap",
      "+test=chains",
      "+test=roads"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/am_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/am_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bitmap_updates",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
