--- a/rtl/g2d_blend.sv
+++ b/rtl/g2d_blend.sv
@@ -226,6 +226,15 @@
     .gclk        (gated_clock)
   );
 
+  // gate closed without work, the open span counting as work
+  gate_closed_while_idle : assert property (
+    @(posedge clk)
+    !rst_n && $past(rst_n)
+      || idle && !span_open && !setup_latched && !flush_done && !in_valid && !flush_valid && !perf_clear
+        && !(cfg_we && cfg_addr inside {8'h38, 8'h3A, 8'h3C, 8'h3D})
+      |-> !clock_enable
+  );
+
   // input skid
   g2d_skid #(
     .WIDTH (63)
--- a/rtl/g2d_host.sv
+++ b/rtl/g2d_host.sv
@@ -161,6 +161,16 @@
     .gclk        (gated_clock)
   );
 
+  // gate closed without work and in the first cycle of a reset, when every crossing is cleared
+  gate_closed_while_idle : assert property (
+    @(posedge clk)
+    !rst_n && $past(rst_n)
+      || !word_event && !request_event && !clear_event && !(cs_high && !armed) && !decoder_busy && fifo_empty
+        && !regs_active && !frame_start && !err_wrap && !err_rle && !scanout_underflow && !tex_setup_latched
+        && !blend_setup_latched && !flush_done && !mw_wdata_pop && !mw_wr_done
+      |-> !clock_enable
+  );
+
   // words and CLEAR are dropped until CS_N has been seen high after reset,
   // because a transfer already under way may have lost nibbles. a read seen
   // after CS_N rose is answered without data to keep the toggles paired.
--- a/rtl/g2d_memport.sv
+++ b/rtl/g2d_memport.sv
@@ -129,6 +129,18 @@
     .gclk        (gated_clock)
   );
 
+  // The gate stays closed while the port has no work and in the first cycle of a reset. Later
+  // reset cycles are not checked, because a reset held low from time zero gives the simulated
+  // flops no edge. The panel registers are decoded here apart from panel_write, so that a fault
+  // in that decode shows.
+  gate_closed_while_idle : assert property (
+    @(posedge clk)
+    !rst_n && $past(rst_n)
+      || idle && !fb_req_valid && !tf_req_valid && !mw_req_valid && !sequencer_busy && !panel_enable && !panel_busy
+        && !frame_start && !scanout_underflow && !(cfg_we && cfg_addr inside {[8'h40:8'h4A]})
+      |-> !clock_enable
+  );
+
   // Panel clock divider. It stays on the free clock because panel_pclk keeps running
   // while the panel is disabled and the rest of the unit sleeps.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -172,6 +184,16 @@
       |-> $stable({psram_dq_out[7:0], psram_dq_oe[7:0], psram_dqs_out[0], psram_dqs_oe[0], psram_ce_n})
   );
 
+  // A client keeps one request outstanding. Its next request may come once the burst's last
+  // word or wr_done has been given, which is no earlier than the step at which the sequencer
+  // frees up next.
+  one_request_per_client : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    sequencer_busy && !sequencer_free && !sequencer_free_next
+      |-> ({mw_req_valid, tf_req_valid, fb_req_valid} & ~{mw_req_ready, tf_req_ready, fb_req_ready}
+           & owner[2:0]) == 3'd0
+  );
+
   // arbiter
   g2d_arbiter u_arbiter (
     .clk                 (gated_clock),
--- a/rtl/g2d_raster.sv
+++ b/rtl/g2d_raster.sv
@@ -139,6 +139,12 @@
     .gclk        (gated_clock)
   );
 
