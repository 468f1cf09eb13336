--- a/model/g2d_model.py
+++ b/model/g2d_model.py
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 MEMORY_BYTES = 1 << 24
 
-CHIP_ID = 0x9D2D0001
+CHIP_ID = 0xAD2D0001
 
 STATUS_READY = 1 << 31
 STATUS_BUSY = 1 << 0
@@ -19,6 +19,8 @@
 ERR_WRAP = 1 << 10
 ERR_RLE = 1 << 11
 ERR_UNDERFLOW = 1 << 12
+ERRORS = ERR_OVERFLOW | ERR_BAD_PACKET | ERR_WRAP | ERR_RLE | ERR_UNDERFLOW
+IRQ_COUNT_MAX = 63
 
 OP_NOP = 0x00
 OP_REG = 0x01
@@ -154,6 +156,8 @@
         self.texture = {"base": 0, "format": 0, "size": 0}
         self.clut = [None] * 256
         self.status = 0
+        self.irq_count = 0
+        self.reported = (0, 0)
         self.perf_pixels = 0
         self.dirty = set()
         self.unknown = set()
@@ -167,13 +171,19 @@
 
     # host side
 
+    # CLEAR acknowledges what the last STATUS read returned
     def clear(self):
-        self.status &= ~(STATUS_IRQ | ERR_OVERFLOW | ERR_BAD_PACKET | ERR_WRAP | ERR_RLE | ERR_UNDERFLOW)
+        count, errors = self.reported
+        self.irq_count -= count
+        self.status &= ~errors
+        self.reported = (0, 0)
         self.perf_pixels = 0
 
     def read_register(self, address):
         if address == 0x00:
-            return STATUS_READY | self.status
+            errors = self.status & ERRORS
+            self.reported = (self.irq_count, errors)
+            return STATUS_READY | errors | self.irq_count << 2 | (STATUS_IRQ if self.irq_count else 0)
         if address == 0x01:
             return 256
         if address == 0x02:
@@ -183,7 +193,7 @@
         return 0
 
     def irq(self):
-        return bool(self.status & (STATUS_IRQ | ERR_OVERFLOW | ERR_BAD_PACKET | ERR_WRAP | ERR_RLE | ERR_UNDERFLOW))
+        return bool(self.irq_count or self.status & ERRORS)
 
     # display list
 
