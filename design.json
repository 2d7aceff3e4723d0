{
  "top": "galibier_wis",
  "files": [
    "rtl/wis_sync.sv",
    "rtl/wis_reset_sync.sv",
    "rtl/wis_clock_gate.sv",
    "rtl/wis_clock_mux.sv",
    "rtl/wis_sram_2p.sv",
    "rtl/tx_pcs_gearbox.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_spe_gearbox.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_bip.sv",
    "rtl/tx_b2.sv",
    "rtl/tx_frame_builder.sv",
    "rtl/rx_framer.sv",
    "rtl/rx_aligner.sv",
    "rtl/rx_descrambler.sv",
    "rtl/rx_b2.sv",
    "rtl/rx_bip.sv",
    "rtl/rx_overhead.sv",
    "rtl/rx_pointer.sv",
    "rtl/rx_payload.sv",
    "rtl/rx_fifo.sv",
    "rtl/wis_ahb.sv",
    "rtl/wis_regs.sv",
    "rtl/wis_cdc.sv",
    "rtl/galibier_wis.sv"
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
      "tb/wis_model_pkg.sv",
      "tb/galibier_wis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=receive",
      "+test=resets",
      "+test=transmit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wis_model_pkg.sv",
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
