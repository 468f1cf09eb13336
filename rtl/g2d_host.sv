module g2d_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_clock_enable,
  input  logic [13:0] mbist_cmd,
  output logic        mbist_fail,

  input  logic        rst_n_raw,
  input  logic        host_sclk,
  input  logic        host_cs_n,
  input  logic [3:0]  host_io_in,
  output logic [3:0]  host_io_out,
  output logic        host_io_oe,
  output logic        host_irq,

  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  output logic        draw_valid,
  input  logic        draw_ready,
  input  logic        tex_setup_latched,
  input  logic        blend_setup_latched,
  output logic        tex_invalidate,

  output logic        clut_we,
  output logic [7:0]  clut_addr,
  output logic [31:0] clut_wdata,

  output logic        flush_valid,
  output logic        flush_invalidate,
  input  logic        flush_done,

  output logic        mw_req_valid,
  input  logic        mw_req_ready,
  output logic        mw_req_write,
  output logic [23:0] mw_req_addr,
  output logic [3:0]  mw_req_len,
  output logic [31:0] mw_wdata,
  output logic [3:0]  mw_wmask,
  input  logic        mw_wdata_pop,
  // writes only: no read data comes back to this client
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        mw_rdata_valid,
  input  logic [31:0] mw_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mw_wr_done,

  input  logic        raster_idle,
  input  logic        texture_idle,
  input  logic        blend_idle,
  input  logic        memport_idle,
  input  logic        err_wrap,
  input  logic        err_rle,
  input  logic        frame_start,
  input  logic        scanout_underflow,
  input  logic [31:0] perf_pixels,
  input  logic [31:0] perf_cycles,
  output logic        perf_clear
);

  logic        sclk;
  logic        gated_clock;
  logic        clock_enable;

  logic [31:0] spi_word;
  logic        spi_word_toggle;
  logic [7:0]  spi_read_address;
  logic        spi_read_request;
  logic        spi_clear_toggle;
  logic        read_answer;
  logic [31:0] read_data;

  logic        word_synced;
  logic        request_synced;
  logic        clear_synced;
  logic        cs_high;
  logic        word_seen;
  logic        request_seen;
  logic        clear_seen;
  logic        armed;
  logic        word_event;
  logic        request_event;
  logic        clear_event;
  logic        push;
  logic        clear;
  logic        capture;

  logic        overflow;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_pop;
  logic [8:0]  free_words;
  logic [8:0]  available_words;
  logic        fifo_empty;
  logic        ram_rd_en;
  logic [7:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;
  logic        ram_wr_en;
  logic [7:0]  ram_wr_addr;

  logic        units_idle;
  logic        irq_set;
  logic        bad_packet;
  logic        decoder_busy;
  logic        busy;
  logic        regs_active;

  // host_sclk side, on clk in test mode
  g2d_clock_mux u_sclk_mux (
    .clk0    (host_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sclk)
  );

  g2d_spi_slave u_spi (
    .sclk         (sclk),
    .rst_n_raw    (rst_n_raw),
    .test_mode    (test_mode),
    .cs_n         (host_cs_n),
    .io_in        (host_io_in),
    .io_out       (host_io_out),
    .io_oe        (host_io_oe),
    .word         (spi_word),
    .word_toggle  (spi_word_toggle),
    .read_address (spi_read_address),
    .read_request (spi_read_request),
    .read_answer  (read_answer),
    .read_data    (read_data),
    .clear_toggle (spi_clear_toggle)
  );

  // crossings into clk; these flops run on the free clock to wake the unit
  g2d_sync #(
    .WIDTH (4)
  ) u_spi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({host_cs_n, spi_clear_toggle, spi_read_request, spi_word_toggle}),
    .q     ({cs_high, clear_synced, request_synced, word_synced})
  );

  assign word_event = word_synced != word_seen;
  assign request_event = request_synced != request_seen;
  assign clear_event = clear_synced != clear_seen;

  // clock gate
  assign clock_enable = word_event || request_event || clear_event || (cs_high && !armed)
                     || decoder_busy || !fifo_empty || regs_active
                     || frame_start || err_wrap || err_rle || scanout_underflow
                     || tex_setup_latched || blend_setup_latched || flush_done
                     || mw_wdata_pop || mw_wr_done;

  g2d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_clock_enable),
    .gclk        (gated_clock)
  );

  // words and CLEAR are dropped until CS_N has been seen high after reset,
  // because a transfer already under way may have lost nibbles. a read seen
  // after CS_N rose is answered without data to keep the toggles paired.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      request_seen <= 1'b0;
      clear_seen <= 1'b0;
      read_answer <= 1'b0;
      armed <= 1'b0;
    end else begin
      word_seen <= word_synced;
      request_seen <= request_synced;
      clear_seen <= clear_synced;
      if (request_event) read_answer <= request_synced;
      if (cs_high) armed <= 1'b1;
    end
  end

  assign push = word_event && armed;
  assign clear = clear_event && armed;
  assign capture = request_event && !cs_high;

  // display-list FIFO
  g2d_dl_fifo u_fifo (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .push              (push),
    .overflow          (overflow),
    .out_valid         (fifo_valid),
    .out_data          (fifo_data),
    .pop               (fifo_pop),
    .free_words        (free_words),
    .available_words   (available_words),
    .empty             (fifo_empty),
    .ram_rd_en         (ram_rd_en),
    .ram_rd_addr       (ram_rd_addr),
    .ram_rd_data       (ram_rd_data),
    .ram_wr_en         (ram_wr_en),
    .ram_wr_addr       (ram_wr_addr)
  );

  // the SPI word register is held for many clk cycles and feeds the macro directly
  g2d_sram_2p256x32 u_dl_fifo (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail),
    .rd_en      (ram_rd_en),
    .rd_addr    (ram_rd_addr),
    .rd_data    (ram_rd_data),
    .wr_en      (ram_wr_en),
    .wr_addr    (ram_wr_addr),
    .wr_data    (spi_word),
    .wr_mask    (32'hFFFF_FFFF)
  );

  // packet decoder
  assign units_idle = raster_idle && texture_idle && blend_idle && memport_idle;

  g2d_decoder u_decoder (
    .clk                 (gated_clock),
    .rst_n               (rst_n),
    .scan_en   (scan_en),
    .word_valid          (fifo_valid),
    .word                (fifo_data),
    .word_pop            (fifo_pop),
    .available_words     (available_words),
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
    .mw_req_addr         (mw_req_addr),
    .mw_req_len          (mw_req_len),
    .mw_wdata_pop        (mw_wdata_pop),
    .mw_wr_done          (mw_wr_done),
    .units_idle          (units_idle),
    .irq_set             (irq_set),
    .bad_packet          (bad_packet),
    .busy                (decoder_busy)
  );

  assign mw_req_write = 1'b1;
  assign mw_wdata = fifo_data;
  assign mw_wmask = 4'hF;

  // status, errors, counters
  assign busy = !fifo_empty || !units_idle || decoder_busy;

  g2d_host_regs u_regs (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .capture           (capture),
    .read_address      (spi_read_address),
    .read_data         (read_data),
    .clear             (clear),
    .irq_set           (irq_set),
    .overflow          (overflow),
    .bad_packet        (bad_packet),
    .err_wrap          (err_wrap),
    .err_rle           (err_rle),
    .scanout_underflow (scanout_underflow),
    .frame_start       (frame_start),
    .busy              (busy),
    .free_words        (free_words),
    .perf_pixels       (perf_pixels),
    .perf_cycles       (perf_cycles),
    .host_irq          (host_irq),
    .perf_clear        (perf_clear),
    .active            (regs_active)
  );

endmodule
