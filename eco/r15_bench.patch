--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -6,7 +6,7 @@
   localparam int EXPECTED_WORDS = 1 << 18;
   localparam int FRAME_WORDS = 1 << 17;
   localparam logic [31:0] EMPTY = 32'hdeadbeef;
-  localparam logic [31:0] CHIP_ID = 32'had2d0001;
+  localparam logic [31:0] CHIP_ID = 32'hbd2d0001;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
@@ -57,6 +57,9 @@
   localparam logic [7:0] OP_PCLK_AFTER_RESET = 8'h31;
   localparam logic [7:0] OP_TAP_SCAN_RUNNING = 8'h32;
   localparam logic [7:0] OP_TAP_MBIST_RESET = 8'h33;
+  localparam logic [7:0] OP_CLEAR_SWEEP = 8'h34;
+  localparam logic [7:0] OP_SHARED_SCLK = 8'h35;
+  localparam logic [7:0] OP_CS_EARLY = 8'h36;
   localparam int MACRO_PORTS = 13;
 
   // clocks and stimulus
@@ -503,6 +506,92 @@
                (watch_irq - watch_ends[$]) / period_ns, bursts, bursts);
   endtask
 
+  // Words that end in an error event behind a FLUSH, a STATUS read while the write-backs run and
+  // a CLEAR at a delay after it. Unless the read is to show the error bit (shown), a first pass
+  // without a CLEAR times the host_irq rise from the end of the read, and a later sweep with an
+  // earlier event of the same kind in front reuses that time. The CLEAR's last edge is placed 2.5
+  // clk cycles before that rise plus the offset, which makes the CLEAR act about offset cycles
+  // after the event. In every pass the error bit must be set afterwards.
+  realtime irq_rise = 0;
+  realtime sweep_reference = 0;
+
+  always @(posedge host_irq) irq_rise = $realtime;
+
+  task automatic clear_sweep(int iterations, logic [31:0] error, int first_ps, int step_ps, bit shown, logic [31:0] words[$]);
+    localparam logic [31:0] SHOWN_BITS = 32'h80001FFF;
+    logic [31:0] status;
+    logic [31:0] wanted;
+    realtime     read_end;
+    real         offset_ns;
+    real         delay_ns;
+    int          waited;
+    int          faults;
+    faults = 0;
+    wanted = 32'h80000001 | (shown ? error : 32'h0);
+    if (shown && sweep_reference == 0) begin
+      fail("clear sweep with the error shown before any pass that times the event");
+      return;
+    end
+    for (int iteration = shown ? 0 : -1; iteration < iterations; iteration++) begin
+      @(posedge clk);
+      spi.write_words(words);
+      waited = 0;
+      while (!(psram.active && psram.write_command) && waited < 20000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        fail("no write-back burst after the FLUSH");
+        return;
+      end
+      @(posedge clk);
+      read_register(8'h00, status);
+      read_end = $realtime;
+      if ((status & SHOWN_BITS) !== wanted)
+        fail($sformatf("STATUS %08h during the write-backs, expected %08h", status, wanted));
+
+      // the CLEAR's last edge comes four SCLK half periods after it starts
+      offset_ns = real'(first_ps + iteration * step_ps) / 1000.0;
+      if (iteration < 0) begin
+        waited = 0;
+        while (host_irq !== 1'b1 && waited < 20000) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (host_irq !== 1'b1) begin
+          fail("no host_irq after the error event");
+          return;
+        end
+        sweep_reference = irq_rise - read_end;
+      end else begin
+        delay_ns = sweep_reference + offset_ns - 4.0 * spi.half_ns - 2.5 * period_ns;
+        if (delay_ns < 0.0) begin
+          fail($sformatf("CLEAR offset %.3f ns needs a negative delay after the STATUS read", offset_ns));
+          return;
+        end
+        #(delay_ns);
+        spi.clear();
+      end
+
+      wait_idle();
+      read_register(8'h00, status);
+      if (!(status & error) || host_irq !== 1'b1) begin
+        faults++;
+        fail($sformatf("STATUS %08h and host_irq %b with the CLEAR about %.1f clk cycles after the event, expected bit %08h set and host_irq high",
+                       status, host_irq, offset_ns / period_ns, error));
+      end
+      spi.clear();
+      repeat (32) @(posedge clk);
+      if (host_irq !== 1'b0) fail("host_irq high after the STATUS read and CLEAR that end a pass");
+    end
+    if (iterations > 0)
+      $display("clear sweep: error %08h %s at the read, CLEAR from about %.1f to %.1f clk cycles after the event, %0d of %0d passes lost the bit",
+               error, shown ? "shown" : "clear", real'(first_ps) / 1000.0 / period_ns,
+               real'(first_ps + (iterations - 1) * step_ps) / 1000.0 / period_ns, faults, iterations);
+    else
+      $display("clear sweep: error %08h raises host_irq %.1f ns after the STATUS read", error, sweep_reference);
+  endtask
+
   // resets
 
   task automatic core_reset_start();
@@ -1184,6 +1273,36 @@
           tap_scan_running(argument, timing[0], timing[1], int'(next_word()));
         end
         OP_TAP_MBIST_RESET: tap_mbist_reset(argument, int'(next_word()));
+        OP_CLEAR_SWEEP: begin
+          logic [31:0] words[$];
+          logic [31:0] error;
+          int          first_ps;
+          int          step_ps;
+          error = next_word();
+          first_ps = int'(next_word());
+          step_ps = int'(next_word());
+          mask = next_word();
+          value = next_word();
+          words = {};
+          for (int index = 0; index < int'(value); index++) words.push_back(next_word());
+          clear_sweep(argument, error, first_ps, step_ps, mask[0], words);
+        end
+        OP_SHARED_SCLK: begin
+          logic [3:0] nibbles[$];
+          logic [3:0] others[$];
+          int         extra_edges;
+          real        low_ns;
+          extra_edges = int'(next_word());
+          low_ns = real'(next_word());
+          nibbles = {};
+          others = {};
+          value = next_word();
+          for (int index = 0; index < int'(value); index++) nibbles.push_back(next_word());
+          value = next_word();
+          for (int index = 0; index < int'(value); index++) others.push_back(next_word());
+          spi.shared_sclk_transfer(nibbles, real'(argument) / 1000.0, others, extra_edges, low_ns);
+        end
+        OP_CS_EARLY: spi.cs_early_ns = real'(argument) / 1000.0;
         OP_IDLE: wait_idle();
         OP_CLEAR: spi.clear();
         OP_REGCHECK: begin
@@ -1217,7 +1336,7 @@
           end
           check_name = name;
           check_errors = all_errors();
-          $display("check %s started", name);
+          $display("check %s started at %.1f us", name, $realtime / 1000.0);
         end
         OP_PANEL: begin
           for (int index = 0; index < 8; index++) timing[index] = int'(next_word());
--- a/tb/g2d_tb_spi_host.sv
+++ b/tb/g2d_tb_spi_host.sv
@@ -13,14 +13,15 @@
   bit         busy = 1'b0;
   int         errors = 0;
   int         transfers = 0;
-  bit         deselect_seen = 1'b0;
+  bit         edge_seen = 1'b0;
+  real        cs_early_ns = 0.0;
 
   assign io = drive_enable ? drive : 4'bzzzz;
 
   initial sclk = 1'b0;
 
-  // toggles in the region after the CS_N rise has reached the flops that it clears
-  always @(posedge cs_n) deselect_seen <= !deselect_seen;
+  // toggles in the region where the flops of a rising SCLK edge take their new values
+  always @(posedge sclk) edge_seen <= !edge_seen;
 
   function automatic void fail(string text);
     errors++;
@@ -52,8 +53,10 @@
     busy = 1'b0;
   endtask
 
-  // The last rising edge comes in the same time step as the CS_N rise, with CS_N seen first, as in
-  // silicon where the clear path from CS_N is faster than the SCLK tree.
+  // The last rising edge with CS_N rising in the same time step, once the flops of that edge have
+  // sampled host_io and host_cs_n. This is CS_N changing 0 ns after the edge, which the port's input
+  // budget allows and which timing meets for hold. With cs_early_ns above zero, CS_N rises that long
+  // before the edge instead, and the edge belongs to no transfer.
   task automatic put_last_nibble(logic [3:0] value);
     if (abort) begin
       deselect();
@@ -61,10 +64,17 @@
     end
     drive = value;
     drive_enable = 1'b1;
-    #(half_ns);
-    cs_n = 1'b1;
-    @(deselect_seen);
-    sclk = 1'b1;
+    if (cs_early_ns > 0.0) begin
+      #(half_ns - cs_early_ns);
+      cs_n = 1'b1;
+      #(cs_early_ns);
+      sclk = 1'b1;
+    end else begin
+      #(half_ns);
+      sclk = 1'b1;
+      @(edge_seen);
+      cs_n = 1'b1;
+    end
     #(half_ns);
     sclk = 1'b0;
     drive_enable = 1'b0;
@@ -184,6 +194,39 @@
     deselect();
   endtask
 
+  // A transfer cut by CS_N rising rise_ns after its last edge. SCLK then runs on at the same rate
+  // for another device on the shared lines, from one period after that edge, for 1 + extra_edges
+  // edges with host_io taken from others (zero past its end), and stays low for low_ns.
+  task automatic shared_sclk_transfer(input logic [3:0] nibbles[$], input real rise_ns, input logic [3:0] others[$],
+                                      input int extra_edges, input real low_ns);
+    select();
+    foreach (nibbles[index]) begin
+      drive = nibbles[index];
+      drive_enable = 1'b1;
+      #(half_ns);
+      sclk = 1'b1;
+      if (index == nibbles.size() - 1) begin
+        #(rise_ns);
+        cs_n = 1'b1;
+        #(half_ns - rise_ns);
+      end else begin
+        #(half_ns);
+      end
+      sclk = 1'b0;
+    end
+    for (int index = 0; index <= extra_edges; index++) begin
+      drive = index < others.size() ? others[index] : 4'h0;
+      #(half_ns);
+      sclk = 1'b1;
+      #(half_ns);
+      sclk = 1'b0;
+    end
+    drive_enable = 1'b0;
+    #(low_ns);
+    if (io !== 4'hf) fail($sformatf("host_io driven (%h) after edges for another device", io));
+    busy = 1'b0;
+  endtask
+
   // a write cut after some nibbles of a word
   task automatic write_partial(input int nibbles, input logic [31:0] word);
     select();
--- a/tests/cases/display_list.py
+++ b/tests/cases/display_list.py
@@ -57,6 +57,9 @@
 OP_PCLK_AFTER_RESET = 0x31
 OP_TAP_SCAN_RUNNING = 0x32
 OP_TAP_MBIST_RESET = 0x33
+OP_CLEAR_SWEEP = 0x34
+OP_SHARED_SCLK = 0x35
+OP_CS_EARLY = 0x36
 
 BACKGROUND = 1 << 31
 
@@ -211,7 +214,7 @@
 
 
 class Chip(model.Chip):
-    """Revision 1.4 status: IRQ_COUNT in STATUS[7:2], and CLEAR acknowledges what the last STATUS read showed."""
+    """IRQ_COUNT in STATUS[7:2], and CLEAR acknowledges what the last STATUS read showed, less the errors that came again."""
 
     def reset(self):
         super().reset()
@@ -225,6 +228,11 @@
         else:
             super().execute(packet)
 
+    def raise_error(self, error):
+        super().raise_error(error)
+        if self.status_seen is not None:
+            self.status_seen &= ~error
+
     def read_register(self, address):
         if address == 0x00:
             return model.STATUS_READY | self.status | self.irq_count << IRQ_COUNT_SHIFT
@@ -318,6 +326,37 @@
         if address == 0x00:
             self.chip.read_status()
 
+    def cs_before_last_edge(self, early_ps):
+        """CS_N rises this long before the last edge of the *_with_edge transfers that follow, 0 for with it."""
+        self.op(OP_CS_EARLY, early_ps)
+
+    def send_cut(self, *packets):
+        """A WRITE whose last edge comes after CS_N has risen, so its last word is dropped."""
+        words = [word for packet in packets for word in packet]
+        self.op(OP_SEND_WITH_EDGE, len(words), *words)
+        self.chip.run(words[:-1])
+
+    def clear_cut(self):
+        self.op(OP_CLEAR_WITH_EDGE)
+
+    def read_cut(self, address):
+        self.op(OP_READ_WITH_EDGE, address)
+
+    def clear_sweep(self, iterations, error, first_ps, step_ps, *packets, shown=False):
+        """Words ending in an error event behind a FLUSH, each pass with its own STATUS read and CLEAR.
+        shown: the words also hold an earlier event of that kind, which the read shows."""
+        words = [word for packet in packets for word in packet]
+        self.op(OP_CLEAR_SWEEP, iterations, error, first_ps & MASK32, step_ps & MASK32, int(shown), len(words), *words)
+        for _ in range(iterations + (0 if shown else 1)):
+            self.chip.run(words)
+            self.chip.read_status()
+            self.chip.clear()
+
+    def shared_sclk(self, nibbles, rise_ps, others, extra_edges, low_ns, words=()):
+        """A transfer cut by CS_N, then SCLK edges for another device; words are the ones that count."""
+        self.op(OP_SHARED_SCLK, rise_ps, extra_edges, low_ns, len(nibbles), *nibbles, len(others), *others)
+        self.chip.run(list(words))
+
     def check_register(self, address, mask=MASK32, value=None):
         if value is None:
             value = self.chip.read_register(address)
--- a/tests/cases/gen_host.py
+++ b/tests/cases/gen_host.py
@@ -33,6 +33,73 @@
 case.check_register(0x05, value=0)
 case.check_irq()
 
+# An error event behind a FLUSH, with a CLEAR swept across it after a STATUS read during the
+# write-backs. First the read shows the bit clear, then an earlier event of the same kind in front
+# of the FLUSH makes the read show it, so that the swept event comes again after the read. The bit
+# must stay set in every pass. The sweeps run from 6 clk cycles before the event to 6 after in steps
+# under one cycle, and the same for ERR_RLE over a shorter range.
+case.check("host_clear_keeps_repeated_error")
+sweep_surface = 0x030000
+bad_packet = [0xEE000000]
+case.send(surface(sweep_surface, stride), reg(model.RASTER_CTRL, raster_ctrl()),
+          reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF3060A0), bad_packet, irq())
+case.idle()
+case.clear()
+case.wait(32)
+case.check_irq()
+clock_ps = 7518
+write_backs = [box(0, 0, 16, 32), draw(), flush()]
+case.clear_sweep(0, model.ERR_BAD_PACKET, 0, 0, *write_backs, bad_packet)
+case.clear_sweep(14, model.ERR_BAD_PACKET, -6 * clock_ps, 6940, bad_packet, *write_backs, bad_packet, shown=True)
+case.send(tex_setup(texture, tex_format(16, model.FORMAT_RGB565, rle=True), tex_size(8, 8)))
+case.idle()
+rle_misuse = [reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True)), box(3, 2, 1, 1), draw()]
+write_backs = [reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO))), box(0, 0, 16, 8), draw(), flush()]
+case.clear_sweep(0, model.ERR_RLE, 0, 0, *write_backs, *rle_misuse)
+case.clear_sweep(9, model.ERR_RLE, -2 * clock_ps - clock_ps // 2, 6940, *rle_misuse, *write_backs, *rle_misuse, shown=True)
+case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO))), flush())
+case.idle()
+case.check_status()
+case.check_irq()
+
+# Transfers cut by CS_N, each followed by SCLK edges for another device on the same lines. Only
+# the whole words before the cut may count, and a cut CLEAR or READ must have no effect.
+case.check("host_shared_sclk_cut_word")
+cuts = random.Random(23)
+case.send(box(20, 40, 1, 1))
+case.idle()
+case.clear()
+for _ in range(60):
+    whole = cuts.randint(0, 2)
+    nibbles = [0, 2] + [0, 2, 0, 0, 0, 0, 0, 0] * whole + [0, 2, 0, 0, 0, 0, 0]
+    case.shared_sclk(nibbles, cuts.randint(1000, 9000), [], cuts.randint(1, 20), cuts.randint(20, 60), draw() * whole)
+case.send(irq())
+case.wait_irq()
+case.check_register(0x04)
+case.check_status(STATUS_WITH_COUNT)
+for _ in range(20):
+    case.shared_sclk([0], cuts.randint(1000, 9000), [6], cuts.randint(1, 20), cuts.randint(20, 60))
+case.wait(32)
+case.check_irq()
+case.check_status(STATUS_WITH_COUNT)
+case.clear()
+case.wait(32)
+case.check_irq()
+case.send(irq())
+case.wait(200)
+case.check_irq()
+for _ in range(20):
+    case.shared_sclk([0], cuts.randint(1000, 9000), [0xB, 0, 0], cuts.randint(2, 20), cuts.randint(20, 60))
+for _ in range(20):
+    case.shared_sclk([0, 0xB, 0], cuts.randint(1000, 9000), [0], cuts.randint(1, 20), cuts.randint(20, 60))
+case.clear()
+case.wait(32)
+case.check_irq()
+case.check_status(STATUS_WITH_COUNT)
+case.clear()
+case.wait(32)
+case.check_irq()
+
 # Two frames in one WRITE, each ended by FLUSH and IRQ. The second one is short, so its IRQ comes
 # between the host_irq rise and the CLEAR, and the host must still see both through IRQ_COUNT.
 case.check("host_irq_not_lost")
@@ -141,8 +208,8 @@
 case.send(reg(model.CONST_COLOR, 0xFF00FF00), box(24, 0, 8, 8), draw(), early=True)
 case.idle()
 
-# CS_N rises in the time step of the last rising edge and reaches the port first: the last word of
-# a WRITE, the CLEAR command and the address of a READ must all take effect.
+# CS_N rises in the time step of the last rising edge, after the flops of that edge: the last word
+# of a WRITE, the CLEAR command and the address of a READ must all take effect.
 case.check("host_cs_n_with_last_edge")
 case.send(surface(edge_surface, stride), reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF40C020))
 case.send(box(2, 1, 8, 3), draw(), with_edge=True)
@@ -169,6 +236,32 @@
 case.check_status(STATUS_WITH_COUNT)
 case.clear()
 
+# CS_N risen one time step (1 ps) or more before the last edge, which then belongs to no transfer
+case.check("host_cs_n_before_last_edge")
+for early_ps in (1, 1000, 6000):
+    case.cs_before_last_edge(early_ps)
+    case.send_cut(nop(), irq())
+    case.wait(200)
+    case.check_irq()
+    case.send(irq())
+    case.idle()
+    case.clear_cut()
+    case.wait(32)
+    case.check_irq()
+    case.check_status(STATUS_WITH_COUNT)
+    case.clear()
+    case.send(irq())
+    case.wait(200)
+    case.read_cut(0x00)
+    case.clear()
+    case.wait(32)
+    case.check_irq()
+    case.check_status(STATUS_WITH_COUNT)
+    case.clear()
+case.cs_before_last_edge(0)
+case.wait(32)
+case.check_irq()
+
 case.check("host_panel_polarity")
 case.send(flush())
 case.idle()
--- a/tests/scan/g2d_testmode_tb.sv
+++ b/tests/scan/g2d_testmode_tb.sv
@@ -34,7 +34,7 @@
   int          lengths [CHAINS];
   int          longest;
   int          errors = 0;
-  logic [31:0] idcode = 32'hAD2D0001;
+  logic [31:0] idcode = 32'hBD2D0001;
   bit          exit_clock_low;
   bit          no_park;
 
