{
  "top": "nizwa_tx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_tree.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ring.sv",
    "rtl/mac_if.sv",
    "rtl/sched.sv",
    "rtl/fe.sv",
    "rtl/intlv.sv",
    "rtl/mapper.sv",
    "rtl/ifft_position.sv",
    "rtl/ifft_twiddle_rom.sv",
    "rtl/ifft_booth.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_twiddle_span4.sv",
    "rtl/ifft_stage.sv",
    "rtl/ifft.sv",
    "rtl/reorder.sv",
    "rtl/window.sv",
    "rtl/interp.sv",
    "rtl/state_arb.sv",
    "rtl/clip_rsqrt.sv",
    "rtl/clip_gain.sv",
    "rtl/clip_filter.sv",
    "rtl/clip_pass.sv",
    "rtl/out_stage.sv",
    "rtl/nizwa_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nizwa_tx_tb",
    "files": [
      "tb/mac_model.sv",
      "tb/dfe_model.sv",
      "tb/ring_driver.sv",
      "tb/nizwa_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls",
      "+test=fullchan",
      "+test=txreset",
      "+test=single",
      "+test=errors",
      "+test=ringreset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=depth",
      "+test=staggered"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nizwa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nizwa_tx_func.sdc",
      "constraints/nizwa_tx_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
