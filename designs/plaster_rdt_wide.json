{
  "top": "plaster_rdt",
  "files": [
    "rtl/rdt_pkg.sv",
    "rtl/rdt_clock_gate.sv",
    "rtl/rdt_fifo.sv",
    "rtl/wide/rdt_sram_256x256.sv",
    "rtl/rdt_sram_256x128.sv",
    "rtl/rdt_slice.sv",
    "rtl/rdt_slice_coalesce.sv",
    "rtl/rdt_slice_config.sv",
    "rtl/rdt_slice_lookup.sv",
    "rtl/rdt_slice_jump.sv",
    "rtl/wide/rdt_slice_pipeline.sv",
    "rtl/wide/rdt_slice_tags.sv",
    "rtl/rdt_slice_prefix_and.sv",
    "rtl/rdt_slice_queue.sv",
    "rtl/rdt_slice_window.sv",
    "rtl/rdt_spine*.sv",
    "rtl/plaster_rdt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.832
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plaster_rdt_tb",
    "files": [
      "model/rdt_ref_pkg.sv",
      "tb/plaster_rdt_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=resets +seed=2",
      "+test=backpressure +seed=3",
      "+test=window +seed=4",
      "+test=hazards +seed=5",
      "+test=config +seed=6",
      "+test=review +seed=7",
      "+test=cases +seed=8",
      "+test=mixed +seed=9",
      "+test=directed +seed=10",
      "+test=mixed +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdt_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "rdt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wide/plaster_rdt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
