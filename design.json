{
  "top": "dgm_top",
  "files": [
    "rtl/common/dgm_bist_collar.sv",
    "rtl/common/dgm_clock_gate.sv",
    "rtl/common/dgm_clock_mux.sv",
    "rtl/common/dgm_reset_sync.sv",
    "rtl/common/dgm_sram_1p.sv",
    "rtl/common/dgm_sram_2p.sv",
    "rtl/common/dgm_sync.sv",
    "rtl/part/dgm_booth_mult.sv",
    "rtl/part/dgm_booth_rows.sv",
    "rtl/part/dgm_chan.sv",
    "rtl/part/dgm_coef_table.sv",
    "rtl/part/dgm_crossfade.sv",
    "rtl/part/dgm_csa_tree.sv",
    "rtl/part/dgm_delay_line.sv",
    "rtl/part/dgm_dual_product.sv",
    "rtl/part/dgm_fd_filter.sv",
    "rtl/part/dgm_gain_correct.sv",
    "rtl/part/dgm_gain_table.sv",
    "rtl/part/dgm_history_window.sv",
    "rtl/part/dgm_part.sv",
    "rtl/part/dgm_part_config.sv",
    "rtl/top/dgm_ahb_slave.sv",
    "rtl/top/dgm_bridge.sv",
    "rtl/top/dgm_bridge_fabric.sv",
    "rtl/top/dgm_bridge_sample.sv",
    "rtl/top/dgm_cfg_master.sv",
    "rtl/top/dgm_io_regs.sv",
    "rtl/top/dgm_mbist_ctrl.sv",
    "rtl/top/dgm_mbist_sync.sv",
    "rtl/top/dgm_rls.sv",
    "rtl/top/dgm_rls_mult.sv",
    "rtl/top/dgm_rls_norm.sv",
    "rtl/top/dgm_tap.sv",
    "rtl/top/dgm_top.sv",
    "rtl/top/dgm_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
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
    "top": "dgm_tb",
    "files": [
      "tb/dgm_tb_pkg.sv",
      "tb/dgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=mbist",
      "+test=resets +seed=3",
      "+test=reload",
      "+test=enable",
      "+test=bringup",
      "+test=datapath",
      "+test=frozen",
      "+test=covariance",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/datapath.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "dgm_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dgm_top.cfg.tcl",
    "sdc": [
      "constraints/dgm_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
