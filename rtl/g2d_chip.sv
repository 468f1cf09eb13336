module g2d_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        host_sclk,
  input  wire        host_cs_n,
  inout  wire [3:0]  host_io,
  output wire        host_irq,
  output wire        psram_ck,
  output wire        psram_ce_n,
  inout  wire [15:0] psram_dq,
  inout  wire [1:0]  psram_dqs,
  inout  wire [15:0] panel_data,
  output wire        panel_pclk,
  output wire        panel_hsync,
  output wire        panel_vsync,
  output wire        panel_de,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  output wire        jtag_tdo
);

  logic        clk_in;
  logic        rst_n_in;
  logic        host_sclk_in;
  logic        host_cs_n_in;
  logic [3:0]  host_io_in;
  logic [3:0]  host_io_out;
  logic        host_io_oe;
  logic        host_irq_out;
  logic        psram_ck_out;
  logic        psram_ce_n_out;
  logic [15:0] psram_dq_in;
  logic [15:0] psram_dq_out;
  logic [15:0] psram_dq_oe;
  logic [1:0]  psram_dqs_in;
  logic [1:0]  psram_dqs_out;
  logic [1:0]  psram_dqs_oe;
  logic        panel_pclk_out;
  logic        panel_hsync_out;
  logic        panel_vsync_out;
  logic        panel_de_out;
  logic [15:0] panel_data_out;
  logic        panel_data_oe;
  logic [7:0]  scan_in;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_trst_n_in;
  logic        jtag_tdo_out;
  logic        jtag_tdo_oe;

  g2d_core u_core (
    .clk            (clk_in),
    .rst_n          (rst_n_in),
    .host_sclk      (host_sclk_in),
    .host_cs_n      (host_cs_n_in),
    .host_io_in     (host_io_in),
    .host_io_out    (host_io_out),
    .host_io_oe     (host_io_oe),
    .host_irq       (host_irq_out),
    .psram_ck       (psram_ck_out),
    .psram_ce_n     (psram_ce_n_out),
    .psram_dq_in    (psram_dq_in),
    .psram_dq_out   (psram_dq_out),
    .psram_dq_oe    (psram_dq_oe),
    .psram_dqs_in   (psram_dqs_in),
    .psram_dqs_out  (psram_dqs_out),
    .psram_dqs_oe   (psram_dqs_oe),
    .panel_pclk     (panel_pclk_out),
    .panel_hsync    (panel_hsync_out),
    .panel_vsync    (panel_vsync_out),
    .panel_de       (panel_de_out),
    .panel_data_out (panel_data_out),
    .panel_data_oe  (panel_data_oe),
    .scan_in        (scan_in),
    .jtag_tck       (jtag_tck_in),
    .jtag_tms       (jtag_tms_in),
    .jtag_tdi       (jtag_tdi_in),
    .jtag_trst_n    (jtag_trst_n_in),
    .jtag_tdo       (jtag_tdo_out),
    .jtag_tdo_oe    (jtag_tdo_oe)
  );

  // north
  g2d_pad_in u_pad_clk (
    .pad (clk),
    .p2c (clk_in)
  );

  g2d_pad_in u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  g2d_pad_in u_pad_host_sclk (
    .pad (host_sclk),
    .p2c (host_sclk_in)
  );

  g2d_pad_in u_pad_host_cs_n (
    .pad (host_cs_n),
    .p2c (host_cs_n_in)
  );

  for (genvar i = 0; i < 4; i++) begin : g_host_io
    g2d_pad_inout16 u_pad (
      .pad    (host_io[i]),
      .c2p    (host_io_out[i]),
      .c2p_en (host_io_oe),
      .p2c    (host_io_in[i])
    );
  end

  g2d_pad_out4 u_pad_host_irq (
    .pad (host_irq),
    .c2p (host_irq_out)
  );

  g2d_pad_out30 u_pad_psram_ck (
    .pad (psram_ck),
    .c2p (psram_ck_out)
  );

  g2d_pad_out30 u_pad_psram_ce_n (
    .pad (psram_ce_n),
    .c2p (psram_ce_n_out)
  );

  (* keep *)
  g2d_pad_vdd u_pad_vdd_n0 ();

  (* keep *)
  g2d_pad_vdd u_pad_vdd_n1 ();

  (* keep *)
  g2d_pad_vss u_pad_vss_n0 ();

  (* keep *)
  g2d_pad_iovdd u_pad_iovdd_n0 ();

  (* keep *)
  g2d_pad_iovss u_pad_iovss_n0 ();

  // east
  for (genvar i = 0; i < 16; i++) begin : g_dq
    g2d_pad_inout30 u_pad (
      .pad    (psram_dq[i]),
      .c2p    (psram_dq_out[i]),
      .c2p_en (psram_dq_oe[i]),
      .p2c    (psram_dq_in[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_dqs
    g2d_pad_inout30 u_pad (
      .pad    (psram_dqs[i]),
      .c2p    (psram_dqs_out[i]),
      .c2p_en (psram_dqs_oe[i]),
      .p2c    (psram_dqs_in[i])
    );
  end

  (* keep *)
  g2d_pad_vdd u_pad_vdd_e0 ();

  (* keep *)
  g2d_pad_vss u_pad_vss_e0 ();

  // south, with the scan inputs on bits 7:0 and the scan outputs on bits 15:8
  for (genvar i = 0; i < 8; i++) begin : g_panel_data_low
    g2d_pad_inout16 u_pad (
      .pad    (panel_data[i]),
      .c2p    (panel_data_out[i]),
      .c2p_en (panel_data_oe),
      .p2c    (scan_in[i])
    );
  end

  for (genvar i = 8; i < 16; i++) begin : g_panel_data_high
    g2d_pad_out16 u_pad (
      .pad (panel_data[i]),
      .c2p (panel_data_out[i])
    );
  end

  (* keep *)
  g2d_pad_vdd u_pad_vdd_s0 ();

  (* keep *)
  g2d_pad_vss u_pad_vss_s0 ();

  (* keep *)
  g2d_pad_iovdd u_pad_iovdd_s0 ();

  (* keep *)
  g2d_pad_iovss u_pad_iovss_s0 ();

  // west
  g2d_pad_out16 u_pad_panel_pclk (
    .pad (panel_pclk),
    .c2p (panel_pclk_out)
  );

  g2d_pad_out16 u_pad_panel_hsync (
    .pad (panel_hsync),
    .c2p (panel_hsync_out)
  );

  g2d_pad_out16 u_pad_panel_vsync (
    .pad (panel_vsync),
    .c2p (panel_vsync_out)
  );

  g2d_pad_out16 u_pad_panel_de (
    .pad (panel_de),
    .c2p (panel_de_out)
  );

  g2d_pad_in u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (jtag_tck_in)
  );

  g2d_pad_in u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (jtag_tms_in)
  );

  g2d_pad_in u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (jtag_tdi_in)
  );

  g2d_pad_in u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (jtag_trst_n_in)
  );

  g2d_pad_tri16 u_pad_jtag_tdo (
    .pad    (jtag_tdo),
    .c2p    (jtag_tdo_out),
    .c2p_en (jtag_tdo_oe)
  );

  (* keep *)
  g2d_pad_vdd u_pad_vdd_w0 ();

  (* keep *)
  g2d_pad_vss u_pad_vss_w0 ();

  (* keep *)
  g2d_pad_vss u_pad_vss_w1 ();

  (* keep *)
  g2d_pad_iovdd u_pad_iovdd_w0 ();

  (* keep *)
  g2d_pad_iovss u_pad_iovss_w0 ();

endmodule