+  // gate closed without work
+  gate_closed_while_idle : assert property (
+    @(posedge clk)
+    !rst_n && $past(rst_n) || idle && !draw_valid && !(cfg_we && cfg_addr <= 8'h2F) |-> !clock_enable
+  );
+
   // shadow registers, one clock gate per address
   logic [3:0] shadow_clock;
 
--- a/rtl/g2d_sram_1p256x32.sv
+++ b/rtl/g2d_sram_1p256x32.sv
@@ -61,4 +61,16 @@
     .A_BIST_BM   ({32{1'b1}})
   );
 
+  // macro enables during a BIST run and on each side of a BIST_EN change
+  no_functional_access_in_bist : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    bist_enable |-> !memory_enable
+  );
+
+  enables_low_around_bist_change : assert property (
+    @(posedge clk) disable iff (!rst_n || test_mode)
+    $past(rst_n) && !$past(test_mode) && !$stable(bist_enable)
+      |-> {memory_enable, bist_memory_enable} == '0 && $past({memory_enable, bist_memory_enable}) == '0
+  );
+
 endmodule
--- a/rtl/g2d_sram_2p256x32.sv
+++ b/rtl/g2d_sram_2p256x32.sv
@@ -121,4 +121,23 @@
     !(rd_en && wr_en && rd_addr == wr_addr)
   );
 
+  // macro enables in test mode, during a BIST run and on each side of a BIST_EN change
+  macro_off_in_test_mode : assert property (
+    @(posedge clk)
+    test_mode |-> {a_memory_enable, b_memory_enable, a_bist_enable, b_bist_enable} == '0
+      && {a_bist_memory_enable, b_bist_memory_enable} == '0
+  );
+
+  no_functional_access_in_bist : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    a_bist_enable || b_bist_enable |-> !a_memory_enable && !b_memory_enable
+  );
+
+  enables_low_around_bist_change : assert property (
+    @(posedge clk) disable iff (!rst_n || test_mode)
+    $past(rst_n) && !$past(test_mode) && !$stable({a_bist_enable, b_bist_enable})
+      |-> {a_memory_enable, b_memory_enable, a_bist_memory_enable, b_bist_memory_enable} == '0
+        && $past({a_memory_enable, b_memory_enable, a_bist_memory_enable, b_bist_memory_enable}) == '0
+  );
+
 endmodule
--- a/rtl/g2d_texture.sv
+++ b/rtl/g2d_texture.sv
@@ -229,6 +229,14 @@
     .gclk(gated_clock)
   );
 
+  // gate closed without work
+  gate_closed_while_idle : assert property (
+    @(posedge clk)
+    !rst_n && $past(rst_n)
+      || idle && !in_valid && !cfg_we && !tex_invalidate && !clut_we && !tf_rdata_valid
+      |-> !clock_enable
+  );
+
   // shadow registers, one clock gate per address
   localparam logic [7:0] SHADOW_ADDRESS [9] = '{8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h38, 8'h39, 8'h3b};
 
--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -47,6 +47,8 @@
   localparam logic [7:0] OP_MACRO_CHECK = 8'h27;
   localparam logic [7:0] OP_TAP_MBIST_STATUS = 8'h28;
   localparam logic [7:0] OP_TAP_SCAN_PADS = 8'h29;
+  localparam logic [7:0] OP_WRITE_WATCH = 8'h2A;
+  localparam logic [7:0] OP_WRITE_ORDER = 8'h2B;
   localparam int MACRO_PORTS = 13;
 
   // clocks and stimulus
@@ -179,6 +181,76 @@
     else if (cycles_since_reset < 1000000) cycles_since_reset++;
   end
 
