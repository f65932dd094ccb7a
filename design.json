{
  "top": "h2dp_top",
  "files": [
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_pulse.sv",
    "rtl/sync_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_align.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_decode.sv",
    "rtl/rx_descramble_sync.sv",
    "rtl/rx_descramble.sv",
    "rtl/rx_period.sv",
    "rtl/rx_timing.sv",
    "rtl/rx_pixel_align.sv",
    "rtl/rx_island.sv",
    "rtl/rx_packet.sv",
    "rtl/video_fifo.sv",
    "rtl/word_fifo.sv",
    "rtl/link_flush.sv",
    "rtl/link_rate.sv",
    "rtl/link_steer.sv",
    "rtl/link_msa.sv",
    "rtl/link_sdp.sv",
    "rtl/link_packer.sv",
    "rtl/link_scramble.sv",
    "rtl/link_encode.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/h2dp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_rx",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "h2dp_tb",
    "files": [
      "tb/h2dp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=config +rx_ns=13.333 +random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=islands",
      "+test=formats",
      "+test=rates",
      "+test=rate_start",
      "+test=deskew +random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=slip",
      "+test=fifo",
      "+test=scramble",
      "+test=line_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/h2dp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/h2dp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_rx_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
