{
  "top": "zbp_top",
  "files": [
    "build/eco/rtl/zbp_icg.sv",
    "build/eco/rtl/zbp_sync.sv",
    "build/eco/rtl/zbp_rst_sync.sv",
    "build/eco/rtl/zbp_clk_mux.sv",
    "build/eco/rtl/zbp_sram_512x64.sv",
    "build/eco/rtl/zbp_sram_2048x64.sv",
    "build/eco/rtl/zbp_march.sv",
    "build/eco/rtl/zbp_part_io.sv",
    "build/eco/rtl/zbp_part_cfg.sv",
    "build/eco/rtl/zbp_angle.sv",
    "build/eco/rtl/zbp_psum_tree.sv",
    "build/eco/rtl/zbp_part_mbist.sv",
    "build/eco/rtl/zbp_part.sv",
    "build/eco/rtl/zbp_view_rx.sv",
    "build/eco/rtl/zbp_view_fifo.sv",
    "build/eco/rtl/zbp_pkt_parse.sv",
    "build/eco/rtl/zbp_cfg.sv",
    "build/eco/rtl/zbp_ring_ctrl.sv",
    "build/eco/rtl/zbp_rebin.sv",
    "build/eco/rtl/zbp_seq.sv",
    "build/eco/rtl/zbp_img_in.sv",
    "build/eco/rtl/zbp_img_out.sv",
    "build/eco/rtl/zbp_img_add.sv",
    "build/eco/rtl/zbp_tap.sv",
    "build/eco/rtl/zbp_mbist.sv",
    "build/eco/rtl/zbp_clk_ctrl.sv",
    "build/eco/rtl/zbp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.76,
      "target_ns": 11.76
    },
    {
      "port": "view_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "view_rst_n",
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
    "top": "zbp_tb",
    "files": [
      "build/eco/tb/zbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=partial +cases=build/eco/tests/cases",
      "+test=idle +cases=build/eco/tests/cases",
      "+test=bist +cases=build/eco/tests/cases",
      "+test=reset_core +cases=build/eco/tests/cases",
      "+test=reset_view +cases=build/eco/tests/cases",
      "+test=reset_tap +cases=build/eco/tests/cases",
      "+test=config +cases=build/eco/tests/cases",
      "+test=packets +cases=build/eco/tests/cases",
      "+test=stalls +cases=build/eco/tests/cases",
      "+test=edges +cases=build/eco/tests/cases",
      "+test=ring +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/zbp_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "zbp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zbp_top/config.mk",
    "sdc": [
      "constraints/zbp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
