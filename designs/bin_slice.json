{
  "top": "bin_slice",
  "files": [
    "rtl/common/bin_clock_gate.sv",
    "rtl/common/bin_sram_mask.sv",
    "rtl/slice/bin_slice_in.sv",
    "rtl/slice/bin_footprint.sv",
    "rtl/slice/bin_tile_test.sv",
    "rtl/slice/bin_bin_update.sv",
    "rtl/slice/bin_drain.sv",
    "rtl/slice/bin_slice.sv"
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
      "rtl/common/bin_sync.sv",
      "rtl/top/bin_sram_state.sv",
      "rtl/top/bin_sram_tail.sv",
      "rtl/top/bin_geom_in.sv",
      "rtl/top/bin_state_table.sv",
      "rtl/top/bin_broadcast.sv",
      "rtl/top/bin_drain_merge.sv",
      "rtl/top/bin_tail_update.sv",
      "rtl/top/bin_prim_ids.sv",
      "rtl/top/bin_axi_write.sv",
      "rtl/top/bin_apb_regs.sv",
      "rtl/top/bin_cdc.sv",
      "rtl/top/bin_return_pipe.sv",
      "rtl/top/binner.sv",
      "tb/binner_tb.sv"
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
      "+test=slots",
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
  "model": "model/bin_model_pkg.sv",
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
