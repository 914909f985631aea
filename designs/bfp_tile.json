{
  "top": "bfp_tile",
  "files": [
    "rtl/bfp_pkg.sv",
    "rtl/bfp_hash_pkg.sv",
    "rtl/bfp_clock_gate.sv",
    "rtl/bfp_bank_ram.sv",
    "rtl/bfp_line_ram.sv",
    "rtl/bfp_input_queue.sv",
    "rtl/bfp_hash.sv",
    "rtl/bfp_bank_arbiter.sv",
    "rtl/bfp_bloom_bank.sv",
    "rtl/bfp_probe_window.sv",
    "rtl/bfp_scatter.sv",
    "rtl/bfp_line_queue.sv",
    "rtl/bfp_line_reader.sv",
    "rtl/bfp_tile_ctrl.sv",
    "rtl/bfp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfp_tile_tb",
    "files": [
      "tb/bfp_tb_pkg.sv",
      "tb/bfp_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_word",
      "+test=partial",
      "+test=control",
      "+test=reset",
      "+test=backpressure",
      "+test=dense",
      "+test=buffers",
      "+test=counts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfp_tile/config.mk",
    "sdc": [
      "constraints/bfp_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
