{
  "top": "jacksmelt_cfu",
  "files": [
    "rtl/cfu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/uniform_predictor.sv",
    "rtl/verdict_tree.sv",
    "rtl/uniform_pipe.sv",
    "rtl/slot_arbiter.sv",
    "rtl/tag_array.sv",
    "rtl/data_array.sv",
    "rtl/miss_unit.sv",
    "rtl/line_crossbar.sv",
    "rtl/walk_block.sv",
    "rtl/divergent_engine.sv",
    "rtl/reissue_queue.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/ahb_regs.sv",
    "rtl/jacksmelt_cfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cfu_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/cfu_ref_model.sv",
      "tb/cfu_stimulus.sv",
      "tb/cfu_fabric.sv",
      "tb/ahb_master.sv",
      "tb/cfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=order",
      "+test=queue_full",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=same_line",
      "+test=claims",
      "+test=random",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jacksmelt_cfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_loads_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
