{
  "top": "repeater_core",
  "files": [
    "rtl/repeater_pkg.sv",
    "rtl/dsc_pkg.sv",
    "rtl/dsc_register_bank.sv",
    "rtl/dsc_carry_save.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crossing_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/gray_fifo.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/toggle_sync.sv",
    "rtl/settings_cdc.sv",
    "rtl/event_cdc.sv",
    "rtl/crc16_word.sv",
    "rtl/link_rx.sv",
    "rtl/rate_buffer.sv",
    "rtl/frame_buffer.sv",
    "rtl/forward_tx.sv",
    "rtl/rate_model.sv",
    "rtl/pixel_out.sv",
    "rtl/axi_regs.sv",
    "rtl/dsc_color.sv",
    "rtl/dsc_entropy.sv",
    "rtl/dsc_front_end.sv",
    "rtl/dsc_history.sv",
    "rtl/dsc_ich_above.sv",
    "rtl/dsc_parameters.sv",
    "rtl/dsc_predict.sv",
    "rtl/dsc_rate_control.sv",
    "rtl/dsc_rc_offset.sv",
    "rtl/dsc_reconstruct.sv",
    "rtl/dsc_substream.sv",
    "rtl/line_buffer.sv",
    "rtl/slice_decoder.sv",
    "rtl/repeater_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "rx_word_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_word_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "repeater_core_tb",
    "files": [
      "tb/repeater_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=ratemodel",
      "+test=resets",
      "+test=sweep",
      "+test=axi",
      "+test=pixslow",
      "+test=hold",
      "+test=overflow",
      "+test=errors",
      "+test=truncated",
      "+test=ratecontrol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoder_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
