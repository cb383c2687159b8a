{
  "top": "lpm_top",
  "files": [
    "build/eco/src/rtl/lpm_pkg.sv",
    "build/eco/src/rtl/lpm_sync.sv",
    "build/eco/src/rtl/lpm_clock_gate.sv",
    "build/eco/src/rtl/lpm_sram_256x64.sv",
    "build/eco/src/rtl/lpm_popcount.sv",
    "build/eco/src/rtl/lpm_next_address.sv",
    "build/eco/src/rtl/lpm_leaf_select.sv",
    "build/eco/src/rtl/lpm_index.sv",
    "build/eco/src/rtl/lpm_level.sv",
    "build/eco/src/rtl/lpm_word_copy.sv",
    "build/eco/src/rtl/lpm_result_stage.sv",
    "build/eco/src/rtl/lpm_slice.sv",
    "build/eco/src/rtl/lpm_host_decoder.sv",
    "build/eco/src/rtl/lpm_command_fifo.sv",
    "build/eco/src/rtl/lpm_response_fifo.sv",
    "build/eco/src/rtl/lpm_flush_control.sv",
    "build/eco/src/rtl/lpm_update_engine.sv",
    "build/eco/src/rtl/lpm_staging_buffer.sv",
    "build/eco/src/rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lookup_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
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
      "build/eco/src/tb/lpm_top_tb.sv"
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
  "model": "build/eco/src/model/lpm_model.py",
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
