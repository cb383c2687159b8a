{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_popcount.sv",
    "rtl/lpm_next_address.sv",
    "rtl/lpm_leaf_select.sv",
    "rtl/lpm_index.sv",
    "rtl/lpm_level.sv",
    "rtl/lpm_word_copy.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/lpm_slice.sv",
    "rtl/lpm_host_decoder.sv",
    "rtl/lpm_command_fifo.sv",
    "rtl/lpm_response_fifo.sv",
    "rtl/lpm_flush_control.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_staging_buffer.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lookup_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lookup_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=routes",
      "+test=commit",
      "+test=packets",
      "+test=lookup_reset",
      "+test=fill_reset",
      "+test=host_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=ping"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "lpm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
