{
  "top": "sd_tile",
  "files": [
    "rtl/sd_pkg.sv",
    "rtl/sd_clock_gate.sv",
    "rtl/sd_factor_bank.sv",
    "rtl/sd_fwd_stage.sv",
    "rtl/sd_ret_stage.sv",
    "rtl/sd_rotation.sv",
    "rtl/sd_search.sv",
    "rtl/sd_search_centre.sv",
    "rtl/sd_search_decide.sv",
    "rtl/sd_search_error.sv",
    "rtl/sd_search_sum.sv",
    "rtl/sd_search_zigzag.sv",
    "rtl/sd_slot_queue.sv",
    "rtl/sd_symbol_setup.sv",
    "rtl/sd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sd_tile_tb",
    "files": [
      "tb/sd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=hold",
      "+test=pass",
      "+test=reset",
      "+test=deep",
      "+test=caps",
      "+test=edge",
      "+test=refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sd_tile/config.mk",
    "sdc": [
      "constraints/sd_tile.sdc"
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
