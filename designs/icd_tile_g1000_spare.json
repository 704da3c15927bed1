{
  "top": "icd_tile",
  "files": [
    "rtl/icd_pkg.sv",
    "rtl/icd_tile_branch.sv",
    "rtl/icd_tile_combiner.sv",
    "rtl/icd_tile_control.sv",
    "rtl/icd_tile_levels.sv",
    "rtl/icd_tile_recursion.sv",
    "rtl/icd_tile_reorder.sv",
    "rtl/icd_tile_samples.sv",
    "rtl/icd_tile_window.sv",
    "rtl/icd_tile.sv"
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
    "port": "ctl_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "icd_tile_tb",
    "files": [
      "tb/icd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_stream",
      "tests/cases/tile_typical",
      "tests/cases/tile_narrow",
      "tests/cases/tile_narrow_complement"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=typical",
      "+test=reload",
      "+test=drain",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=narrow",
      "+test=memoryless"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/tile_settings.tcl",
    "sdc": [
      "constraints/icd_tile_func.sdc"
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
