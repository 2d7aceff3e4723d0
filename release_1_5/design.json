{
  "top": "galibier_wis",
  "files": [
    "build/galibier_wis_1_5/src/rtl/wis_sync.sv",
    "build/galibier_wis_1_5/src/rtl/wis_reset_sync.sv",
    "build/galibier_wis_1_5/src/rtl/wis_clock_gate.sv",
    "build/galibier_wis_1_5/src/rtl/wis_clock_mux.sv",
    "build/galibier_wis_1_5/src/rtl/wis_sram_2p.sv",
    "build/galibier_wis_1_5/src/rtl/tx_pcs_gearbox.sv",
    "build/galibier_wis_1_5/src/rtl/tx_fifo.sv",
    "build/galibier_wis_1_5/src/rtl/tx_spe_gearbox.sv",
    "build/galibier_wis_1_5/src/rtl/tx_scrambler.sv",
    "build/galibier_wis_1_5/src/rtl/tx_bip.sv",
    "build/galibier_wis_1_5/src/rtl/tx_b2.sv",
    "build/galibier_wis_1_5/src/rtl/tx_frame_builder.sv",
    "build/galibier_wis_1_5/src/rtl/rx_framer.sv",
    "build/galibier_wis_1_5/src/rtl/rx_aligner.sv",
    "build/galibier_wis_1_5/src/rtl/rx_descrambler.sv",
    "build/galibier_wis_1_5/src/rtl/rx_b2.sv",
    "build/galibier_wis_1_5/src/rtl/rx_bip.sv",
    "build/galibier_wis_1_5/src/rtl/rx_overhead.sv",
    "build/galibier_wis_1_5/src/rtl/rx_pointer.sv",
    "build/galibier_wis_1_5/src/rtl/rx_payload.sv",
    "build/galibier_wis_1_5/src/rtl/rx_fifo.sv",
    "build/galibier_wis_1_5/src/rtl/wis_ahb.sv",
    "build/galibier_wis_1_5/src/rtl/wis_regs.sv",
    "build/galibier_wis_1_5/src/rtl/wis_cdc.sv",
    "build/galibier_wis_1_5/src/rtl/tx_pattern_generator.sv",
    "build/galibier_wis_1_5/src/rtl/rx_pattern_checker.sv",
    "build/galibier_wis_1_5/src/rtl/wis_pattern_regs.sv",
    "build/galibier_wis_1_5/src/rtl/rx_launch_count.sv",
    "build/galibier_wis_1_5/src/rtl/galibier_wis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "rx_clk",
      "period_ns": 7.2336,
      "target_ns": 7.2336
    },
    {
      "port": "pcs_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "galibier_wis_tb",
    "files": [
      "build/galibier_wis_1_5/src/tb/wis_model_pkg.sv",
      "build/galibier_wis_1_5/src/tb/galibier_wis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 46,
    "plusargs": [
      "+test=workload",
      "+test=receive",
      "+test=resets",
      "+test=transmit",
      "+test=reset_in_flight",
      "+test=reset_bounds",
      "+test=dead_line",
      "+test=report_gap",
      "+test=rephase",
      "+test=transmit_reset",
      "+test=trace_gap",
      "+test=receiver_defects"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/galibier_wis_1_5/src/tb/wis_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/galibier_wis.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
