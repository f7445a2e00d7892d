{
  "top": "binner",
  "files": [
    "build/eco/src/rtl/common/bin_sync.sv",
    "build/eco/src/rtl/common/bin_clock_gate.sv",
    "build/eco/src/rtl/common/bin_sram_mask.sv",
    "build/eco/src/rtl/slice/bin_slice_in.sv",
    "build/eco/src/rtl/slice/bin_footprint.sv",
    "build/eco/src/rtl/slice/bin_tile_test.sv",
    "build/eco/src/rtl/slice/bin_bin_update.sv",
    "build/eco/src/rtl/slice/bin_drain.sv",
    "build/eco/src/rtl/slice/bin_slice.sv",
    "build/eco/src/rtl/top/bin_sram_state.sv",
    "build/eco/src/rtl/top/bin_sram_tail.sv",
    "build/eco/src/rtl/top/bin_geom_in.sv",
    "build/eco/src/rtl/top/bin_state_table.sv",
    "build/eco/src/rtl/top/bin_broadcast.sv",
    "build/eco/src/rtl/top/bin_drain_merge.sv",
    "build/eco/src/rtl/top/bin_tail_update.sv",
    "build/eco/src/rtl/top/bin_prim_ids.sv",
    "build/eco/src/rtl/top/bin_axi_write.sv",
    "build/eco/src/rtl/top/bin_apb_regs.sv",
    "build/eco/src/rtl/top/bin_cdc.sv",
    "build/eco/src/rtl/top/bin_return_pipe.sv",
    "build/eco/src/rtl/top/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "build/eco/src/tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=scattered",
      "+test=large",
      "+test=slots,rect_modes",
      "+test=batches",
      "+test=frames",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both +seed=5",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bin_model_pkg.sv",
  "macros": [
    "bin_slice",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/binner.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prim_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
