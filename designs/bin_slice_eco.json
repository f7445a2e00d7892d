{
  "top": "bin_slice",
  "files": [
    "build/eco/src/rtl/common/bin_clock_gate.sv",
    "build/eco/src/rtl/common/bin_sram_mask.sv",
    "build/eco/src/rtl/slice/bin_slice_in.sv",
    "build/eco/src/rtl/slice/bin_footprint.sv",
    "build/eco/src/rtl/slice/bin_tile_test.sv",
    "build/eco/src/rtl/slice/bin_bin_update.sv",
    "build/eco/src/rtl/slice/bin_drain.sv",
    "build/eco/src/rtl/slice/bin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "binner_tb",
    "files": [
      "build/eco/src/rtl/common/bin_sync.sv",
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
      "build/eco/src/rtl/top/binner.sv",
      "build/eco/src/tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/bin_slice.sdc"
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
