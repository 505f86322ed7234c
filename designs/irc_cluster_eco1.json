{
  "top": "irc_cluster",
  "files": [
    "build/irc_cluster_eco1/src/rtl/irc_pkg.sv",
    "rtl/irc_bcast.sv",
    "rtl/irc_clock_gate.sv",
    "build/irc_cluster_eco1/src/rtl/irc_cluster.sv",
    "rtl/irc_ctrl.sv",
    "rtl/irc_dot32.sv",
    "rtl/irc_dot32_csa.sv",
    "rtl/irc_f64_to_f32.sv",
    "rtl/irc_fma64.sv",
    "rtl/irc_fma64_lzc.sv",
    "rtl/irc_fp64_add.sv",
    "rtl/irc_norm.sv",
    "rtl/irc_panel_bank.sv",
    "rtl/irc_pnl_in.sv",
    "build/irc_cluster_eco1/src/rtl/irc_regs.sv",
    "rtl/irc_res_out.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_resid_bank.sv",
    "build/irc_cluster_eco1/src/rtl/irc_ring.sv",
    "build/irc_cluster_eco1/src/rtl/irc_ring_node.sv",
    "rtl/irc_slice.sv",
    "rtl/irc_sram_128x64.sv",
    "rtl/irc_sram_256x128.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_tile.sv",
    "rtl/irc_tile_out.sv",
    "rtl/irc_tile_seq.sv",
    "rtl/irc_update.sv",
    "rtl/irc_vec_reg.sv",
    "rtl/irc_xb_store.sv",
    "rtl/irc_xbar.sv",
    "models/fakeram7_128x64.sv",
    "models/fakeram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irc_tb",
    "files": [
      "build/irc_cluster_eco1/src/tb/irc_tb_stream.sv",
      "build/irc_cluster_eco1/src/tb/irc_tb_results.sv",
      "build/irc_cluster_eco1/src/tb/irc_tb.sv"
    ],
    "data": [
      "build/irc_cluster_eco1/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=resid",
      "+test=vecload",
      "+test=special",
      "+test=backpressure",
      "+test=reset",
      "+test=ring",
      "+test=panel",
      "+test=cycles",
      "+test=pulse_write",
      "+test=reset_edge",
      "+test=pulse_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/irc_cluster_eco1/src/model/irc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "irc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irc_cluster_eco1_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fp32_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lower-precision FPGA floating-point units (reference document)"
    ]
  }
}
