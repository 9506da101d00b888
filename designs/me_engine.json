{
  "top": "me_engine",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/me_array_path.sv",
    "rtl/me_bank_arb.sv",
    "rtl/me_best.sv",
    "rtl/me_cand_gen.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_collect.sv",
    "rtl/me_config.sv",
    "rtl/me_counter.sv",
    "rtl/me_cur_buf.sv",
    "rtl/me_dispatch.sv",
    "rtl/me_engine.sv",
    "rtl/me_fifo.sv",
    "rtl/me_fill_route.sv",
    "rtl/me_refill_arb.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_result.sv",
    "rtl/me_ring_node.sv",
    "rtl/me_sad_array.sv",
    "rtl/me_search_queue.sv",
    "rtl/me_search_state.sv",
    "rtl/me_sram_256x128.sv",
    "rtl/me_sram_32x46.sv",
    "rtl/me_sram_64x256.sv",
    "rtl/me_sync.sv",
    "rtl/me_tile_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/me_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
