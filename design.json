{
  "top": "overfall",
  "files": [
    "rtl/ovf_pkg.sv",
    "rtl/ovf_sync.sv",
    "rtl/ovf_reset_sync.sv",
    "rtl/ovf_clock_gate.sv",
    "rtl/ovf_clock_mux.sv",
    "rtl/ovf_async_fifo.sv",
    "rtl/ovf_sram_2p_256x32.sv",
    "rtl/ovf_sram_1p_512x32.sv",
    "rtl/ovf_sram_2p_512x32.sv",
    "rtl/ovf_link_rx.sv",
    "rtl/ovf_link_tx.sv",
    "rtl/ovf_regs.sv",
    "rtl/ovf_seq.sv",
    "rtl/ovf_xpose.sv",
    "rtl/ovf_comp.sv",
    "rtl/ovf_colshear_pkg.sv",
    "rtl/ovf_rowshear.sv",
    "rtl/ovf_colshear_pairs.sv",
    "rtl/ovf_colshear_space.sv",
    "rtl/ovf_colshear.sv",
    "rtl/ovf_rotate.sv",
    "rtl/ovf_tap.sv",
    "rtl/ovf_mbist_memory.sv",
    "rtl/ovf_mbist.sv",
    "rtl/ovf_dft.sv",
    "rtl/ovf_core.sv",
    "rtl/overfall.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "li_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "overfall_tb",
    "files": [
      "tests/overfall_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_negative",
      "+test=turns",
      "+test=mirror",
      "+test=residues",
      "+test=backpressure",
      "+test=overwrite",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=tap",
      "+test=mbist",
      "+test=shift_power"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ovf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "row_cycles_x_p",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
