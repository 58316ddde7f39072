{
  "top": "otb_top",
  "files": [
    "rtl/lib/cell_clk_mux.sv",
    "rtl/lib/cell_icg.sv",
    "rtl/lib/cell_rst_sync.sv",
    "rtl/lib/cell_sync.sv",
    "rtl/lib/mem_256x128.sv",
    "rtl/lib/mem_64x256.sv",
    "rtl/slice/otb_slice.sv",
    "rtl/slice/slc_chain.sv",
    "rtl/slice/slc_collar.sv",
    "rtl/slice/slc_emit.sv",
    "rtl/slice/slc_load.sv",
    "rtl/slice/slc_moments.sv",
    "rtl/slice/slc_ptr.sv",
    "rtl/slice/slc_read.sv",
    "rtl/slice/slc_scatter.sv",
    "rtl/slice/slc_sort_ctrl.sv",
    "rtl/slice/slc_walk.sv",
    "rtl/top/fp_add.sv",
    "rtl/top/fp_align.sv",
    "rtl/top/fp_booth_csa.sv",
    "rtl/top/fp_booth_digits.sv",
    "rtl/top/fp_clock_gates.sv",
    "rtl/top/fp_from_int.sv",
    "rtl/top/fp_leading_bytes.sv",
    "rtl/top/fp_mul.sv",
    "rtl/top/fp_normalize.sv",
    "rtl/top/fp_recip_step.sv",
    "rtl/top/fp_round.sv",
    "rtl/top/otb_apb.sv",
    "rtl/top/otb_bist_ctrl.sv",
    "rtl/top/otb_dispatch.sv",
    "rtl/top/otb_dist.sv",
    "rtl/top/otb_merge.sv",
    "rtl/top/otb_node_fp.sv",
    "rtl/top/otb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
    "top": "otb_tb",
    "files": [
      "tb/otb_model_pkg.sv",
      "tb/otb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_conflict",
      "+test=node_stall",
      "+test=resets",
      "+test=bist",
      "+test=level",
      "+test=framing",
      "+test=edges",
      "+test=random_ready",
      "+test=handover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/otb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "otb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otb_top/config.mk",
    "sdc": [
      "constraints/otb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_ppkc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
