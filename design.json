{
  "top": "edp_unpacker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/cdc_handshake.sv",
    "rtl/error_counters.sv",
    "rtl/phy_input.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_symbol_decode.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_gearbox.sv",
    "rtl/pixel_crossbar.sv",
    "rtl/unit_packer.sv",
    "rtl/msa_capture.sv",
    "rtl/fifo_write.sv",
    "rtl/fifo_read.sv",
    "rtl/unit_unpacker.sv",
    "rtl/component_mapper.sv",
    "rtl/line_store.sv",
    "rtl/timing_generator.sv",
    "rtl/stream_output.sv",
    "rtl/apb_regs.sv",
    "rtl/edp_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pix_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_edp_unpacker",
    "files": [
      "tb/dp_source_pkg.sv",
      "tb/tb_edp_unpacker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=lanes",
      "+test=latency",
      "+test=directed",
      "+test=attributes",
      "+test=resets",
      "+test=reset_sweep_link",
      "+test=reset_sweep_pix",
      "+test=errors",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
