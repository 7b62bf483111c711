{
  "top": "rondavel_mrg",
  "files": [
    "rtl/mrg_pkg.sv",
    "rtl/mrg_sram_64x256.sv",
    "rtl/mrg_sram_128x64.sv",
    "rtl/mrg_clock_gate.sv",
    "rtl/mrg_clock_mux.sv",
    "rtl/mrg_sync.sv",
    "rtl/mrg_reset_sync.sv",
    "rtl/mrg_key_store.sv",
    "rtl/mrg_value_store.sv",
    "rtl/mrg_ring.sv",
    "rtl/mrg_merge_array.sv",
    "rtl/mrg_tie_resolver.sv",
    "rtl/mrg_ingest.sv",
    "rtl/mrg_fetch.sv",
    "rtl/mrg_version_filter.sv",
    "rtl/mrg_egress.sv",
    "rtl/rondavel_mrg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10},
    {"port": "clk_shift0", "period_ns": null, "target_ns": 10},
    {"port": "clk_shift1", "period_ns": null, "target_ns": 10},
    {"port": "clk_shift2", "period_ns": null, "target_ns": 10},
    {"port": "clk_shift3", "period_ns": null, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rondavel_mrg_tb",
    "files": ["tb/rondavel_mrg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_slow_credits",
      "+test=ties",
      "+test=tie_latency",
      "+test=versions",
      "+test=backpressure",
      "+test=empty_runs",
      "+test=jobs",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrg_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_records_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
