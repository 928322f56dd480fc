{
  "top": "dbf_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_cell.sv",
    "rtl/revision_bit.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/ram_2p.sv",
    "rtl/ram_1p.sv",
    "rtl/part_write.sv",
    "rtl/delay_acc.sv",
    "rtl/window_reader.sv",
    "rtl/farrow.sv",
    "rtl/cweight.sv",
    "rtl/elem_sum.sv",
    "rtl/part_ctrl.sv",
    "rtl/dbf_part.sv",
    "rtl/clk_rst.sv",
    "rtl/cnv_in.sv",
    "rtl/apb_slave.sv",
    "rtl/regs.sv",
    "rtl/trig_table.sv",
    "rtl/steer.sv",
    "rtl/beam_sum.sv",
    "rtl/beam_out.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bf",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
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
    "top": "tb_dbf",
    "files": [
      "tb/tb_dbf.sv"
    ],
    "inc": [],
    "defines": ["DBF_TOP_SCAN_MODE"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=gaps",
      "+test=jumps",
      "+test=range",
      "+test=dwell",
      "+test=reload",
      "+test=regs",
      "+test=phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dbf_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dbf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
