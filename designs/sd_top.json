{
  "top": "sd_top",
  "files": [
    "rtl/sd_pkg.sv",
    "rtl/sd_clock_gate.sv",
    "rtl/sd_collector.sv",
    "rtl/sd_config.sv",
    "rtl/sd_dispatcher.sv",
    "rtl/sd_factor_bank.sv",
    "rtl/sd_factor_store.sv",
    "rtl/sd_fwd_stage.sv",
    "rtl/sd_qr.sv",
    "rtl/sd_qr_mac.sv",
    "rtl/sd_reset_sync.sv",
    "rtl/sd_ret_stage.sv",
    "rtl/sd_rotation.sv",
    "rtl/sd_rsqrt.sv",
    "rtl/sd_search.sv",
    "rtl/sd_search_centre.sv",
    "rtl/sd_search_decide.sv",
    "rtl/sd_search_error.sv",
    "rtl/sd_search_sum.sv",
    "rtl/sd_search_zigzag.sv",
    "rtl/sd_slot_queue.sv",
    "rtl/sd_sram_128x64.sv",
    "rtl/sd_sram_256x64.sv",
    "rtl/sd_stream_in.sv",
    "rtl/sd_symbol_setup.sv",
    "rtl/sd_tile.sv",
    "rtl/sd_top.sv",
    "rtl/sd_turn.sv",
    "rtl/sd_vector_buffer.sv"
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
    "sync": false
  },
  "bench": {
    "top": "sd_top_tb",
    "files": [
      "tb/sd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hold,test_mode",
      "+test=caps",
      "+test=blocks",
      "+test=early",
      "+test=malformed,inverse",
      "+test=reset,reset_edge",
      "+test=reset_traffic",
      "+test=reset_matrix",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "sd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sd_top/config.mk",
    "sdc": [
      "constraints/sd_top.sdc"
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
