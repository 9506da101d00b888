{
  "top": "seacliff_me_64",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/me_sram_256x128.sv",
    "rtl/me_sram_64x256.sv",
    "rtl/me_sram_32x46.sv",
    "rtl/me_clock_gate.sv",
    "rtl/me_search_queue.sv",
    "rtl/me_search_state.sv",
    "rtl/me_tile_cache.sv",
    "rtl/me_cand_gen.sv",
    "rtl/me_best.sv",
    "rtl/me_result.sv",
    "rtl/me_sad_array.sv",
    "rtl/me_cur_buf.sv",
    "rtl/me_bank_arb.sv",
    "rtl/me_array_path.sv",
    "rtl/me_engine.sv",
    "rtl/me_sync.sv",
    "rtl/me_reset_sync.sv",
    "rtl/me_fifo.sv",
    "rtl/me_counter.sv",
    "rtl/me_dispatch.sv",
    "rtl/me_refill_arb.sv",
    "rtl/me_fill_route.sv",
    "rtl/me_collect.sv",
    "rtl/me_config.sv",
    "rtl/me_ring_node.sv",
    "rtl/seacliff_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seacliff_tb",
    "files": [
      "model/me_ref_pkg.sv",
      "tb/seacliff_tb_pkg.sv",
      "tb/me_tb_source.sv",
      "tb/me_tb_fabric.sv",
      "tb/me_tb_result_sink.sv",
      "tb/me_tb_ring_master.sv",
      "tb/me_tb_port_checker.sv",
      "tb/seacliff_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=early_term",
      "+test=cache_corners",
      "+test=bound_order",
      "+test=invalidate",
      "+test=fabric_ready",
      "+test=one_engine",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/me_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_32x46",
    "me_engine_64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/seacliff_me.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "SEACLIFF_ME_64": "1"
  }
}
