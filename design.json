{
  "top": "stk",
  "files": [
    "rtl/stk.v",
    "rtl/stk_window_writer.v",
    "rtl/stk_arc_bound.v",
    "rtl/stk_turn_table.v",
    "rtl/stk_direction.v",
    "rtl/stk_dash_walker.v",
    "rtl/stk_join_cap.v",
    "rtl/stk_recip_table.v",
    "rtl/stk_arc_table.v",
    "rtl/stk_rotator.v",
    "rtl/stk_rsqrt_table.v",
    "rtl/stk_packer.v",
    "rtl/stk_drain.v",
    "rtl/stk_async_fifo.v",
    "rtl/stk_sram_512x32.v",
    "rtl/stk_clock_gate.v",
    "rtl/stk_clock_mux.v",
    "rtl/stk_sync.v",
    "rtl/stk_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "stk_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ras_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "stk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ras_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stk_tb",
    "files": [
      "tb/stk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=joins",
      "+test=caps",
      "+test=dashes",
      "+test=config",
      "+test=short",
      "+test=range",
      "+test=pathend",
      "+test=mix",
      "+test=reset_stk",
      "+test=reset_ras",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stk_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config/stk.tcl",
    "sdc": [
      "constraints/stk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
