{
  "top": "bfp_top",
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
    "rtl/bfp_tile.sv",
    "rtl/bfp_sync.sv",
    "rtl/bfp_reset_ctrl.sv",
    "rtl/bfp_row_input.sv",
    "rtl/bfp_dispatch.sv",
    "rtl/bfp_stage.sv",
    "rtl/bfp_merge_node.sv",
    "rtl/bfp_merge_chain.sv",
    "rtl/bfp_status.sv",
    "rtl/bfp_revision_pkg.sv",
    "rtl/bfp_tie_pair.sv",
    "rtl/bfp_revision.sv",
    "rtl/bfp_output.sv",
    "rtl/bfp_feedthrough.sv",
    "rtl/bfp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfp_top_tb",
    "files": [
      "tb/bfp_tb_pkg.sv",
      "tb/bfp_top_tb.sv"
    ],
    "inc": [
      "tb",
      "release"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flush_stall",
      "+test=conflict_control",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets_min",
      "+test=feedthrough",
      "+test=status",
      "+test=mixed",
      "+test=dense",
      "+test=buffers",
      "+test=long_batch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfp_model.py",
  "macros": [
    "bfp_tile",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfp_top/config.mk",
    "sdc": [
      "constraints/bfp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
