{
  "top": "me_engine_64",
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
    "rtl/me_engine.sv"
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
  "bench": {
    "top": "me_engine_tb",
    "files": [
      "model/me_ref_pkg.sv",
      "tb/seacliff_tb_pkg.sv",
      "tb/me_tb_source.sv",
      "tb/me_tb_result_sink.sv",
      "tb/engine/me_engine_fabric.sv",
      "tb/engine/me_engine_monitor.sv",
      "tb/engine/me_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=full",
      "+test=deep_queue",
      "+test=early_term",
      "+test=cache",
      "+test=invalidate",
      "+test=reset_core",
      "+test=fills",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=window_skip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/me_ref_pkg.sv",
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
