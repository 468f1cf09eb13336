{
  "top": "g2d_chip",
  "files": [
    "rtl/g2d_blend_mul8.sv",
    "rtl/g2d_blend_color.sv",
    "rtl/g2d_clock_gate.sv",
    "rtl/g2d_fb_control.sv",
    "rtl/g2d_fb_tags.sv",
    "rtl/g2d_skid.sv",
    "rtl/g2d_mbist_collar.sv",
    "rtl/g2d_sram_2p256x32.sv",
    "rtl/g2d_blend.sv",
    "rtl/g2d_clock_mux.sv",
    "rtl/g2d_decoder.sv",
    "rtl/g2d_dl_fifo.sv",
    "rtl/g2d_host_regs.sv",
    "rtl/g2d_sync.sv",
    "rtl/g2d_spi_slave.sv",
    "rtl/g2d_host.sv",
    "rtl/g2d_arbiter.sv",
    "rtl/g2d_panel_timing.sv",
    "rtl/g2d_psram_seq.sv",
    "rtl/g2d_scanout.sv",
    "rtl/g2d_memport.sv",
    "rtl/g2d_coverage.sv",
    "rtl/g2d_limiter.sv",
    "rtl/g2d_raster_combine.sv",
    "rtl/g2d_raster.sv",
    "rtl/g2d_mbist_seq.sv",
    "rtl/g2d_reset_sync.sv",
    "rtl/g2d_scan_buf.sv",
    "rtl/g2d_scan_mux.sv",
    "rtl/g2d_tap.sv",
    "rtl/g2d_test.sv",
    "rtl/g2d_lerp.sv",
    "rtl/g2d_bilinear.sv",
    "rtl/g2d_sram_1p256x32.sv",
    "rtl/g2d_tex_coord.sv",
    "rtl/g2d_tex_crossbar.sv",
    "rtl/g2d_rle_decoder.sv",
    "rtl/g2d_tex_expand.sv",
    "rtl/g2d_tex_fill.sv",
    "rtl/g2d_tex_step.sv",
    "rtl/g2d_tex_tags.sv",
    "rtl/g2d_texture.sv",
    "rtl/g2d_core.sv",
    "rtl/g2d_pad_in.sv",
    "rtl/g2d_pad_inout16.sv",
    "rtl/g2d_pad_inout30.sv",
    "rtl/g2d_pad_iovdd.sv",
    "rtl/g2d_pad_iovss.sv",
    "rtl/g2d_pad_out16.sv",
    "rtl/g2d_pad_out30.sv",
    "rtl/g2d_pad_out4.sv",
    "rtl/g2d_pad_tri16.sv",
    "rtl/g2d_pad_vdd.sv",
    "rtl/g2d_pad_vss.sv",
    "rtl/g2d_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "host_sclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "g2d_tb",
    "files": [
      "tb/g2d_tb_spi_host.sv",
      "tb/g2d_tb_psram.sv",
      "tb/g2d_tb_panel.sv",
      "tb/g2d_tb_jtag.sv",
      "tb/g2d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullscreen",
      "+test=resets",
      "+test=tap",
      "+test=formats",
      "+test=raster",
      "+test=hazards",
      "+test=barriers",
      "+test=blend",
      "+test=host",
      "+test=pacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/g2d_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