+  // panel apart from the lower lane
+
+  // A pin change is charged to the last rising clk edge before it, which in a netlist with delays
+  // lies earlier in the same cycle. The PSRAM model's own drive on DQ and DQS is left out. An enable
+  // change shows only where the pull-up or the model's value differs from what the chip drove,
+  // because the simulator resolves the pads to values.
+  string       panel_names[19];
+  string       lower_names[10];
+  logic [18:0] panel_pins = '0;
+  logic [9:0]  lower_pins = '0;
+  longint      panel_edge = -1;
+  longint      lower_edge = -1;
+  longint      clash_edge = -1;
+  string       panel_pin = "";
+  string       lower_pin = "";
+  int          panel_edges = 0;
+  int          lower_edges = 0;
+  int          clashes = 0;
+
+  initial begin
+    foreach (panel_names[index]) panel_names[index] = $sformatf("panel_data[%0d]", index);
+    panel_names[16] = "panel_de";
+    panel_names[17] = "panel_vsync";
+    panel_names[18] = "panel_hsync";
+    foreach (lower_names[index]) lower_names[index] = $sformatf("psram_dq[%0d]", index);
+    lower_names[8] = "psram_dqs[0]";
+    lower_names[9] = "psram_ce_n";
+  end
+
+  function automatic int lowest_one(logic [18:0] bits);
+    for (int index = 0; index < 19; index++) if (bits[index]) return index;
+    return 0;
+  endfunction
+
+  function automatic void check_apart();
+    if (panel_edge != lower_edge || clash_edge == panel_edge) return;
+    clash_edge = panel_edge;
+    clashes++;
+    fail($sformatf("%s and %s changed on the same rising clk edge", panel_pin, lower_pin));
+  endfunction
+
+  always @(panel_hsync or panel_vsync or panel_de or panel_data) begin
+    logic [18:0] changed;
+    changed = {panel_hsync, panel_vsync, panel_de, panel_data} ^ panel_pins;
+    panel_pins ^= changed;
+    if (!quiet && changed != 0) begin
+      if (panel_edge != cycle_count) begin
+        panel_edges++;
+        panel_pin = panel_names[lowest_one(changed)];
+      end
+      panel_edge = cycle_count;
+      check_apart();
+    end
+  end
+
+  always @(psram_ce_n or psram_dqs or psram_dq) begin
+    logic [9:0] changed;
+    changed = {psram_ce_n, psram_dqs[0], psram_dq[7:0]} ^ lower_pins;
+    lower_pins ^= changed;
+    if (psram.drive_enable || $realtime == psram.drive_changed) changed &= 10'h200;
+    if (!quiet && changed != 0) begin
+      if (lower_edge != cycle_count) begin
+        lower_edges++;
+        lower_pin = lower_names[lowest_one(19'(changed))];
+      end
+      lower_edge = cycle_count;
+      check_apart();
+    end
+  end
+
   // run data
 
   logic [31:0] script [0:SCRIPT_WORDS-1];
@@ -213,6 +285,7 @@
     $display("checks run: %s", names);
     $display("monitors: PSRAM protocol and output phase over %0d reads and %0d writes, SPI pins over %0d transfers, panel timing over %0d frames",
              psram.reads, psram.writes, spi.transfers, panel.frames);
+    $display("pin phase: %0d clk edges change the panel outputs, %0d the lower lane or CE_N, %0d both", panel_edges, lower_edges, clashes);
     if (reason != "") $display("BENCH FAIL: %s", reason);
     else if (all_errors() != 0) $display("BENCH FAIL: %0d errors", all_errors());
     else $display("BENCH PASS");
@@ -373,6 +446,50 @@
     if (later[31:16] != 16'h0 || counted < wanted - 1 || counted > wanted + 1) fail($sformatf("FRAME_COUNT went from %08h to %08h over %0d frames", earlier, later, wanted));
   endtask
 
+  // PSRAM writes into an address window, each ended by its CE_N rise, against the next host_irq rise
+  bit      watch_on = 1'b0;
+  int      watch_low = 0;
+  int      watch_high = 0;
+  realtime watch_ends[$];
+  bit      watch_irq_seen = 1'b0;
+  realtime watch_irq = 0;
+
+  always @(posedge psram_ce_n)
+    if (watch_on && psram.write_command && int'(psram.address) >= watch_low && int'(psram.address) < watch_high)
+      watch_ends.push_back($realtime);
+
+  always @(posedge host_irq)
+    if (watch_on && !watch_irq_seen) begin
+      watch_irq_seen = 1'b1;
+      watch_irq = $realtime;
+    end
+
+  // A write ending at the same instant as the host_irq rise counts as ended before it, so that the
+  // order of the two events within one time step does not matter.
+  task automatic write_order(int bursts);
+    int ended;
+    wait (host_irq === 1'b1);
+    repeat (2) @(posedge clk);
+    for (int cycle = 0; cycle < 1000 && watch_ends.size() < bursts; cycle++) @(posedge clk);
+    watch_on = 1'b0;
+    if (!watch_irq_seen) begin
+      fail("host_irq was already high when the write watch started");
+      return;
+    end
+    if (watch_ends.size() != bursts) begin
+      fail($sformatf("%0d write bursts in %06h to %06h, expected %0d", watch_ends.size(), watch_low, watch_high, bursts));
+      return;
+    end
+    ended = 0;
+    foreach (watch_ends[index]) if (watch_ends[index] <= watch_irq) ended++;
+    if (ended < bursts)
+      fail($sformatf("host_irq rose at %.3f ns, %.1f clk cycles before the CE_N rise that ends write burst %0d of %0d",
+                     watch_irq, (watch_ends[ended] - watch_irq) / period_ns, ended + 1, bursts));
+    else
+      $display("write order: host_irq rose %.1f clk cycles after the CE_N rise that ends write burst %0d of %0d",
+               (watch_irq - watch_ends[$]) / period_ns, bursts, bursts);
+  endtask
+
   // resets
 
   task automatic core_reset_start();
@@ -860,6 +977,14 @@
         OP_MACRO_CHECK: macro_check(argument);
         OP_TAP_MBIST_STATUS: tap_mbist_status(argument[11:0]);
         OP_TAP_SCAN_PADS: tap_scan_pads(argument[1:0], int'(next_word()));
+        OP_WRITE_WATCH: begin
+          watch_low = int'(next_word());
+          watch_high = int'(next_word());
+          watch_ends = {};
+          watch_irq_seen = 1'b0;
+          watch_on = 1'b1;
+        end
+        OP_WRITE_ORDER: write_order(argument);
         default: begin
           fail($sformatf("unknown script operation %08h at %0d", word, pc - 1));
           return;
--- a/tb/g2d_tb_psram.sv
+++ b/tb/g2d_tb_psram.sv
@@ -20,6 +20,7 @@
   logic [15:0] dq_drive = '0;
   logic [1:0]  dqs_drive = '0;
   logic        drive_enable = 1'b0;
+  realtime     drive_changed = -1;
   int          errors = 0;
   int          reads = 0;
   int          writes = 0;
@@ -114,7 +115,10 @@
     fork
       begin
         if (delay_ns > 0.0) #(delay_ns);
-        if (drive_serial == serial) drive_enable = 1'b0;
+        if (drive_serial == serial) begin
+          drive_changed = $realtime;
+          drive_enable = 1'b0;
+        end
       end
     join_none
   endtask
@@ -184,6 +188,7 @@
         if (drive_serial == serial && !quiet) begin
           dq_drive = value;
           dqs_drive = beat[0] ? 2'b00 : 2'b11;
+          drive_changed = $realtime;
           drive_enable = 1'b1;
         end
       end
--- a/tests/cases/display_list.py
+++ b/tests/cases/display_list.py
@@ -47,6 +47,8 @@
 OP_MACRO_MARK = 0x26
 OP_MACRO_CHECK = 0x27
 OP_TAP_MBIST_STATUS = 0x28
+OP_WRITE_WATCH = 0x2A
+OP_WRITE_ORDER = 0x2B
 
 BACKGROUND = 1 << 31
 
--- a/tests/cases/gen_host.py
+++ b/tests/cases/gen_host.py
@@ -12,6 +12,7 @@
 stride = 64
 texture = 0x200000
 other_texture = 0x200400
+scratch = 0x300000
 case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 48)]))
 case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
 case.preload(other_texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
@@ -73,6 +74,21 @@
 case.clear()
 case.check_irq()
 
+# The bad packet right behind a MEM_WRITE of three bursts raises host_irq at once, which must be
+# after the CE_N rise of the last burst. Scanout is still off, so only these writes land in the window.
+case.check("host_mem_write_done")
+loaded = [noise.getrandbits(32) for _ in range(40)]
+case.op(OP_WRITE_WATCH, 0, scratch, scratch + 4 * len(loaded))
+case.send(mem_write(scratch, loaded), [0x08000000])
+case.op(OP_WRITE_ORDER, 3)
+case.idle()
+case.check_status()
+case.check_irq()
+case.clear()
+case.check_status()
+case.check_irq()
+case.check_memory(scratch, 4 * len(loaded))
+
 case.check("host_last_word_early_cs")
 case.send(reg(model.CONST_COLOR, 0xFF00FF00), box(24, 0, 8, 8), draw(), early=True)
 case.idle()
--- a/tests/cases/gen_tap.py
+++ b/tests/cases/gen_tap.py
@@ -12,6 +12,10 @@
 stride = 64
 case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))
 