@@ -240,7 +250,7 @@
             end = address + 4 * (len(packet) - 2)
             self.unknown -= set(range(-(-address // LINE_BYTES), end // LINE_BYTES))
         elif opcode == OP_IRQ:
-            self.status |= STATUS_IRQ
+            self.irq_count = min(self.irq_count + 1, IRQ_COUNT_MAX)
         else:
             self.status |= ERR_BAD_PACKET
 
--- a/rtl/g2d_arbiter.sv
+++ b/rtl/g2d_arbiter.sv
@@ -1,6 +1,7 @@
 module g2d_arbiter (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            assertions_off,
   input  logic            sequencer_free,
   input  logic            sequencer_free_next,
 
@@ -89,12 +90,12 @@
   end
 
   winner_waits : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     (winner[2:0] != 3'd0) |-> (sequencer_free && (winner[2:0] & client_valid) == winner[2:0])
   );
 
   one_owner : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     $onehot0(owner)
   );
 
--- a/rtl/g2d_blend.sv
+++ b/rtl/g2d_blend.sv
@@ -1,6 +1,7 @@
 module g2d_blend (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic        test_clock_enable,
@@ -228,7 +229,7 @@
 
   // gate closed without work, the open span counting as work
   gate_closed_while_idle : assert property (
-    @(posedge clk)
+    @(posedge clk) disable iff (assertions_off)
     !rst_n && $past(rst_n)
       || idle && !span_open && !setup_latched && !flush_done && !in_valid && !flush_valid && !perf_clear
         && !(cfg_we && cfg_addr inside {8'h38, 8'h3A, 8'h3C, 8'h3D})
@@ -646,6 +647,7 @@
   g2d_sram_2p256x32 u_fb_way0 (
     .clk        (gated_clock),
     .rst_n      (rst_n),
+    .assertions_off (assertions_off),
     .test_mode  (test_mode),
     .mbist_cmd  (mbist_cmd),
     .mbist_fail (mbist_fail[0]),
@@ -661,6 +663,7 @@
   g2d_sram_2p256x32 u_fb_way1 (
     .clk        (gated_clock),
     .rst_n      (rst_n),
+    .assertions_off (assertions_off),
     .test_mode  (test_mode),
     .mbist_cmd  (mbist_cmd),
     .mbist_fail (mbist_fail[1]),
--- a/rtl/g2d_core.sv
+++ b/rtl/g2d_core.sv
@@ -35,6 +35,7 @@
   // test and reset
   logic        core_rst_n;
   logic        test_mode;
+  logic        assertions_off;
   logic        host_io_oe_func;
   logic        psram_ck_func;
   logic        psram_ce_n_func;
@@ -152,6 +153,7 @@
     .jtag_tdo_oe       (jtag_tdo_oe),
     .core_rst_n        (core_rst_n),
     .test_mode         (test_mode),
+    .assertions_off    (assertions_off),
     .scan_en           (scan_en),
     .test_clock_enable (test_clock_enable),
     .mbist_cmd         (mbist_cmd),
@@ -165,6 +167,7 @@
   g2d_host u_host (
     .clk                 (clk),
     .rst_n               (core_rst_n),
+    .assertions_off      (assertions_off),
     .test_mode           (test_mode),
     .scan_en             (scan_en),
     .test_clock_enable   (test_clock_enable),
@@ -221,6 +224,7 @@
   ) u_raster (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .assertions_off    (assertions_off),
     .test_mode         (test_mode),
     .scan_en           (scan_en),
     .test_clock_enable (test_clock_enable),
@@ -245,6 +249,7 @@
   g2d_texture u_texture (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .assertions_off    (assertions_off),
     .test_mode         (test_mode),
     .scan_en           (scan_en),
     .test_clock_enable (test_clock_enable),
@@ -293,6 +298,7 @@
   g2d_blend u_blend (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .assertions_off    (assertions_off),
     .test_mode         (test_mode),
     .scan_en           (scan_en),
     .test_clock_enable (test_clock_enable),
@@ -333,6 +339,7 @@
   g2d_memport u_memport (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .assertions_off    (assertions_off),
     .test_mode         (test_mode),
     .scan_en           (scan_en),
     .test_clock_enable (test_clock_enable),
--- a/rtl/g2d_decoder.sv
+++ b/rtl/g2d_decoder.sv
@@ -1,6 +1,7 @@
 module g2d_decoder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
 
   input  logic        word_valid,
@@ -466,7 +467,7 @@
   assign busy = (state != STATE_HEADER) || cfg_we || clut_we || tex_invalidate || irq_set || bad_packet || setup_pending;
 
   always_ff @(posedge clk) begin
-    if (mw_wdata_pop) assert (state == STATE_MW_DATA && word_valid);
+    if (mw_wdata_pop && !assertions_off) assert (state == STATE_MW_DATA && word_valid);
   end
 
 endmodule
--- a/rtl/g2d_dl_fifo.sv
+++ b/rtl/g2d_dl_fifo.sv
@@ -1,6 +1,7 @@
 module g2d_dl_fifo (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
 
   input  logic        push,
@@ -115,7 +116,7 @@
   assign empty = (stored == '0) && (occupancy == '0);
 
   always_ff @(posedge clk) begin
-    if (pop) assert (out_valid);
+    if (pop && !assertions_off) assert (out_valid);
   end
 
 endmodule
--- a/rtl/g2d_host.sv
+++ b/rtl/g2d_host.sv
@@ -1,6 +1,7 @@
 module g2d_host (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic        test_clock_enable,
@@ -121,6 +122,7 @@
     .rst_n_raw    (rst_n_raw),
     .test_mode    (test_mode),
     .cs_n         (host_cs_n),
+    .cs_n_synced  (cs_high),
     .io_in        (host_io_in),
     .io_out       (host_io_out),
     .io_oe        (host_io_oe),
@@ -163,7 +165,7 @@
 
   // gate closed without work and in the first cycle of a reset, when every crossing is cleared
   gate_closed_while_idle : assert property (
-    @(posedge clk)
+    @(posedge clk) disable iff (assertions_off)
     !rst_n && $past(rst_n)
       || !word_event && !request_event && !clear_event && !(cs_high && !armed) && !decoder_busy && fifo_empty
         && !regs_active && !frame_start && !err_wrap && !err_rle && !scanout_underflow && !tex_setup_latched
@@ -198,6 +200,7 @@
   g2d_dl_fifo u_fifo (
     .clk               (gated_clock),
     .rst_n             (rst_n),
+    .assertions_off    (assertions_off),
     .scan_en (scan_en),
     .push              (push),
     .overflow          (overflow),
@@ -218,6 +221,7 @@
   g2d_sram_2p256x32 u_dl_fifo (
     .clk        (gated_clock),
     .rst_n      (rst_n),
+    .assertions_off (assertions_off),
     .test_mode  (test_mode),
     .mbist_cmd  (mbist_cmd),
     .mbist_fail (mbist_fail),
@@ -236,6 +240,7 @@
   g2d_decoder u_decoder (
     .clk                 (gated_clock),
     .rst_n               (rst_n),
+    .assertions_off      (assertions_off),
     .scan_en   (scan_en),
     .word_valid          (fifo_valid),
     .word                (fifo_data),
--- a/rtl/g2d_host_regs.sv
+++ b/rtl/g2d_host_regs.sv
@@ -25,27 +25,60 @@
   output logic        active
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h9D2D_0001;
+  localparam logic [31:0] CHIP_ID = 32'hAD2D_0001;
 
+  logic [5:0]  irq_count;
+  logic [5:0]  irq_remaining;
   logic        irq_pending;
   logic [4:0]  errors;
   logic [4:0]  error_events;
+  logic        status_read;
+  logic [5:0]  reported_count;
+  logic [4:0]  reported_errors;
+  logic [5:0]  acknowledged_count;
+  logic [4:0]  acknowledged_errors;
   logic [15:0] frame_count;
   logic [31:0] status;
   logic        irq_next;
   logic        frame_clock;
   logic        capture_clock;
 
-  // sticky bits; an event in the same cycle as CLEAR stays set
+  // CLEAR acknowledges what the last STATUS read returned, and an event in the same cycle stays
   assign error_events = {scanout_underflow, err_rle, err_wrap, bad_packet, overflow};
+  assign acknowledged_count = clear ? reported_count : 6'd0;
+  assign acknowledged_errors = clear ? reported_errors : 5'd0;
+  assign irq_remaining = irq_count - acknowledged_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_pending <= 1'b0;
+      irq_count <= '0;
       errors <= '0;
     end else begin
-      irq_pending <= irq_set || (irq_pending && !clear);
-      errors <= error_events | (clear ? 5'd0 : errors);
+      if (irq_set && irq_remaining != 6'd63) begin
+        irq_count <= irq_remaining + 6'd1;
+      end else begin
+        irq_count <= irq_remaining;
+      end
+      errors <= error_events | (errors & ~acknowledged_errors);
+    end
+  end
+
+  assign irq_pending = irq_count != 6'd0;
+
+  // Record of the last STATUS read. A read in the same cycle as CLEAR records only what that
+  // CLEAR leaves, so the record never exceeds the pending events.
+  assign status_read = capture && read_address == 8'h00;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reported_count <= '0;
+      reported_errors <= '0;
+    end else if (status_read) begin
+      reported_count <= irq_remaining;
+      reported_errors <= errors & ~acknowledged_errors;
+    end else if (clear) begin
+      reported_count <= '0;
+      reported_errors <= '0;
     end
   end
 
@@ -77,7 +110,7 @@
   end
 
   // read holding register
-  assign status = {1'b1, 18'd0, errors, 6'd0, irq_pending, busy};
+  assign status = {1'b1, 18'd0, errors, irq_count, irq_pending, busy};
 
   g2d_clock_gate u_capture_gate (
     .clk         (clk),
--- a/rtl/g2d_memport.sv
+++ b/rtl/g2d_memport.sv
@@ -1,6 +1,7 @@
 module g2d_memport (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic        test_clock_enable,
@@ -134,7 +135,7 @@
   // flops no edge. The panel registers are decoded here apart from panel_write, so that a fault
   // in that decode shows.
   gate_closed_while_idle : assert property (
-    @(posedge clk)
+    @(posedge clk) disable iff (assertions_off)
     !rst_n && $past(rst_n)
       || idle && !fb_req_valid && !tf_req_valid && !mw_req_valid && !sequencer_busy && !panel_enable && !panel_busy
         && !frame_start && !scanout_underflow && !(cfg_we && cfg_addr inside {[8'h40:8'h4A]})
@@ -151,9 +152,11 @@
     end
   end
 
+  // Held high in reset, the value that pixel_phase 0 gives, so that the first phase after reset
+  // is two cycles like every other.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      panel_pclk_q <= 1'b0;
+      panel_pclk_q <= 1'b1;
     end else begin
       panel_pclk_q <= pixel_phase[1] ~^ pixel_phase[0];
     end
@@ -164,7 +167,7 @@
 
   // the panel outputs load on pixel_tick, which must be the cycle right after the panel_pclk rise
   pixel_tick_after_pclk_rise : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     $past(rst_n) && pixel_tick |-> $rose(panel_pclk_q)
   );
 
@@ -174,12 +177,12 @@
   assign burst_phase = pixel_phase[0];
 
   burst_starts_on_even_phase : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     start |-> !pixel_phase[0]
   );
 
   panel_apart_from_lower_lane : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     $past(rst_n) && !test_mode && !$stable({panel_hsync, panel_vsync, panel_de, panel_data})
       |-> $stable({psram_dq_out[7:0], psram_dq_oe[7:0], psram_dqs_out[0], psram_dqs_oe[0], psram_ce_n})
   );
@@ -188,7 +191,7 @@
   // word or wr_done has been given, which is no earlier than the step at which the sequencer
   // frees up next.
   one_request_per_client : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     sequencer_busy && !sequencer_free && !sequencer_free_next
       |-> ({mw_req_valid, tf_req_valid, fb_req_valid} & ~{mw_req_ready, tf_req_ready, fb_req_ready}
            & owner[2:0]) == 3'd0
@@ -198,6 +201,7 @@
   g2d_arbiter u_arbiter (
     .clk                 (gated_clock),
     .rst_n               (rst_n),
+    .assertions_off      (assertions_off),
     .sequencer_free      (sequencer_free),
     .sequencer_free_next (sequencer_free_next && burst_phase),
     .client_valid        ({mw_req_valid, tf_req_valid, fb_req_valid}),
@@ -228,6 +232,7 @@
     .clk               (gated_clock),
     .ungated_clk       (clk),
     .rst_n             (rst_n),
+    .assertions_off    (assertions_off),
     .scan_en (scan_en),
     .test_mode         (test_mode),
     .start             (start),
@@ -270,6 +275,7 @@
   g2d_panel_timing u_panel_timing (
     .clk               (gated_clock),
     .rst_n             (rst_n),
+    .assertions_off    (assertions_off),
     .scan_en (scan_en),
     .cfg_we            (cfg_we),
     .cfg_addr          (cfg_addr),
@@ -296,6 +302,7 @@
   g2d_scanout u_scanout (
     .clk               (gated_clock),
     .rst_n             (rst_n),
+    .assertions_off    (assertions_off),
     .scan_en (scan_en),
     .enable            (panel_enable),
     .frame_begin       (frame_begin),
@@ -325,6 +332,7 @@
   g2d_sram_2p256x32 u_line_fifo (
     .clk        (gated_clock),
     .rst_n      (rst_n),
+    .assertions_off (assertions_off),
     .test_mode  (test_mode),
     .mbist_cmd  (mbist_cmd),
     .mbist_fail (mbist_fail),
--- a/rtl/g2d_panel_timing.sv
+++ b/rtl/g2d_panel_timing.sv
@@ -1,6 +1,7 @@
 module g2d_panel_timing (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
   input  logic        cfg_we,
   input  logic [7:0]  cfg_addr,
@@ -284,7 +285,7 @@
   // holds only while they change at the end of a pixel_tick cycle, the one right after the
   // panel_pclk rising edge.
   output_tick_phase : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     clocked && !$stable({panel_hsync, panel_vsync, panel_de, panel_data}) |-> $past(pixel_tick)
   );
 
--- a/rtl/g2d_psram_seq.sv
+++ b/rtl/g2d_psram_seq.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        ungated_clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
   input  logic        test_mode,
 
@@ -382,25 +383,25 @@
   // upper lane loads on the falling edge inside that cycle, so at the rising edge that ends it
   // the lane has already changed and load_phase still holds.
   output_load_phase : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     clocked && !$stable({psram_ce_n_q, psram_dq_q, psram_dq_oe_q, psram_dqs_q, psram_dqs_oe_q}) |-> $past(load_phase)
   );
 
   lane_load_phase : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     clocked && !$stable({lane_dq_q, lane_dq_oe_q, lane_dqs_q, lane_dqs_oe_q}) |-> (test_mode ? $past(load_phase) : load_phase)
   );
 
   // Load phases alternate with edge phases. Through an edge phase neither lane loads, and the
   // upper lane holds the enables that the lower lane took at the end of the load phase before.
   lane_follows_lower : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     clocked && !test_mode && $past(load_phase) && !load_phase |->
       lane_dq_oe_q == psram_dq_oe_q && lane_dqs_oe_q == psram_dqs_oe_q
   );
 
   clock_edge_phase : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     clocked && !$stable(psram_ck_q) |-> $past(edge_phase)
   );
 
@@ -408,27 +409,27 @@
   // word takes psram_dq_in_q two clk edges after the edge that made that beat's CK edge, with
   // the low half on a rising edge and the high half on a falling one.
   read_beat_phase_low : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     read_low |-> $past(psram_ck_q, 2) && !$past(psram_ck_q, 3) && $past(psram_ck_q, 1)
   );
 
   read_beat_phase_high : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     read_high |-> !$past(psram_ck_q, 2) && $past(psram_ck_q, 3) && !$past(psram_ck_q, 1)
   );
 
   write_window_on_step : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     busy |-> write_window == (write && (step >= 7'd19) && (step < last_edge_step))
   );
 
   clock_low_while_deselected : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     psram_ce_n_q |-> !psram_ck_q
   );
 
   start_when_free : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     start |-> free
   );
 
--- a/rtl/g2d_raster.sv
+++ b/rtl/g2d_raster.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   // common unit ports; the raster holds no memory
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        test_mode,
@@ -141,7 +142,7 @@
 
   // gate closed without work
   gate_closed_while_idle : assert property (
-    @(posedge clk)
+    @(posedge clk) disable iff (assertions_off)
     !rst_n && $past(rst_n) || idle && !draw_valid && !(cfg_we && cfg_addr <= 8'h2F) |-> !clock_enable
   );
 
@@ -531,7 +532,7 @@
   assign mbist_fail = 1'b0;
 
   always_ff @(posedge gated_clock) begin
-    if (draw_valid && draw_ready) assert (state == SCAN_IDLE);
+    if (draw_valid && draw_ready && !assertions_off) assert (state == SCAN_IDLE);
   end
 
 endmodule
--- a/rtl/g2d_scanout.sv
+++ b/rtl/g2d_scanout.sv
@@ -1,6 +1,7 @@
 module g2d_scanout (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
   input  logic        enable,
   input  logic        frame_begin,
@@ -275,12 +276,12 @@
   end
 
   level_in_range : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     (level <= 9'(FIFO_WORDS)) && (stored <= level)
   );
 
   no_take_at_frame_begin : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     !(frame_begin && pixel_take)
   );
 
--- a/rtl/g2d_spi_slave.sv
+++ b/rtl/g2d_spi_slave.sv
@@ -3,6 +3,7 @@
   input  logic        rst_n_raw,
   input  logic        test_mode,
   input  logic        cs_n,
+  input  logic        cs_n_synced,
   input  logic [3:0]  io_in,
   output logic [3:0]  io_out,
   output logic        io_oe,
@@ -27,6 +28,7 @@
   localparam logic [7:0] COMMAND_CLEAR = 8'h06;
 
   logic        transfer_reset_n;
+  logic        drive_reset_n;
   logic        hold_reset_n;
   logic [3:0]  edge_count;
   logic [2:0]  nibble_count;
@@ -37,10 +39,13 @@
   logic        answer_synced;
   mode_t       mode;
 
-  // the shifter side is held in reset while CS_N is high to start every
-  // transfer aligned. completed words and the read handshake clear only on the
-  // pad reset, and a last word survives CS_N rising until the clk side takes it.
-  assign transfer_reset_n = test_mode || (rst_n_raw && !cs_n);
+  // The shifter side is held in reset while CS_N is high to start every transfer aligned. The
+  // reset waits until the clk side has seen CS_N high, at least one clk period after the rise,
+  // because CS_N may rise with the last SCLK edge and must not race the flops that it loads.
+  // Only the drivers turn off with CS_N itself, since no held flop reads their enable.
+  // Completed words and the read handshake clear only on the pad reset.
+  assign transfer_reset_n = test_mode || (rst_n_raw && !(cs_n && cs_n_synced));
+  assign drive_reset_n = test_mode || (rst_n_raw && !cs_n);
   assign hold_reset_n = test_mode || rst_n_raw;
 
   assign shifted = {shifter[27:0], io_in};
@@ -62,7 +67,6 @@
       nibble_count <= '0;
       mode <= MODE_COMMAND;
       shifter <= '0;
-      io_oe <= 1'b0;
     end else begin
       if (edge_count != 4'd15) edge_count <= edge_count + 4'd1;
       shifter <= shifted;
@@ -80,13 +84,20 @@
       // read data: nibble 0 goes out after the edge that ends dummy cycle 8
       if (mode == MODE_READ && edge_count == 4'd11) begin
         shifter <= answered ? read_data : '0;
-        io_oe <= 1'b1;
       end else if (mode == MODE_READ && edge_count > 4'd11) begin
         shifter <= {shifter[27:0], 4'd0};
       end
     end
   end
 
+  always_ff @(posedge sclk or negedge drive_reset_n) begin
+    if (!drive_reset_n) begin
+      io_oe <= 1'b0;
+    end else if (mode == MODE_READ && edge_count == 4'd11) begin
+      io_oe <= 1'b1;
+    end
+  end
+
   assign io_out = shifter[31:28];
 
   // held for the clk side
--- a/rtl/g2d_sram_1p256x32.sv
+++ b/rtl/g2d_sram_1p256x32.sv
@@ -1,6 +1,7 @@
 module g2d_sram_1p256x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic [13:0] mbist_cmd,
   output logic        mbist_fail,
@@ -20,6 +21,7 @@
   logic [31:0] bist_data;
   logic        memory_enable_hold;
   logic        memory_enable;
+  logic        clocked;
 
   g2d_mbist_collar #(
     .PORT_B (1'b0)
@@ -61,15 +63,24 @@
     .A_BIST_BM   ({32{1'b1}})
   );
 
+  // the first edge of the gated clock after a reset has no past sample of its own
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clocked <= 1'b0;
+    end else begin
+      clocked <= 1'b1;
+    end
+  end
+
   // macro enables during a BIST run and on each side of a BIST_EN change
   no_functional_access_in_bist : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     bist_enable |-> !memory_enable
   );
 
   enables_low_around_bist_change : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
-    $past(rst_n) && !$past(test_mode) && !$stable(bist_enable)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
+    clocked && !$past(test_mode) && !$stable(bist_enable)
       |-> {memory_enable, bist_memory_enable} == '0 && $past({memory_enable, bist_memory_enable}) == '0
   );
 
--- a/rtl/g2d_sram_2p256x32.sv
+++ b/rtl/g2d_sram_2p256x32.sv
@@ -1,6 +1,7 @@
 module g2d_sram_2p256x32 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic [13:0] mbist_cmd,
   output logic        mbist_fail,
@@ -33,6 +34,7 @@
   logic        b_memory_enable;
   logic        b_fail;
   logic [31:0] b_read_data;
+  logic        clocked;
 
   // port A reads
   g2d_mbist_collar #(
@@ -115,9 +117,18 @@
     .B_BIST_BM   ({32{1'b1}})
   );
 
+  // the first edge of the gated clock after a reset has no past sample of its own
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clocked <= 1'b0;
+    end else begin
+      clocked <= 1'b1;
+    end
+  end
+
   // the macro has no collision handling between its ports
   no_same_word_read_write : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     !(rd_en && wr_en && rd_addr == wr_addr)
   );
 
@@ -129,13 +140,13 @@
   );
 
   no_functional_access_in_bist : assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (!rst_n || assertions_off)
     a_bist_enable || b_bist_enable |-> !a_memory_enable && !b_memory_enable
   );
 
   enables_low_around_bist_change : assert property (
-    @(posedge clk) disable iff (!rst_n || test_mode)
-    $past(rst_n) && !$past(test_mode) && !$stable({a_bist_enable, b_bist_enable})
+    @(posedge clk) disable iff (!rst_n || assertions_off)
+    clocked && !$past(test_mode) && !$stable({a_bist_enable, b_bist_enable})
       |-> {a_memory_enable, b_memory_enable, a_bist_memory_enable, b_bist_memory_enable} == '0
         && $past({a_memory_enable, b_memory_enable, a_bist_memory_enable, b_bist_memory_enable}) == '0
   );
--- a/rtl/g2d_test.sv
+++ b/rtl/g2d_test.sv
@@ -10,6 +10,7 @@
   output logic        jtag_tdo_oe,
   output logic        core_rst_n,
   output logic        test_mode,
+  output logic        assertions_off,
   output logic        scan_en,
   output logic        test_clock_enable,
   output logic [13:0] mbist_cmd,
@@ -21,7 +22,7 @@
   localparam logic [3:0]  SCAN = 4'b0100;
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h9D2D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'hAD2D0001;
 
   logic [3:0]  instruction;
   logic        capture_dr;
@@ -38,17 +39,24 @@
   logic        scan_loaded_rst_n;
   logic        scan_loaded;
   logic        tap_rst_n;
-  logic        start_request;
-  logic        start_request_synced;
-  logic        start_request_seen;
+  logic        start_toggle;
+  logic        start_toggle_synced;
+  logic        start_toggle_seen;
+  logic        start_toggle_new;
   logic [1:0]  settle_count;
   logic        mbist_start;
   logic        mbist_running;
   logic        mbist_done;
   logic [8:0]  mbist_fail;
-  logic [1:0]  status_synced;
+  logic        run_tag;
+  logic        result_tag;
+  logic        done_synced;
+  logic        running_synced;
+  logic        result_tag_synced;
+  logic        result_valid;
   logic        scan_enable_raw;
   logic        test_mode_raw;
+  logic        test_mode_seen;
 
   // tap controller and instruction register, never scanned
   g2d_tap u_tap (
@@ -109,6 +117,19 @@
     .signal_out (test_mode)
   );
 
+  // Functional assertions stay off in test mode and after it until the next rst_n, because scan
+  // leaves the core in any state and its resets are held off. The flag is read by assertions
+  // only, so synthesis removes it.
+  always_ff @(posedge clk or negedge rst_n_raw) begin
+    if (!rst_n_raw) begin
+      test_mode_seen <= 1'b0;
+    end else if (test_mode) begin
+      test_mode_seen <= 1'b1;
+    end
+  end
+
+  assign assertions_off = test_mode || test_mode_seen;
+
   // resets
   g2d_reset_sync u_reset_sync (
     .clk       (clk),
@@ -162,34 +183,37 @@
     end
   end
 
-  // mbist status, whose fail bits are held data qualified by the synchronized done
+  // Mbist status. The result is shown only for the run of the last start: the clk side gives
+  // result_tag the start toggle of a run one cycle after its done rises and never changes it at a
+  // start, so that done, the held fail bits and the tag never cross in an inconsistent pair.
   g2d_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) u_status_sync (
     .clk   (tck_muxed),
     .rst_n (jtag_trst_n),
-    .d     ({mbist_done, mbist_running}),
-    .q     (status_synced)
+    .d     ({result_tag, mbist_done, mbist_running}),
+    .q     ({result_tag_synced, done_synced, running_synced})
   );
 
+  assign result_valid = done_synced && (result_tag_synced == start_toggle);
+
   always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
     if (!jtag_trst_n) begin
       mbist_register <= '0;
     end else if (capture_dr) begin
-      mbist_register <= {status_synced[1] && !(|mbist_fail), mbist_fail & {9{status_synced[1]}}, status_synced};
+      mbist_register <= {result_valid && !(|mbist_fail), mbist_fail & {9{result_valid}}, result_valid, running_synced};
     end else if (shift_dr) begin
       mbist_register <= {jtag_tdi, mbist_register[11:1]};
     end
   end
 
-  // start request, held until the run is seen, so a tap reset never looks like a new start
-  always_ff @(posedge tck_muxed or negedge jtag_trst_n) begin
-    if (!jtag_trst_n) begin
-      start_request <= 1'b0;
+  // Start toggle, cleared by rst_n alone, so a tap reset never looks like a start and a start
+  // during rst_n is dropped.
+  always_ff @(posedge tck_muxed or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      start_toggle <= 1'b0;
     end else if (update_dr && instruction == MBIST && mbist_register[0]) begin
-      start_request <= 1'b1;
-    end else if (status_synced[0]) begin
-      start_request <= 1'b0;
+      start_toggle <= !start_toggle;
     end
   end
 
@@ -205,25 +229,36 @@
   g2d_sync u_start_sync (
     .clk   (clk),
     .rst_n (core_rst_n),
-    .d     (start_request),
-    .q     (start_request_synced)
+    .d     (start_toggle),
+    .q     (start_toggle_synced)
   );
 
-  // the request survives a core reset, and its level only sets the reference until the synchronizer has filled
+  // The reference follows the toggle while the synchronizer fills after a core reset. A new
+  // toggle value starts a run when idle and joins the run in progress otherwise, which then
+  // reports under it.
+  assign start_toggle_new = (settle_count == 2'd3) && (start_toggle_synced != start_toggle_seen);
+  assign mbist_start = start_toggle_new && !mbist_running;
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       settle_count <= '0;
-      start_request_seen <= 1'b0;
+      start_toggle_seen <= 1'b0;
+      run_tag <= 1'b0;
+      result_tag <= 1'b1;
     end else begin
       if (settle_count != 2'd3) begin
         settle_count <= settle_count + 2'd1;
       end
-      start_request_seen <= start_request_synced;
+      start_toggle_seen <= start_toggle_synced;
+      if (start_toggle_new) begin
+        run_tag <= start_toggle_synced;
+      end
+      if (mbist_done) begin
+        result_tag <= run_tag;
+      end
     end
   end
 
-  assign mbist_start = (settle_count == 2'd3) && start_request_synced && !start_request_seen;
-
   g2d_mbist_seq u_mbist_seq (
     .clk            (clk),
     .rst_n          (core_rst_n),
--- a/rtl/g2d_tex_fill.sv
+++ b/rtl/g2d_tex_fill.sv
@@ -1,6 +1,7 @@
 module g2d_tex_fill (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        scan_en,
   input  logic        invalidate,
   input  logic [23:0] base,
@@ -354,7 +355,7 @@
   end
 
   always_ff @(posedge clk) begin
-    assert (!(fifo_push && !fifo_pop && fifo_count == 3'd4 && !fifo_clear))
+    assert (assertions_off || !(fifo_push && !fifo_pop && fifo_count == 3'd4 && !fifo_clear))
       else $error("texture fill buffer overflow");
   end
 
--- a/rtl/g2d_texture.sv
+++ b/rtl/g2d_texture.sv
@@ -1,6 +1,7 @@
 module g2d_texture (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        assertions_off,
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic        test_clock_enable,
@@ -231,7 +232,7 @@
 
   // gate closed without work
   gate_closed_while_idle : assert property (
-    @(posedge clk)
+    @(posedge clk) disable iff (assertions_off)
     !rst_n && $past(rst_n)
       || idle && !in_valid && !cfg_we && !tex_invalidate && !clut_we && !tf_rdata_valid
       |-> !clock_enable
@@ -378,7 +379,7 @@
   end
 
   always_ff @(posedge gated_clock) begin
-    assert (!(cfg_we && cfg_addr inside {8'h50, 8'h51, 8'h52} && !idle))
+    assert (assertions_off || !(cfg_we && cfg_addr inside {8'h50, 8'h51, 8'h52} && !idle))
       else $error("texture descriptor written while the texture unit is busy");
   end
 
@@ -645,7 +646,7 @@
   // T2 bank read, banks by texel parity
   for (genvar b = 0; b < 4; b++) begin : g_bank
     always_ff @(posedge gated_clock) begin
-      assert (!(bank_read[b] && fill_bank_write[b]))
+      assert (assertions_off || !(bank_read[b] && fill_bank_write[b]))
         else $error("texture bank %0d read and filled in one cycle", b);
     end
   end
@@ -653,13 +654,14 @@
   // T3 takes the bank data of an item held at T1 only when it moves on, so no fill may
   // write the banks before that
   always_ff @(posedge gated_clock) begin
-    assert (!(t1_valid && fill_bank_write != '0))
+    assert (assertions_off || !(t1_valid && fill_bank_write != '0))
       else $error("texture banks filled under an item held at T1");
   end
 
   g2d_sram_1p256x32 u_bank0 (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .test_mode(test_mode),
     .mbist_cmd(mbist_cmd),
     .mbist_fail(bank_fail[0]),
@@ -674,6 +676,7 @@
   g2d_sram_1p256x32 u_bank1 (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .test_mode(test_mode),
     .mbist_cmd(mbist_cmd),
     .mbist_fail(bank_fail[1]),
@@ -688,6 +691,7 @@
   g2d_sram_1p256x32 u_bank2 (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .test_mode(test_mode),
     .mbist_cmd(mbist_cmd),
     .mbist_fail(bank_fail[2]),
@@ -702,6 +706,7 @@
   g2d_sram_1p256x32 u_bank3 (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .test_mode(test_mode),
     .mbist_cmd(mbist_cmd),
     .mbist_fail(bank_fail[3]),
@@ -910,6 +915,7 @@
   g2d_tex_fill u_fill (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .scan_en(scan_en),
     .invalidate(tex_invalidate),
     .base(texture_base),
@@ -946,19 +952,20 @@
   assign tf_wmask = '0;
 
   always_ff @(posedge gated_clock) begin
-    assert (!tf_wdata_pop && !tf_wr_done)
+    assert (assertions_off || !tf_wdata_pop && !tf_wr_done)
       else $error("write response on the read-only texture fill port");
   end
 
   // palette, loaded only while every unit is idle
   always_ff @(posedge gated_clock) begin
-    assert (!(clut_we && fill_clut_read))
+    assert (assertions_off || !(clut_we && fill_clut_read))
       else $error("palette written during a fill");
   end
 
   g2d_sram_1p256x32 u_clut (
     .clk(gated_clock),
     .rst_n(rst_n),
+    .assertions_off(assertions_off),
     .test_mode(test_mode),
     .mbist_cmd(mbist_cmd),
     .mbist_fail(clut_fail),
