module g2d_memport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_clock_enable,
  input  logic [13:0] mbist_cmd,
  output logic        mbist_fail,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        fb_req_valid,
  output logic        fb_req_ready,
  input  logic        fb_req_write,
  input  logic [23:0] fb_req_addr,
  input  logic [3:0]  fb_req_len,
  input  logic [31:0] fb_wdata,
  input  logic [3:0]  fb_wmask,
  output logic        fb_wdata_pop,
  output logic        fb_rdata_valid,
  output logic [31:0] fb_rdata,
  output logic        fb_wr_done,

  input  logic        tf_req_valid,
  output logic        tf_req_ready,
  input  logic        tf_req_write,
  input  logic [23:0] tf_req_addr,
  input  logic [3:0]  tf_req_len,
  input  logic [31:0] tf_wdata,
  input  logic [3:0]  tf_wmask,
  output logic        tf_wdata_pop,
  output logic        tf_rdata_valid,
  output logic [31:0] tf_rdata,
  output logic        tf_wr_done,

  input  logic        mw_req_valid,
  output logic        mw_req_ready,
  input  logic        mw_req_write,
  input  logic [23:0] mw_req_addr,
  input  logic [3:0]  mw_req_len,
  input  logic [31:0] mw_wdata,
  input  logic [3:0]  mw_wmask,
  output logic        mw_wdata_pop,
  output logic        mw_rdata_valid,
  output logic [31:0] mw_rdata,
  output logic        mw_wr_done,

  output logic        psram_ck,
  output logic        psram_ce_n,
  output logic [15:0] psram_dq_out,
  output logic [15:0] psram_dq_oe,
  input  logic [15:0] psram_dq_in,
  output logic [1:0]  psram_dqs_out,
  output logic [1:0]  psram_dqs_oe,
  input  logic [1:0]  psram_dqs_in,

  output logic        panel_pclk,
  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic        panel_de,
  output logic [15:0] panel_data,

  output logic        frame_start,
  output logic        scanout_underflow,
  output logic        idle
);

  logic        gated_clock;
  logic        clock_enable;
  logic        panel_write;
  logic        any_request;

  logic [1:0]  pixel_phase;
  logic        pixel_tick;
  logic        panel_pclk_q;

  logic [3:0]  owner;
  logic        start;
  logic        start_write;
  logic [23:0] start_addr;
  logic [3:0]  start_len;
  logic        sequencer_free;
  logic        sequencer_free_next;
  logic        sequencer_busy;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic        wdata_pop;
  logic        rdata_valid;
  logic [31:0] rdata;
  logic        wr_done;

  logic        scan_request;
  logic        scan_urgent;
  logic [23:0] scan_addr;
  logic [3:0]  scan_len;
  logic        scan_grant;

  logic        panel_enable;
  logic        panel_busy;
  logic [11:0] h_active;
  logic [11:0] v_active;
  logic [23:0] scan_base;
  logic [15:0] scan_stride;
  logic        frame_begin;
  logic        pixel_take;
  logic        pixel_last;
  logic [15:0] pixel;

  logic        fifo_rd_en;
  logic [7:0]  fifo_rd_addr;
  logic [31:0] fifo_rd_data;
  logic        fifo_wr_en;
  logic [7:0]  fifo_wr_addr;
  logic [31:0] fifo_wr_data;

  // clock gate
  assign panel_write = cfg_we && (cfg_addr >= 8'h40) && (cfg_addr <= 8'h4A);
  assign any_request = fb_req_valid || tf_req_valid || mw_req_valid;
  assign clock_enable = any_request || panel_write || sequencer_busy || panel_enable || panel_busy
                     || !idle || frame_start || scanout_underflow;

  g2d_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_clock_enable),
    .gclk        (gated_clock)
  );

  // Panel clock divider. It stays on the free clock because panel_pclk keeps running
  // while the panel is disabled and the rest of the unit sleeps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_phase <= '0;
    end else begin
      pixel_phase <= pixel_phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_pclk_q <= 1'b0;
    end else begin
      panel_pclk_q <= pixel_phase[1] ~^ pixel_phase[0];
    end
  end

  assign panel_pclk = panel_pclk_q;
  assign pixel_tick = pixel_phase == 2'd0;

  // the panel outputs load on pixel_tick, which must be the cycle right after the panel_pclk rise
  pixel_tick_after_pclk_rise : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && pixel_tick |-> $rose(panel_pclk_q)
  );

  // arbiter
  g2d_arbiter u_arbiter (
    .clk                 (gated_clock),
    .rst_n               (rst_n),
    .sequencer_free      (sequencer_free),
    .sequencer_free_next (sequencer_free_next),
    .client_valid        ({mw_req_valid, tf_req_valid, fb_req_valid}),
    .client_write        ({mw_req_write, tf_req_write, fb_req_write}),
    .client_addr         ({mw_req_addr, tf_req_addr, fb_req_addr}),
    .client_len          ({mw_req_len, tf_req_len, fb_req_len}),
    .client_ready        ({mw_req_ready, tf_req_ready, fb_req_ready}),
    .scan_request        (scan_request),
    .scan_urgent         (scan_urgent),
    .scan_addr           (scan_addr),
    .scan_len            (scan_len),
    .scan_grant          (scan_grant),
    .start               (start),
    .start_write         (start_write),
    .start_addr          (start_addr),
    .start_len           (start_len),
    .owner               (owner)
  );

  // write data of the client being served
  always_comb begin
    write_data = ({32{owner[0]}} & fb_wdata) | ({32{owner[1]}} & tf_wdata) | ({32{owner[2]}} & mw_wdata);
    write_mask = ({4{owner[0]}} & fb_wmask) | ({4{owner[1]}} & tf_wmask) | ({4{owner[2]}} & mw_wmask);
  end

  // psram sequencer
  g2d_psram_seq u_psram_seq (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .start             (start),
    .start_write       (start_write),
    .start_addr        (start_addr),
    .start_len         (start_len),
    .free              (sequencer_free),
    .free_next         (sequencer_free_next),
    .busy              (sequencer_busy),
    .wdata             (write_data),
    .wmask             (write_mask),
    .wdata_pop         (wdata_pop),
    .rdata_valid       (rdata_valid),
    .rdata             (rdata),
    .wr_done           (wr_done),
    .psram_ck          (psram_ck),
    .psram_ce_n        (psram_ce_n),
    .psram_dq_out      (psram_dq_out),
    .psram_dq_oe       (psram_dq_oe),
    .psram_dq_in       (psram_dq_in),
    .psram_dqs_out     (psram_dqs_out),
    .psram_dqs_oe      (psram_dqs_oe)
  );

  // client responses
  assign fb_wdata_pop = wdata_pop && owner[0];
  assign tf_wdata_pop = wdata_pop && owner[1];
  assign mw_wdata_pop = wdata_pop && owner[2];
  assign fb_rdata_valid = rdata_valid && owner[0];
  assign tf_rdata_valid = rdata_valid && owner[1];
  assign mw_rdata_valid = rdata_valid && owner[2];
  assign fb_rdata = rdata;
  assign tf_rdata = rdata;
  assign mw_rdata = rdata;
  assign fb_wr_done = wr_done && owner[0];
  assign tf_wr_done = wr_done && owner[1];
  assign mw_wr_done = wr_done && owner[2];

  // panel timing and registers
  g2d_panel_timing u_panel_timing (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .pixel_tick        (pixel_tick),
    .enable            (panel_enable),
    .busy              (panel_busy),
    .h_active          (h_active),
    .v_active          (v_active),
    .scan_base         (scan_base),
    .scan_stride       (scan_stride),
    .frame_begin       (frame_begin),
    .pixel_take        (pixel_take),
    .pixel_last        (pixel_last),
    .pixel             (pixel),
    .panel_hsync       (panel_hsync),
    .panel_vsync       (panel_vsync),
    .panel_de          (panel_de),
    .panel_data        (panel_data),
    .frame_start       (frame_start)
  );

  // scanout
  g2d_scanout u_scanout (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .scan_en (scan_en),
    .enable            (panel_enable),
    .frame_begin       (frame_begin),
    .scan_base         (scan_base),
    .scan_stride       (scan_stride),
    .h_active          (h_active),
    .v_active          (v_active),
    .fetch_request     (scan_request),
    .fetch_urgent      (scan_urgent),
    .fetch_addr        (scan_addr),
    .fetch_len         (scan_len),
    .fetch_grant       (scan_grant),
    .word_valid        (rdata_valid && owner[3]),
    .word_data         (rdata),
    .fifo_rd_en        (fifo_rd_en),
    .fifo_rd_addr      (fifo_rd_addr),
    .fifo_rd_data      (fifo_rd_data),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_addr      (fifo_wr_addr),
    .fifo_wr_data      (fifo_wr_data),
    .pixel_take        (pixel_take),
    .pixel_last        (pixel_last),
    .pixel             (pixel),
    .underflow         (scanout_underflow)
  );

  g2d_sram_2p256x32 u_line_fifo (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail),
    .rd_en      (fifo_rd_en),
    .rd_addr    (fifo_rd_addr),
    .rd_data    (fifo_rd_data),
    .wr_en      (fifo_wr_en),
    .wr_addr    (fifo_wr_addr),
    .wr_data    (fifo_wr_data),
    .wr_mask    ({32{1'b1}})
  );

  // idle: no client request waiting or being served
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !any_request && !(sequencer_busy && !owner[3]);
    end
  end

endmodule
