{
  "top": "hsd_top",
  "files": [
    "rtl/hsd_bin_limit.v",
    "rtl/hsd_bit_window.v",
    "rtl/hsd_carry_save_tree.v",
    "rtl/hsd_carry_store.v",
    "rtl/hsd_clock_gate.v",
    "rtl/hsd_code_select.v",
    "rtl/hsd_control.v",
    "rtl/hsd_entropy_decoder.v",
    "rtl/hsd_escape_decode.v",
    "rtl/hsd_highentropy_decode.v",
    "rtl/hsd_history_file.v",
    "rtl/hsd_lane.v",
    "rtl/hsd_line_store.v",
    "rtl/hsd_lowentropy_decode.v",
    "rtl/hsd_lowentropy_table.v",
    "rtl/hsd_predictor.v",
    "rtl/hsd_regbank.v",
    "rtl/hsd_reset_sync.v",
    "rtl/hsd_residual_buffer.v",
    "rtl/hsd_residual_packer.v",
    "rtl/hsd_sample_packer.v",
    "rtl/hsd_sram_1p_256x64.v",
    "rtl/hsd_sram_1p_512x32.v",
    "rtl/hsd_sram_2p_256x32.v",
    "rtl/hsd_sram_2p_512x32.v",
    "rtl/hsd_sync.v",
    "rtl/hsd_weight_store.v",
    "rtl/hsd_weighted_sum.v",
    "rtl/hsd_word_fifo.v",
    "rtl/hsd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsd_tb",
    "files": [
      "tb/hsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=near_lossless",
      "+test=entropy",
      "+test=short_lines",
      "+test=few_bands",
      "+test=wide",
      "+test=random_flow +seed=1",
      "+test=random_flow +seed=2",
      "+test=axil",
      "+test=segment_errors",
      "+test=reset_alone",
      "+test=reset_min +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CCSDS 123.0-B-2"
    ]
  }
}
