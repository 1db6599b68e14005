{
  "top": "ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq.sv",
    "rtl/ceq_clkgate.sv",
    "rtl/ceq_divider.sv",
    "rtl/ceq_est.sv",
    "rtl/ceq_in.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_mbist.sv",
    "rtl/ceq_mbist_collar.sv",
    "rtl/ceq_out.sv",
    "rtl/ceq_regs.sv",
    "rtl/ceq_rst_sync.sv",
    "rtl/ceq_sched.sv",
    "rtl/ceq_solve.sv",
    "rtl/ceq_solve_fetch.sv",
    "rtl/ceq_solve_vec.sv",
    "rtl/ceq_sram.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_tapdr.sv",
    "rtl/ceq_tree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    },
    {
      "port": "hclk",
      "period_ns": 9.6154,
      "target_ns": 9.6154
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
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
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv",
      "tb/ceq_tb_ahb.sv",
      "tb/ceq_tb_monitor.sv",
      "tb/ceq_tb_source.sv",
      "tb/ceq_tb_tap.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=ownership",
      "+test=mbist",
      "+test=ahb",
      "+test=backpressure",
      "+test=drops",
      "+test=sof",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_tck",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
