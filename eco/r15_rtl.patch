--- a/model/g2d_model.py
+++ b/model/g2d_model.py
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 MEMORY_BYTES = 1 << 24
 
-CHIP_ID = 0xAD2D0001
+CHIP_ID = 0xBD2D0001
 
 STATUS_READY = 1 << 31
 STATUS_BUSY = 1 << 0
@@ -195,6 +195,12 @@
     def irq(self):
         return bool(self.irq_count or self.status & ERRORS)
 
+    # an error that comes again after the STATUS read is no longer acknowledged by CLEAR
+    def raise_error(self, error):
+        count, errors = self.reported
+        self.reported = (count, errors & ~error)
+        self.status |= error
+
     # display list
 
     def run(self, words):
@@ -252,7 +258,7 @@
         elif opcode == OP_IRQ:
             self.irq_count = min(self.irq_count + 1, IRQ_COUNT_MAX)
         else:
-            self.status |= ERR_BAD_PACKET
+            self.raise_error(ERR_BAD_PACKET)
 
     def write_register(self, address, value):
         if address >= 0x50:
@@ -378,12 +384,12 @@
         if fmt not in TEXEL_BYTES:
             raise ModelError(f"texture format {fmt} is not defined")
         if wrap[0] and not is_power_of_two(width) or wrap[1] and not is_power_of_two(height):
-            self.status |= ERR_WRAP
+            self.raise_error(ERR_WRAP)
         bilinear = bool(self.reg(PIXEL_CTRL) >> 1 & 1)
         if rle:
             steps = [self.reg(TEX_DUDX), self.reg(TEX_DVDX), self.reg(TEX_DUDY), self.reg(TEX_DVDY)]
             if bilinear or steps != [0x10000, 0, 0, 0x10000]:
-                self.status |= ERR_RLE
+                self.raise_error(ERR_RLE)
                 return None
         return {"base": base, "stride": stride, "format": fmt, "rle": rle, "wrap": wrap,
                 "width": width, "height": height, "decoded": None}
--- a/rtl/g2d_host_regs.sv
+++ b/rtl/g2d_host_regs.sv
@@ -25,7 +25,7 @@
   output logic        active
 );
 
-  localparam logic [31:0] CHIP_ID = 32'hAD2D_0001;
+  localparam logic [31:0] CHIP_ID = 32'hBD2D_0001;
 
   logic [5:0]  irq_count;
   logic [5:0]  irq_remaining;
@@ -66,7 +66,8 @@
   assign irq_pending = irq_count != 6'd0;
 
   // Record of the last STATUS read. A read in the same cycle as CLEAR records only what that
-  // CLEAR leaves, so the record never exceeds the pending events.
+  // CLEAR leaves, so the record never exceeds the pending events. An error kind whose event
+  // comes in the cycle of the read or after it leaves the record, so that CLEAR keeps it.
   assign status_read = capture && read_address == 8'h00;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -75,10 +76,12 @@
       reported_errors <= '0;
     end else if (status_read) begin
       reported_count <= irq_remaining;
-      reported_errors <= errors & ~acknowledged_errors;
+      reported_errors <= errors & ~acknowledged_errors & ~error_events;
     end else if (clear) begin
       reported_count <= '0;
       reported_errors <= '0;
+    end else begin
+      reported_errors <= reported_errors & ~error_events;
     end
   end
 
--- a/rtl/g2d_spi_slave.sv
+++ b/rtl/g2d_spi_slave.sv
@@ -42,8 +42,10 @@
   // The shifter side is held in reset while CS_N is high to start every transfer aligned. The
   // reset waits until the clk side has seen CS_N high, at least one clk period after the rise,
   // because CS_N may rise with the last SCLK edge and must not race the flops that it loads.
-  // Only the drivers turn off with CS_N itself, since no held flop reads their enable.
-  // Completed words and the read handshake clear only on the pad reset.
+  // Until then the flops below take an SCLK edge only while CS_N is low at that edge, a
+  // synchronous input timed by the host port's budget, so edges meant for another device on a
+  // shared SCLK complete no cut word. Only the drivers turn off with CS_N itself, since no held
+  // flop reads their enable. Completed words and the read handshake clear only on the pad reset.
   assign transfer_reset_n = test_mode || (rst_n_raw && !(cs_n && cs_n_synced));
   assign drive_reset_n = test_mode || (rst_n_raw && !cs_n);
   assign hold_reset_n = test_mode || rst_n_raw;
@@ -67,7 +69,7 @@
       nibble_count <= '0;
       mode <= MODE_COMMAND;
       shifter <= '0;
-    end else begin
+    end else if (!cs_n) begin
       if (edge_count != 4'd15) edge_count <= edge_count + 4'd1;
       shifter <= shifted;
 
@@ -105,7 +107,7 @@
     if (!hold_reset_n) begin
       word <= '0;
       word_toggle <= 1'b0;
-    end else if (mode == MODE_WRITE && nibble_count == 3'd7) begin
+    end else if (!cs_n && mode == MODE_WRITE && nibble_count == 3'd7) begin
       word <= shifted;
       word_toggle <= !word_toggle;
     end
@@ -115,7 +117,7 @@
     if (!hold_reset_n) begin
       read_address <= '0;
       read_request <= 1'b0;
-    end else if (mode == MODE_READ && edge_count == 4'd3) begin
+    end else if (!cs_n && mode == MODE_READ && edge_count == 4'd3) begin
       read_address <= shifted[7:0];
       read_request <= !read_request;
     end
@@ -124,7 +126,7 @@
   always_ff @(posedge sclk or negedge hold_reset_n) begin
     if (!hold_reset_n) begin
       clear_toggle <= 1'b0;
-    end else if (mode == MODE_COMMAND && edge_count == 4'd1 && command == COMMAND_CLEAR) begin
+    end else if (!cs_n && mode == MODE_COMMAND && edge_count == 4'd1 && command == COMMAND_CLEAR) begin
       clear_toggle <= !clear_toggle;
     end
   end
--- a/rtl/g2d_test.sv
+++ b/rtl/g2d_test.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  SCAN = 4'b0100;
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'hAD2D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'hBD2D0001;
 
   logic [3:0]  instruction;
   logic        capture_dr;
