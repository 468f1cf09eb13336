module g2d_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_clock_enable,
  input  logic [13:0] mbist_cmd,
  output logic [1:0]  mbist_fail,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_setup,
  input  logic        in_last,
  input  logic [10:0] in_x,
  input  logic [10:0] in_y,
  input  logic [7:0]  in_coverage,
  input  logic [31:0] in_texel,
  output logic        setup_latched,

  input  logic        flush_valid,
  input  logic        flush_invalidate,
  output logic        flush_done,

  output logic        fb_req_valid,
  input  logic        fb_req_ready,
  output logic        fb_req_write,
  output logic [23:0] fb_req_addr,
  output logic [3:0]  fb_req_len,
  output logic [31:0] fb_wdata,
  output logic [3:0]  fb_wmask,
  input  logic        fb_wdata_pop,
  input  logic        fb_rdata_valid,
  input  logic [31:0] fb_rdata,
  input  logic        fb_wr_done,

  output logic        idle,
  output logic [31:0] perf_pixels,
  output logic [31:0] perf_cycles,
  input  logic        perf_clear
);

  localparam logic [7:0] PIXEL_CTRL = 8'h38;
  localparam logic [7:0] CONST_ALPHA = 8'h3a;
  localparam logic [7:0] FB_BASE = 8'h3c;
  localparam logic [7:0] FB_FORMAT = 8'h3d;

  logic gated_clock;
  logic pixel_ctrl_clock;
  logic const_alpha_clock;
  logic fb_base_clock;
  logic fb_format_clock;
  logic active_clock;
  logic pipe_clock;
  logic m1_clock;
  logic clock_enable;
  logic config_write;
  logic busy;

  logic        item_valid;
  logic        item_ready;
  logic        item_setup;
  logic [10:0] item_x;
  logic [10:0] item_y;
  logic [7:0]  item_coverage;
  logic [31:0] item_texel;
  logic        item_taken;

  logic [11:0] shadow_factors;
  logic [7:0]  shadow_constant_alpha;
  logic [23:0] shadow_base;
  logic [15:0] shadow_stride;
  logic        shadow_format_argb;
  logic [11:0] active_factors;
  logic [7:0]  active_constant_alpha;
  logic [23:0] active_base;
  logic [15:0] active_stride;
  logic        active_format_argb;

  logic        advance;
  logic [26:0] row_offset;
  logic [7:0]  texel_coverage_alpha;

  logic        b0_pixel;
  logic        b0_setup;
  logic [23:0] b0_row_offset;
  logic [23:0] b0_column_address;
  logic [7:0]  b0_alpha;
  logic [23:0] b0_color;
  logic        b0_format_argb;
  logic [11:0] b0_factors;
  logic [7:0]  b0_constant_alpha;

  logic [7:0]  source_alpha;

  logic        b1_pixel;
  logic        b1_setup;
  logic [23:0] b1_address;
  logic [7:0]  b1_alpha;
  logic [23:0] b1_color;
  logic        b1_format_argb;
  logic [11:0] b1_factors;
  logic [7:0]  b1_constant_alpha;

  logic [1:0][13:0] lookup_tag;
  logic [1:0]       lookup_valid;
  logic [1:0]       lookup_dirty;
  logic             lookup_lru;
  logic [4:0]       lookup_set;
  logic [1:0]       way_hit;
  logic             tag_hit;
  logic             tag_miss;
  logic             tag_go;
  logic             tag_touch;

  logic             m1_free;
  logic [4:2]       overlap;
  logic             same_word_m5;
  logic             same_word_m6;
  logic             m1_go;
  logic             m1_hold;
  logic             m1_bypass;
  logic             m1_read;

  logic        m1_pixel;
  logic        m1_setup;
  logic        m1_way;
  logic [7:0]  m1_word;
  logic [1:0]  m1_halves;
  logic        m1_format_argb;
  logic [7:0]  m1_alpha;
  logic [23:0] m1_color;
  logic [11:0] m1_factors;
  logic [7:0]  m1_constant_alpha;

  logic        m2_pixel;
  logic        m2_setup;
  logic        m2_bypass;
  logic        m2_way;
  logic [7:0]  m2_word;
  logic [1:0]  m2_halves;
  logic        m2_format_argb;
  logic [7:0]  m2_alpha;
  logic [23:0] m2_color;
  logic [11:0] m2_factors;
  logic [7:0]  m2_constant_alpha;

  logic        m3_pixel;
  logic        m3_setup;
  logic        m3_way;
  logic [7:0]  m3_word;
  logic [1:0]  m3_halves;
  logic        m3_format_argb;
  logic [7:0]  m3_alpha;
  logic [23:0] m3_color;
  logic [11:0] m3_factors;
  logic [7:0]  m3_constant_alpha;

  logic        m4_pixel;
  logic        m4_setup;
  logic        m4_way;
  logic [7:0]  m4_word;
  logic [1:0]  m4_halves;
  logic        m5_pixel;
  logic        m5_setup;
  logic        m5_way;
  logic [7:0]  m5_word;
  logic [1:0]  m5_halves;
  logic        m6_pixel;
  logic        m6_setup;
  logic        m6_way;
  logic [7:0]  m6_word;
  logic [1:0]  m6_halves;
  logic [31:0] m6_data;

  logic [1:0]       read_enable;
  logic [7:0]       read_address;
  logic [1:0][31:0] read_data;
  logic [1:0]       read_done;
  logic [1:0][31:0] read_register;
  logic [1:0]       write_enable;
  logic [7:0]       write_address;
  logic [31:0]      write_data;
  logic [31:0]      write_mask;

  logic        control_busy;
  logic        flushing;
  logic        flush_start;
  logic        pipeline_empty;
  logic        stages_empty;
  logic        install;
  logic        clean;
  logic [4:0]  update_set;
  logic        update_way;
  logic [13:0] install_tag;
  logic        invalidate_all;
  logic        control_read;
  logic        line_way;
  logic [7:0]  control_read_address;
  logic        fill_write;
  logic [7:0]  fill_address;
  logic [31:0] fill_data;

  logic        span_open;
  logic [31:0] span_cycles;
  logic [31:0] span_elapsed;
  logic [31:0] span_committed;
  logic        committed_clock;
  logic        pixels_clock;
  logic        cycles_clock;
  logic        span_close;

  // clock gate
  assign config_write = cfg_we
    && (cfg_addr == PIXEL_CTRL || cfg_addr == CONST_ALPHA || cfg_addr == FB_BASE || cfg_addr == FB_FORMAT);

  assign clock_enable = in_valid || config_write || flush_valid || perf_clear || busy;

  g2d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_clock_enable),
    .gclk        (gated_clock)
  );

  // input skid
  g2d_skid #(
    .WIDTH (63)
  ) u_skid (
    .clk       (gated_clock),
    .rst_n     (rst_n),
    .scan_en (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_setup, in_x, in_y, in_coverage, in_texel}),
    .out_valid (item_valid),
    .out_ready (item_ready),
    .out_data  ({item_setup, item_x, item_y, item_coverage, item_texel})
  );

  // per-primitive registers, one clock gate per address
  g2d_clock_gate u_pixel_ctrl_gate (
    .clk         (gated_clock),
    .enable      (cfg_we && cfg_addr == PIXEL_CTRL),
    .test_enable (scan_en),
    .gclk        (pixel_ctrl_clock)
  );

  g2d_clock_gate u_const_alpha_gate (
    .clk         (gated_clock),
    .enable      (cfg_we && cfg_addr == CONST_ALPHA),
    .test_enable (scan_en),
    .gclk        (const_alpha_clock)
  );

  g2d_clock_gate u_fb_base_gate (
    .clk         (gated_clock),
    .enable      (cfg_we && cfg_addr == FB_BASE),
    .test_enable (scan_en),
    .gclk        (fb_base_clock)
  );

  g2d_clock_gate u_fb_format_gate (
    .clk         (gated_clock),
    .enable      (cfg_we && cfg_addr == FB_FORMAT),
    .test_enable (scan_en),
    .gclk        (fb_format_clock)
  );

  always_ff @(posedge pixel_ctrl_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_factors <= '0;
    end else begin
      shadow_factors <= {cfg_wdata[18:16], cfg_wdata[14:12], cfg_wdata[10:8], cfg_wdata[6:4]};
    end
  end

  always_ff @(posedge const_alpha_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_constant_alpha <= '0;
    end else begin
      shadow_constant_alpha <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge fb_base_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_base <= '0;
    end else begin
      shadow_base <= cfg_wdata[23:0];
    end
  end

  always_ff @(posedge fb_format_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_stride <= '0;
      shadow_format_argb <= 1'b0;
    end else begin
      shadow_stride <= cfg_wdata[15:0];
      shadow_format_argb <= cfg_wdata[16];
    end
  end

  assign item_taken = item_valid && item_ready;

  g2d_clock_gate u_active_gate (
    .clk         (gated_clock),
    .enable      (item_taken && item_setup),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_factors <= '0;
      active_constant_alpha <= '0;
      active_base <= '0;
      active_stride <= '0;
      active_format_argb <= 1'b0;
    end else begin
      active_factors <= shadow_factors;
      active_constant_alpha <= shadow_constant_alpha;
      active_base <= shadow_base;
      active_stride <= shadow_stride;
      active_format_argb <= shadow_format_argb;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      setup_latched <= 1'b0;
    end else begin
      setup_latched <= item_taken && item_setup;
    end
  end

  // B0 and B1 move together and stop only behind a stalled tag stage
  assign advance = !((b1_pixel || b1_setup) && !tag_go);
  assign item_ready = advance && !flushing;

  // B0: row offset and coverage alpha
  assign row_offset = item_y * active_stride;

  g2d_blend_mul8 u_coverage_alpha (
    .value   (item_texel[31:24]),
    .factor  (item_coverage),
    .product (texel_coverage_alpha)
  );

  g2d_clock_gate u_pipe_gate (
    .clk         (gated_clock),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (pipe_clock)
  );

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      b0_pixel <= 1'b0;
      b0_setup <= 1'b0;
      b0_row_offset <= '0;
      b0_column_address <= '0;
      b0_alpha <= '0;
      b0_color <= '0;
      b0_format_argb <= 1'b0;
      b0_factors <= '0;
      b0_constant_alpha <= '0;
    end else begin
      b0_pixel <= item_taken && !item_setup;
      b0_setup <= item_taken && item_setup;
      b0_row_offset <= row_offset[23:0];
      b0_column_address <= active_base + (active_format_argb ? {11'd0, item_x, 2'd0} : {12'd0, item_x, 1'd0});
      b0_alpha <= texel_coverage_alpha;
      b0_color <= item_texel[23:0];
      b0_format_argb <= active_format_argb;
      b0_factors <= active_factors;
      b0_constant_alpha <= active_constant_alpha;
    end
  end

  // B1: pixel address and source alpha
  g2d_blend_mul8 u_source_alpha (
    .value   (b0_alpha),
    .factor  (b0_constant_alpha),
    .product (source_alpha)
  );

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      b1_pixel <= 1'b0;
      b1_setup <= 1'b0;
      b1_address <= '0;
      b1_alpha <= '0;
      b1_color <= '0;
      b1_format_argb <= 1'b0;
      b1_factors <= '0;
      b1_constant_alpha <= '0;
    end else begin
      b1_pixel <= b0_pixel;
      b1_setup <= b0_setup;
      b1_address <= b0_row_offset + b0_column_address;
      b1_alpha <= source_alpha;
      b1_color <= b0_color;
      b1_format_argb <= b0_format_argb;
      b1_factors <= b0_factors;
      b1_constant_alpha <= b0_constant_alpha;
    end
  end

  // T: tag lookup on the B1 register, one stage ahead of the read
  g2d_fb_tags u_tags (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .lookup_set        (lookup_set),
    .lookup_tag        (lookup_tag),
    .lookup_valid      (lookup_valid),
    .lookup_dirty      (lookup_dirty),
    .lookup_lru        (lookup_lru),
    .touch             (tag_touch),
    .touch_set         (b1_address[9:5]),
    .touch_way         (way_hit[1]),
    .install           (install),
    .clean             (clean),
    .update_set        (update_set),
    .update_way        (update_way),
    .install_tag       (install_tag),
    .invalidate_all    (invalidate_all)
  );

  for (genvar way = 0; way < 2; way++) begin : g_hit
    assign way_hit[way] = lookup_valid[way] && lookup_tag[way] == b1_address[23:10];
  end

  assign tag_hit = |way_hit && !control_busy;
  assign tag_miss = b1_pixel && !tag_hit;
  assign m1_free = !(m1_pixel || m1_setup) || m1_go;
  assign tag_go = (b1_setup || b1_pixel && tag_hit) && m1_free;
  assign tag_touch = b1_pixel && tag_go;

  // M1 hazards: hold on an overlapping write in M2 to M5, take M5's write data
  // through the bypass when it covers this pixel, and never read the word that M6 writes
  always_comb begin
    overlap[2] = m2_pixel && m2_way == m1_way && m2_word == m1_word && |(m2_halves & m1_halves);
    overlap[3] = m3_pixel && m3_way == m1_way && m3_word == m1_word && |(m3_halves & m1_halves);
    overlap[4] = m4_pixel && m4_way == m1_way && m4_word == m1_word && |(m4_halves & m1_halves);
    same_word_m5 = m5_pixel && m5_way == m1_way && m5_word == m1_word;
    same_word_m6 = m6_pixel && m6_way == m1_way && m6_word == m1_word;

    m1_bypass = same_word_m5 && (m5_halves & m1_halves) == m1_halves;
    m1_hold = m1_pixel
      && (|overlap || same_word_m5 && |(m5_halves & m1_halves) && !m1_bypass || same_word_m6 && !m1_bypass);
  end

  assign m1_go = m1_setup || m1_pixel && !m1_hold;
  assign m1_read = m1_pixel && !m1_hold && !m1_bypass;

  g2d_clock_gate u_m1_gate (
    .clk         (gated_clock),
    .enable      (m1_free),
    .test_enable (scan_en),
    .gclk        (m1_clock)
  );

  always_ff @(posedge m1_clock or negedge rst_n) begin
    if (!rst_n) begin
      m1_pixel <= 1'b0;
      m1_setup <= 1'b0;
      m1_way <= 1'b0;
      m1_word <= '0;
      m1_halves <= '0;
      m1_format_argb <= 1'b0;
      m1_alpha <= '0;
      m1_color <= '0;
      m1_factors <= '0;
      m1_constant_alpha <= '0;
    end else begin
      m1_pixel <= b1_pixel && tag_go;
      m1_setup <= b1_setup && tag_go;
      m1_way <= way_hit[1];
      m1_word <= b1_address[9:2];
      m1_halves <= b1_format_argb ? 2'b11 : b1_address[1] ? 2'b10 : 2'b01;
      m1_format_argb <= b1_format_argb;
      m1_alpha <= b1_alpha;
      m1_color <= b1_color;
      m1_factors <= b1_factors;
      m1_constant_alpha <= b1_constant_alpha;
    end
  end

  // M2 to M6 never stall
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      m2_pixel <= 1'b0;
      m2_setup <= 1'b0;
      m2_bypass <= 1'b0;
      m2_way <= 1'b0;
      m2_word <= '0;
      m2_halves <= '0;
      m2_format_argb <= 1'b0;
      m2_alpha <= '0;
      m2_color <= '0;
      m2_factors <= '0;
      m2_constant_alpha <= '0;
    end else begin
      m2_pixel <= m1_pixel && m1_go;
      m2_setup <= m1_setup;
      m2_bypass <= m1_bypass;
      m2_way <= m1_way;
      m2_word <= m1_word;
      m2_halves <= m1_halves;
      m2_format_argb <= m1_format_argb;
      m2_alpha <= m1_alpha;
      m2_color <= m1_color;
      m2_factors <= m1_factors;
      m2_constant_alpha <= m1_constant_alpha;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      m3_pixel <= 1'b0;
      m3_setup <= 1'b0;
      m3_way <= 1'b0;
      m3_word <= '0;
      m3_halves <= '0;
      m3_format_argb <= 1'b0;
      m3_alpha <= '0;
      m3_color <= '0;
      m3_factors <= '0;
      m3_constant_alpha <= '0;
      m4_pixel <= 1'b0;
      m4_setup <= 1'b0;
      m4_way <= 1'b0;
      m4_word <= '0;
      m4_halves <= '0;
      m5_pixel <= 1'b0;
      m5_setup <= 1'b0;
      m5_way <= 1'b0;
      m5_word <= '0;
      m5_halves <= '0;
      m6_pixel <= 1'b0;
      m6_setup <= 1'b0;
      m6_way <= 1'b0;
      m6_word <= '0;
      m6_halves <= '0;
    end else begin
      m3_pixel <= m2_pixel;
      m3_setup <= m2_setup;
      m3_way <= m2_way;
      m3_word <= m2_word;
      m3_halves <= m2_halves;
      m3_format_argb <= m2_format_argb;
      m3_alpha <= m2_alpha;
      m3_color <= m2_color;
      m3_factors <= m2_factors;
      m3_constant_alpha <= m2_constant_alpha;
      m4_pixel <= m3_pixel;
      m4_setup <= m3_setup;
      m4_way <= m3_way;
      m4_word <= m3_word;
      m4_halves <= m3_halves;
      m5_pixel <= m4_pixel;
      m5_setup <= m4_setup;
      m5_way <= m4_way;
      m5_word <= m4_word;
      m5_halves <= m4_halves;
      m6_pixel <= m5_pixel;
      m6_setup <= m5_setup;
      m6_way <= m5_way;
      m6_word <= m5_word;
      m6_halves <= m5_halves;
    end
  end

  // read-data registers: SRAM output or the bypass, one 2:1 mux each
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_enable;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_read_register
    logic bypass;
    logic read_register_clock;

    assign bypass = m2_pixel && m2_bypass && m2_way == way;

    g2d_clock_gate u_read_register_gate (
      .clk         (gated_clock),
      .enable      (bypass || read_done[way]),
      .test_enable (scan_en),
      .gclk        (read_register_clock)
    );

    always_ff @(posedge read_register_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_register[way] <= '0;
      end else if (bypass) begin
        read_register[way] <= m6_data;
      end else begin
        read_register[way] <= read_data[way];
      end
    end
  end

  // M3 to M6 arithmetic
  g2d_blend_color u_color (
    .clk              (gated_clock),
    .rst_n            (rst_n),
    .destination_word (read_register[m3_way]),
    .destination_high (m3_halves == 2'b10),
    .format_argb      (m3_format_argb),
    .source_alpha     (m3_alpha),
    .source_color     (m3_color),
    .factor_codes     (m3_factors),
    .constant_alpha   (m3_constant_alpha),
    .write_data       (m6_data)
  );

  // framebuffer ways: port A reads, port B writes
  assign read_enable[0] = m1_read && !m1_way || control_read && !line_way;
  assign read_enable[1] = m1_read && m1_way || control_read && line_way;
  assign read_address = control_busy ? control_read_address : m1_word;

  assign write_enable[0] = m6_pixel && !m6_way || fill_write && !line_way;
  assign write_enable[1] = m6_pixel && m6_way || fill_write && line_way;
  assign write_address = fill_write ? fill_address : m6_word;
  assign write_data = fill_write ? fill_data : m6_data;
  assign write_mask = fill_write ? '1 : {{16{m6_halves[1]}}, {16{m6_halves[0]}}};

  g2d_sram_2p256x32 u_fb_way0 (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[0]),
    .rd_en      (read_enable[0]),
    .rd_addr    (read_address),
    .rd_data    (read_data[0]),
    .wr_en      (write_enable[0]),
    .wr_addr    (write_address),
    .wr_data    (write_data),
    .wr_mask    (write_mask)
  );

  g2d_sram_2p256x32 u_fb_way1 (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[1]),
    .rd_en      (read_enable[1]),
    .rd_addr    (read_address),
    .rd_data    (read_data[1]),
    .wr_en      (write_enable[1]),
    .wr_addr    (write_address),
    .wr_data    (write_data),
    .wr_mask    (write_mask)
  );

  // misses, write-backs and flushes
  assign stages_empty = !(m1_pixel || m2_pixel || m3_pixel || m4_pixel || m5_pixel || m6_pixel
                          || m1_setup || m2_setup || m3_setup || m4_setup || m5_setup || m6_setup);
  assign pipeline_empty = stages_empty && !item_valid && !(b0_pixel || b0_setup || b1_pixel || b1_setup);

  g2d_fb_control u_control (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .miss              (tag_miss && stages_empty),
    .miss_tag          (b1_address[23:10]),
    .miss_set          (b1_address[9:5]),
    .pipeline_empty    (pipeline_empty),
    .flush_valid       (flush_valid),
    .flush_invalidate  (flush_invalidate),
    .flush_start       (flush_start),
    .flush_done        (flush_done),
    .busy              (control_busy),
    .flushing          (flushing),
    .lookup_set        (lookup_set),
    .lookup_tag        (lookup_tag),
    .lookup_valid      (lookup_valid),
    .lookup_dirty      (lookup_dirty),
    .lookup_lru        (lookup_lru),
    .install           (install),
    .clean             (clean),
    .update_set        (update_set),
    .update_way        (update_way),
    .install_tag       (install_tag),
    .invalidate_all    (invalidate_all),
    .read_enable       (control_read),
    .line_way          (line_way),
    .read_address      (control_read_address),
    .fill_write        (fill_write),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .fb_req_valid      (fb_req_valid),
    .fb_req_ready      (fb_req_ready),
    .fb_req_write      (fb_req_write),
    .fb_req_addr       (fb_req_addr),
    .fb_req_len        (fb_req_len),
    .fb_wmask          (fb_wmask),
    .fb_wdata_pop      (fb_wdata_pop),
    .fb_rdata_valid    (fb_rdata_valid),
    .fb_rdata          (fb_rdata),
    .fb_wr_done        (fb_wr_done)
  );

  assign fb_wdata = read_register[line_way];

  // performance counters
  assign span_elapsed = span_open ? span_cycles + 32'd1 : 32'd1;
  assign span_close = m6_setup || flush_start;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_open <= 1'b0;
      span_cycles <= '0;
    end else if (perf_clear || span_close) begin
      span_open <= 1'b0;
      span_cycles <= '0;
    end else if (m6_pixel) begin
      span_open <= 1'b1;
      span_cycles <= span_elapsed;
    end else if (span_open) begin
      span_cycles <= span_elapsed;
    end
  end

  g2d_clock_gate u_committed_gate (
    .clk         (gated_clock),
    .enable      (perf_clear || span_close || m6_pixel),
    .test_enable (scan_en),
    .gclk        (committed_clock)
  );

  always_ff @(posedge committed_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_committed <= '0;
    end else if (perf_clear || span_close) begin
      span_committed <= '0;
    end else begin
      span_committed <= span_elapsed;
    end
  end

  g2d_clock_gate u_pixels_gate (
    .clk         (gated_clock),
    .enable      (perf_clear || m6_pixel),
    .test_enable (scan_en),
    .gclk        (pixels_clock)
  );

  always_ff @(posedge pixels_clock or negedge rst_n) begin
    if (!rst_n) begin
      perf_pixels <= '0;
    end else if (perf_clear) begin
      perf_pixels <= '0;
    end else begin
      perf_pixels <= perf_pixels + 32'd1;
    end
  end

  g2d_clock_gate u_cycles_gate (
    .clk         (gated_clock),
    .enable      (perf_clear || span_close),
    .test_enable (scan_en),
    .gclk        (cycles_clock)
  );

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      perf_cycles <= '0;
    end else if (perf_clear) begin
      perf_cycles <= '0;
    end else begin
      perf_cycles <= perf_cycles + span_committed;
    end
  end

  // the span counter keeps the clock running until the primitive is closed
  assign idle = pipeline_empty && !control_busy;
  assign busy = !idle || setup_latched || flush_done || span_open;

endmodule