+texture = 0x030000
+scratch = 0x040000
+case.preload(texture, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))
+
 case.check("tap_idcode_after_trst")
 case.op(OP_TAP_IDCODE)
 
@@ -27,6 +31,21 @@
 case.reset_core(5, 20)
 case.wait_reset()
 
+# MBIST started while resident bilinear boxes are blended, so that the texture banks and both
+# framebuffer ways are accessed in every cycle around the BIST_EN change. The run passes, and the
+# boxes are left unknown.
+case.check("tap_mbist_while_drawing")
+case.send(surface(scratch, 64), tex_setup(texture, tex_format(64, model.FORMAT_RGB565), tex_size(32, 16)),
+          reg(model.RASTER_CTRL, raster_ctrl()),
+          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0, 0x80),
+          mapping(0.25, 0.25, dudx=31 / 32, dvdy=15 / 32), box(0, 0, 32, 32), draw())
+case.idle()
+case.send(*[draw() for _ in range(8)])
+case.op(OP_TAP_MBIST)
+case.reset_core(5, 20)
+case.wait_reset()
+case.forget(scratch, 32 * 64)
+
 # after rst_n the MBIST register reads zero, and a TAP reset during drawing must not start a run
 case.check("tap_trst_after_mbist")
 case.send(surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
--- a/tests/scan/g2d_testmode_tb.sv
+++ b/tests/scan/g2d_testmode_tb.sv
@@ -0,0 +1,364 @@
+`timescale 1ns/1ps
+
+module g2d_testmode_tb;
+
+  localparam int  CHAINS = 8;
+  localparam real CLK_PERIOD = 40.0;
+  localparam real INPUT_DELAY = 5.0;
+  localparam int  MOST_FLOPS = 1100;
+  localparam int  CYCLE_BITS = 11;
+  localparam int  CODE_BITS = CYCLE_BITS + 3;
+  localparam int  PARKED = 22;
+  localparam int  LANE_FLOPS = 18;
+  localparam logic [3:0] SCAN = 4'b0100;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        host_cs_n = 1'b1;
+  logic        drive_scan_in = 1'b0;
+  logic [7:0]  scan_in = '0;
+  logic        drive_pads = 1'b0;
+  logic [21:0] pads = '0;
+  wire  [15:0] panel_data;
+  wire  [3:0]  host_io;
+  wire  [15:0] psram_dq;
+  wire  [1:0]  psram_dqs;
+  wire         psram_ce_n;
+  wire         psram_ck;
+  wire         jtag_tck;
+  wire         jtag_tms;
+  wire         jtag_tdi;
+  wire         jtag_tdo;
+  wire         jtag_trst_n;
+
+  int          lengths [CHAINS];
+  int          longest;
+  int          errors = 0;
+  logic [31:0] idcode = 32'h9D2D0001;
+  bit          exit_clock_low;
+  bit          no_park;
+
+  pullup (jtag_tdo);
+  assign panel_data[7:0] = drive_scan_in ? scan_in : 8'bz;
+
+  // the tester's drivers on the 22 data pads, as {psram_dqs, psram_dq, host_io}
+  assign host_io = drive_pads ? pads[3:0] : 4'bz;
+  assign psram_dq = drive_pads ? pads[19:4] : 16'bz;
+  assign psram_dqs = drive_pads ? pads[21:20] : 2'bz;
+
+  g2d_chip dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .host_sclk   (1'b0),
+    .host_cs_n   (host_cs_n),
+    .host_io     (host_io),
+    .host_irq    (),
+    .psram_ck    (psram_ck),
+    .psram_ce_n  (psram_ce_n),
+    .psram_dq    (psram_dq),
+    .psram_dqs   (psram_dqs),
+    .panel_data  (panel_data),
+    .panel_pclk  (),
+    .panel_hsync (),
+    .panel_vsync (),
+    .panel_de    (),
+    .jtag_tck    (jtag_tck),
+    .jtag_tms    (jtag_tms),
+    .jtag_tdi    (jtag_tdi),
+    .jtag_trst_n (jtag_trst_n),
+    .jtag_tdo    (jtag_tdo)
+  );
+
+  g2d_tb_jtag jtag (
+    .tck    (jtag_tck),
+    .tms    (jtag_tms),
+    .tdi    (jtag_tdi),
+    .trst_n (jtag_trst_n),
+    .tdo    (jtag_tdo)
+  );
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 40) $display("ERROR testmode: %s at %0t", text, $realtime);
+  endfunction
+
+  // clk, stopped after an edge to the level asked for
+  bit   clock_on = 1'b0;
+  bit   clock_held = 1'b0;
+  bit   stop_request = 1'b0;
+  logic stop_level = 1'b0;
+
+  always begin
+    wait (clock_on);
+    #(CLK_PERIOD / 2.0);
+    clk = !clk;
+    if (stop_request && clk == stop_level) begin
+      clock_on = 1'b0;
+      stop_request = 1'b0;
+    end
+  end
+
+  // The stopping edge reaches the flops in the same time step, after the stop, so the clock
+  // counts as held from a moment later.
+  always @(clock_on) begin
+    if (!clock_on) begin
+      #1.0;
+      clock_held = !clock_on;
+    end
+  end
+
+  task automatic stop_clock(input logic level);
+    stop_level = level;
+    stop_request = 1'b1;
+    wait (!clock_on);
+  endtask
+
+  task automatic start_clock();
+    clock_held = 1'b0;
+    clock_on = 1'b1;
+  endtask
+
+  // probes inside the netlist: test mode, the park flops and the upper lane's clock pins
+  wire test_mode = dut.\u_core.u_test.u_test_mode_buf.u_cell .X;
+
+  wire [PARKED-1:0] parked = {
+    dut.\u_core.u_host.u_spi.io_oe$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.busy$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dqs_oe_q$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[7]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[6]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[5]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[4]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[3]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[2]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[1]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[0]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dqs_oe_q$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[7]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[6]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[5]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[4]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[3]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[2]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[1]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_dq_oe_q[0]$_DFFE_PP0P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_ce_n_q$_DFFE_PP1P_ .Q,
+    dut.\u_core.u_memport.u_psram_seq.psram_ck_q$_DFFE_PP0P_ .Q
+  };
+
+  string parked_names [PARKED] = '{
+    "psram_ck_q", "psram_ce_n_q", "psram_dq_oe_q[0]", "psram_dq_oe_q[1]", "psram_dq_oe_q[2]",
+    "psram_dq_oe_q[3]", "psram_dq_oe_q[4]", "psram_dq_oe_q[5]", "psram_dq_oe_q[6]", "psram_dq_oe_q[7]",
+    "psram_dqs_oe_q", "lane_dq_oe_q[0]", "lane_dq_oe_q[1]", "lane_dq_oe_q[2]", "lane_dq_oe_q[3]",
+    "lane_dq_oe_q[4]", "lane_dq_oe_q[5]", "lane_dq_oe_q[6]", "lane_dq_oe_q[7]", "lane_dqs_oe_q", "busy",
+    "u_host.u_spi.io_oe"
+  };
+
+  wire [LANE_FLOPS-1:0] lane_clocks = {
+    dut.\u_core.u_memport.u_psram_seq.lane_dqs_oe_q$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[7]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[6]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[5]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[4]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[3]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[2]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[1]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_oe_q[0]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dqs_q$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[7]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[6]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[5]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[4]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[3]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[2]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[1]$_DFFE_PP0P_ .CLK,
+    dut.\u_core.u_memport.u_psram_seq.lane_dq_q[0]$_DFFE_PP0P_ .CLK
+  };
+
+  // pins across entry and exit
+  bit    watching = 1'b0;
+  int    pin_changes = 0;
+  int    lane_edges = 0;
+  string window = "";
+
+  always @(host_io or psram_dq or psram_dqs or psram_ce_n or psram_ck) begin
+    if (watching) begin
+      pin_changes++;
+      if (pin_changes <= 8)
+        fail($sformatf("pins changed %s: host_io %b, psram_dq %b, psram_dqs %b, psram_ce_n %b, psram_ck %b",
+                       window, host_io, psram_dq, psram_dqs, psram_ce_n, psram_ck));
+    end
+  end
+
+  for (genvar index = 0; index < LANE_FLOPS; index++) begin : g_lane
+    always @(posedge lane_clocks[index]) begin
+      if (clock_held) begin
+        lane_edges++;
+        if (lane_edges <= 4) fail($sformatf("upper-lane flop %0d clocked with clk held %b", index, clk));
+      end
+    end
+  end
+
+  always @(test_mode) begin
+    if (clock_on) fail($sformatf("test mode went %b with clk running", test_mode));
+  end
+
+  function automatic void check_quiet(string when);
+    if ({psram_dqs, psram_dq, host_io} !== 22'bz) fail($sformatf("data pads %b %s", {psram_dqs, psram_dq, host_io}, when));
+    if (psram_ce_n !== 1'b1) fail($sformatf("psram_ce_n is %b %s", psram_ce_n, when));
+    if (psram_ck !== 1'b0) fail($sformatf("psram_ck is %b %s", psram_ck, when));
+  endfunction
+
+  // Scan loads. Chain c takes load_bits[c][j] in shift cycle j, and the next rising edge puts the
+  // last bit in. For the park load that edge is the one at which clk stops high.
+  logic load_bits [CHAINS][MOST_FLOPS];
+
+  task automatic load(bit last_edge);
+    for (int cycle = 0; cycle < longest; cycle++) begin
+      @(posedge clk);
+      #(INPUT_DELAY);
+      host_cs_n = 1'b1;
+      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load_bits[chain][cycle];
+    end
+    if (last_edge) begin
+      @(posedge clk);
+      #(INPUT_DELAY);
+    end
+  endtask
+
+  initial begin
+    logic [3:0]            captured;
+    logic [1023:0]         seen;
+    logic [CODE_BITS-1:0]  codes [PARKED];
+    int                    park_chain [PARKED];
+    int                    park_cycle [PARKED];
+    int                    entry_changes;
+
+    longest = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) $fatal(1, "no +length%0d given", chain);
+      longest = lengths[chain] > longest ? lengths[chain] : longest;
+    end
+    if (longest > MOST_FLOPS || longest >= 1 << CYCLE_BITS) $fatal(1, "chains of up to %0d flops, over %0d", longest, MOST_FLOPS);
+    if ($value$plusargs("idcode=%h", idcode)) $display("TESTMODE IDCODE %08h expected", idcode);
+    exit_clock_low = $test$plusargs("exit_clock_low");
+    no_park = $test$plusargs("no_park");
+
+    // power-up with both resets low, then functional operation with the pins idle
+    #1 jtag.trst_n = 1'b0;
+    start_clock();
+    repeat (4) @(posedge clk);
+    jtag.trst_n = 1'b1;
+    #(INPUT_DELAY);
+    rst_n = 1'b1;
+    repeat (20) @(posedge clk);
+    check_quiet("before test mode");
+
+    // Entry. clk stops low across the falling TCK edge in Update-IR, where test mode starts, so that
+    // the lane mux switches while no clock edge can pass.
+    window = "across the entry";
+    watching = 1'b1;
+    jtag.trst_n = 1'b0;
+    #(100.0);
+    jtag.trst_n = 1'b1;
+    jtag.step(1'b0);
+    jtag.step(1'b1);
+    jtag.step(1'b1);
+    jtag.step(1'b0);
+    jtag.step(1'b0);
+    for (int index = 0; index < 4; index++) jtag.cycle(index == 3, SCAN[index], captured[index]);
+    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
+    stop_clock(1'b0);
+    if (test_mode !== 1'b0) fail($sformatf("test mode %b before Update-IR", test_mode));
+    jtag.step(1'b1);
+    #(INPUT_DELAY);
+    if (test_mode !== 1'b1) fail($sformatf("test mode %b after the falling TCK edge in Update-IR", test_mode));
+    start_clock();
+    jtag.step(1'b0);
+    repeat (4) @(posedge clk);
+    watching = 1'b0;
+    entry_changes = pin_changes;
+    if (panel_data[7:0] !== 8'bz) fail($sformatf("panel_data[7:0] driven (%b) in test mode", panel_data[7:0]));
+    check_quiet("in test mode");
+
+    // Chain positions of the park flops. Load k shifts bit k of the code {chain, shift cycle}, so
+    // that each flop holds its own code bit by bit.
+    drive_scan_in = 1'b1;
+    for (int code_bit = 0; code_bit < CODE_BITS; code_bit++) begin
+      for (int chain = 0; chain < CHAINS; chain++)
+        for (int cycle = 0; cycle < longest; cycle++)
+          load_bits[chain][cycle] = CODE_BITS'(chain << CYCLE_BITS | cycle) >> code_bit;
+      load(1'b1);
+      for (int index = 0; index < PARKED; index++) codes[index][code_bit] = parked[index];
+    end
+    for (int index = 0; index < PARKED; index++) begin
+      park_chain[index] = int'(codes[index] >> CYCLE_BITS);
+      park_cycle[index] = int'(codes[index]) % (1 << CYCLE_BITS);
+      if ($isunknown(codes[index]) || park_cycle[index] >= longest || park_cycle[index] < longest - lengths[park_chain[index]])
+        fail($sformatf("%s not found on a chain (code %b)", parked_names[index], codes[index]));
+      else
+        $display("TESTMODE %s on chain %0d, position %0d from the scan input", parked_names[index], park_chain[index],
+                 longest - 1 - park_cycle[index]);
+    end
+
+    // a pattern and its capture, with the pads driven by the tester from then on
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int cycle = 0; cycle < longest; cycle++) load_bits[chain][cycle] = 1'($urandom);
+    load(1'b1);
+    host_cs_n = 1'b0;
+    pads = 22'($urandom);
+    drive_pads = 1'b1;
+    @(posedge clk);
+    #(INPUT_DELAY);
+    host_cs_n = 1'b1;
+
+    // park load: random bits, with 0 for every park flop
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int cycle = 0; cycle < longest; cycle++) load_bits[chain][cycle] = 1'($urandom);
+    if (!no_park)
+      for (int index = 0; index < PARKED; index++) load_bits[park_chain[index]][park_cycle[index]] = 1'b0;
+    load(1'b0);
+
+    // Exit. The pads are released before the park load's last edge, at which clk stops high, so
+    // that the lane mux switches from clk to its inverse on a falling edge. Any later rising edge
+    // would shift the chains once more and move the park bits. rst_n then ends test mode at once.
+    drive_pads = 1'b0;
+    #(INPUT_DELAY);
+    check_quiet("in test mode with the pads released");
+    window = "across the exit";
+    watching = 1'b1;
+    if (exit_clock_low) @(posedge clk);
+    stop_clock(!exit_clock_low);
+    drive_scan_in = 1'b0;
+    #(INPUT_DELAY);
+    for (int index = 0; index < PARKED; index++)
+      if (parked[index] !== 1'b0 && !no_park) fail($sformatf("%s holds %b after the park load", parked_names[index], parked[index]));
+    rst_n = 1'b0;
+    #(INPUT_DELAY);
+    if (test_mode !== 1'b0) fail($sformatf("test mode %b after rst_n fell", test_mode));
+    start_clock();
+    repeat (4) @(posedge clk);
+    #(INPUT_DELAY);
+    rst_n = 1'b1;
+    repeat (20) @(posedge clk);
+    watching = 1'b0;
+    $display("TESTMODE %0d pin changes across the entry, %0d across the exit, %0d upper-lane clock edges with clk held",
+             entry_changes, pin_changes - entry_changes, lane_edges);
+
+    // function after the exit
+    check_quiet("after the exit");
+    if (panel_data[7:0] === 8'bz) fail("panel_data[7:0] not driven after the exit");
+    jtag.reset_by_tms();
+    jtag.shift_dr(32, '0, seen);
+    $display("TESTMODE IDCODE %08h after the exit", seen[31:0]);
+    if (seen[31:0] !== idcode) fail($sformatf("IDCODE %08h, expected %08h", seen[31:0], idcode));
+    if (test_mode !== 1'b0) fail($sformatf("test mode %b after the TAP reset", test_mode));
+    check_quiet("after the TAP reset");
+
+    errors += jtag.errors;
+    if (errors) $error("TESTMODE FAIL: %0d errors", errors);
+    else $display("TESTMODE PASS");
+    $finish;
+  end
+
+endmodule
