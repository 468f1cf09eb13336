module g2d_core #(
  parameter int NUM_LIMITERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_sclk,
  input  logic        host_cs_n,
  input  logic [3:0]  host_io_in,
  output logic [3:0]  host_io_out,
  output logic        host_io_oe,
  output logic        host_irq,
  output logic        psram_ck,
  output logic        psram_ce_n,
  input  logic [15:0] psram_dq_in,
  output logic [15:0] psram_dq_out,
  output logic [15:0] psram_dq_oe,
  input  logic [1:0]  psram_dqs_in,
  output logic [1:0]  psram_dqs_out,
  output logic [1:0]  psram_dqs_oe,
  output logic        panel_pclk,
  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic        panel_de,
  output logic [15:0] panel_data_out,
  output logic        panel_data_oe,
  input  logic [7:0]  scan_in,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe
);

  // test and reset
  logic        core_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        test_clock_enable;
  logic [13:0] mbist_cmd;
  logic [8:0]  mbist_fail_all;

  // configuration bus
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  // host controls
  logic        draw_valid;
  logic        draw_ready;
  logic        tex_setup_latched;
  logic        blend_setup_latched;
  logic        tex_invalidate;
  logic        clut_we;
  logic [7:0]  clut_addr;
  logic [31:0] clut_wdata;
  logic        flush_valid;
  logic        flush_invalidate;
  logic        flush_done;
  logic        raster_idle;
  logic        texture_idle;
  logic        blend_idle;
  logic        memport_idle;
  logic        err_wrap;
  logic        err_rle;
  logic        frame_start;
  logic        scanout_underflow;
  logic [31:0] perf_pixels;
  logic [31:0] perf_cycles;
  logic        perf_clear;

  // raster to texture
  logic        raster_valid;
  logic        raster_ready;
  logic        raster_setup;
  logic        raster_row_start;
  logic        raster_last;
  logic [10:0] raster_x;
  logic [10:0] raster_y;
  logic [7:0]  raster_coverage;

  // texture to blend
  logic        texel_valid;
  logic        texel_ready;
  logic        texel_setup;
  logic        texel_last;
  logic [10:0] texel_x;
  logic [10:0] texel_y;
  logic [7:0]  texel_coverage;
  logic [31:0] texel_color;

  // memory clients
  logic        fb_req_valid;
  logic        fb_req_ready;
  logic        fb_req_write;
  logic [23:0] fb_req_addr;
  logic [3:0]  fb_req_len;
  logic [31:0] fb_wdata;
  logic [3:0]  fb_wmask;
  logic        fb_wdata_pop;
  logic        fb_rdata_valid;
  logic [31:0] fb_rdata;
  logic        fb_wr_done;

  logic        tf_req_valid;
  logic        tf_req_ready;
  logic        tf_req_write;
  logic [23:0] tf_req_addr;
  logic [3:0]  tf_req_len;
  logic [31:0] tf_wdata;
  logic [3:0]  tf_wmask;
  logic        tf_wdata_pop;
  logic        tf_rdata_valid;
  logic [31:0] tf_rdata;
  logic        tf_wr_done;

  logic        mw_req_valid;
  logic        mw_req_ready;
  logic        mw_req_write;
  logic [23:0] mw_req_addr;
  logic [3:0]  mw_req_len;
  logic [31:0] mw_wdata;
  logic [3:0]  mw_wmask;
  logic        mw_wdata_pop;
  logic        mw_rdata_valid;
  logic [31:0] mw_rdata;
  logic        mw_wr_done;

  // mbist results
  logic        host_mbist_fail;
  logic [4:0]  texture_mbist_fail;
  logic [1:0]  blend_mbist_fail;
  logic        memport_mbist_fail;

  // panel
  logic [15:0] panel_data;

  g2d_test u_test (
    .clk               (clk),
    .rst_n_raw         (rst_n),
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_trst_n       (jtag_trst_n),
    .host_cs_n         (host_cs_n),
    .jtag_tdo          (jtag_tdo),
    .jtag_tdo_oe       (jtag_tdo_oe),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail_all    (mbist_fail_all),
    .functional_out    (panel_data[15:8]),
    .scan_out          (panel_data_out[15:8])
  );

  assign mbist_fail_all = {memport_mbist_fail, texture_mbist_fail, blend_mbist_fail, host_mbist_fail};

  g2d_host u_host (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .test_clock_enable   (test_clock_enable),
    .mbist_cmd           (mbist_cmd),
    .mbist_fail          (host_mbist_fail),
    .rst_n_raw           (rst_n),
    .host_sclk           (host_sclk),
    .host_cs_n           (host_cs_n),
    .host_io_in          (host_io_in),
    .host_io_out         (host_io_out),
    .host_io_oe          (host_io_oe),
    .host_irq            (host_irq),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready),
    .tex_setup_latched   (tex_setup_latched),
    .blend_setup_latched (blend_setup_latched),
    .tex_invalidate      (tex_invalidate),
    .clut_we             (clut_we),
    .clut_addr           (clut_addr),
    .clut_wdata          (clut_wdata),
    .flush_valid         (flush_valid),
    .flush_invalidate    (flush_invalidate),
    .flush_done          (flush_done),
    .mw_req_valid        (mw_req_valid),
    .mw_req_ready        (mw_req_ready),
    .mw_req_write        (mw_req_write),
    .mw_req_addr         (mw_req_addr),
    .mw_req_len          (mw_req_len),
    .mw_wdata            (mw_wdata),
    .mw_wmask            (mw_wmask),
    .mw_wdata_pop        (mw_wdata_pop),
    .mw_rdata_valid      (mw_rdata_valid),
    .mw_rdata            (mw_rdata),
    .mw_wr_done          (mw_wr_done),
    .raster_idle         (raster_idle),
    .texture_idle        (texture_idle),
    .blend_idle          (blend_idle),
    .memport_idle        (memport_idle),
    .err_wrap            (err_wrap),
    .err_rle             (err_rle),
    .frame_start         (frame_start),
    .scanout_underflow   (scanout_underflow),
    .perf_pixels         (perf_pixels),
    .perf_cycles         (perf_cycles),
    .perf_clear          (perf_clear)
  );

  // raster has no memory and leaves its fail output open
  g2d_raster #(
    .NUM_LIMITERS (NUM_LIMITERS)
  ) u_raster (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .draw_valid        (draw_valid),
    .draw_ready        (draw_ready),
    .out_valid         (raster_valid),
    .out_ready         (raster_ready),
    .out_setup         (raster_setup),
    .out_row_start     (raster_row_start),
    .out_last          (raster_last),
    .out_x             (raster_x),
    .out_y             (raster_y),
    .out_coverage      (raster_coverage),
    .idle              (raster_idle)
  );

  g2d_texture u_texture (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (texture_mbist_fail),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .tex_invalidate    (tex_invalidate),
    .clut_we           (clut_we),
    .clut_addr         (clut_addr),
    .clut_wdata        (clut_wdata),
    .in_valid          (raster_valid),
    .in_ready          (raster_ready),
    .in_setup          (raster_setup),
    .in_row_start      (raster_row_start),
    .in_last           (raster_last),
    .in_x              (raster_x),
    .in_y              (raster_y),
    .in_coverage       (raster_coverage),
    .out_valid         (texel_valid),
    .out_ready         (texel_ready),
    .out_setup         (texel_setup),
    .out_last          (texel_last),
    .out_x             (texel_x),
    .out_y             (texel_y),
    .out_coverage      (texel_coverage),
    .out_texel         (texel_color),
    .setup_latched     (tex_setup_latched),
    .err_wrap          (err_wrap),
    .err_rle           (err_rle),
    .tf_req_valid      (tf_req_valid),
    .tf_req_ready      (tf_req_ready),
    .tf_req_write      (tf_req_write),
    .tf_req_addr       (tf_req_addr),
    .tf_req_len        (tf_req_len),
    .tf_wdata          (tf_wdata),
    .tf_wmask          (tf_wmask),
    .tf_wdata_pop      (tf_wdata_pop),
    .tf_rdata_valid    (tf_rdata_valid),
    .tf_rdata          (tf_rdata),
    .tf_wr_done        (tf_wr_done),
    .idle              (texture_idle)
  );

  g2d_blend u_blend (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (blend_mbist_fail),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .in_valid          (texel_valid),
    .in_ready          (texel_ready),
    .in_setup          (texel_setup),
    .in_last           (texel_last),
    .in_x              (texel_x),
    .in_y              (texel_y),
    .in_coverage       (texel_coverage),
    .in_texel          (texel_color),
    .setup_latched     (blend_setup_latched),
    .flush_valid       (flush_valid),
    .flush_invalidate  (flush_invalidate),
    .flush_done        (flush_done),
    .fb_req_valid      (fb_req_valid),
    .fb_req_ready      (fb_req_ready),
    .fb_req_write      (fb_req_write),
    .fb_req_addr       (fb_req_addr),
    .fb_req_len        (fb_req_len),
    .fb_wdata          (fb_wdata),
    .fb_wmask          (fb_wmask),
    .fb_wdata_pop      (fb_wdata_pop),
    .fb_rdata_valid    (fb_rdata_valid),
    .fb_rdata          (fb_rdata),
    .fb_wr_done        (fb_wr_done),
    .idle              (blend_idle),
    .perf_pixels       (perf_pixels),
    .perf_cycles       (perf_cycles),
    .perf_clear        (perf_clear)
  );

  g2d_memport u_memport (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (memport_mbist_fail),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .fb_req_valid      (fb_req_valid),
    .fb_req_ready      (fb_req_ready),
    .fb_req_write      (fb_req_write),
    .fb_req_addr       (fb_req_addr),
    .fb_req_len        (fb_req_len),
    .fb_wdata          (fb_wdata),
    .fb_wmask          (fb_wmask),
    .fb_wdata_pop      (fb_wdata_pop),
    .fb_rdata_valid    (fb_rdata_valid),
    .fb_rdata          (fb_rdata),
    .fb_wr_done        (fb_wr_done),
    .tf_req_valid      (tf_req_valid),
    .tf_req_ready      (tf_req_ready),
    .tf_req_write      (tf_req_write),
    .tf_req_addr       (tf_req_addr),
    .tf_req_len        (tf_req_len),
    .tf_wdata          (tf_wdata),
    .tf_wmask          (tf_wmask),
    .tf_wdata_pop      (tf_wdata_pop),
    .tf_rdata_valid    (tf_rdata_valid),
    .tf_rdata          (tf_rdata),
    .tf_wr_done        (tf_wr_done),
    .mw_req_valid      (mw_req_valid),
    .mw_req_ready      (mw_req_ready),
    .mw_req_write      (mw_req_write),
    .mw_req_addr       (mw_req_addr),
    .mw_req_len        (mw_req_len),
    .mw_wdata          (mw_wdata),
    .mw_wmask          (mw_wmask),
    .mw_wdata_pop      (mw_wdata_pop),
    .mw_rdata_valid    (mw_rdata_valid),
    .mw_rdata          (mw_rdata),
    .mw_wr_done        (mw_wr_done),
    .psram_ck          (psram_ck),
    .psram_ce_n        (psram_ce_n),
    .psram_dq_out      (psram_dq_out),
    .psram_dq_oe       (psram_dq_oe),
    .psram_dq_in       (psram_dq_in),
    .psram_dqs_out     (psram_dqs_out),
    .psram_dqs_oe      (psram_dqs_oe),
    .psram_dqs_in      (psram_dqs_in),
    .panel_pclk        (panel_pclk),
    .panel_hsync       (panel_hsync),
    .panel_vsync       (panel_vsync),
    .panel_de          (panel_de),
    .panel_data        (panel_data),
    .frame_start       (frame_start),
    .scanout_underflow (scanout_underflow),
    .idle              (memport_idle)
  );

  // panel bits 7:0 are the scan inputs in test mode, bits 15:8 leave through the scan-out muxes
  assign panel_data_out[7:0] = panel_data[7:0];
  assign panel_data_oe = !test_mode;

endmodule
