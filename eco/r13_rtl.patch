--- a/model/g2d_model.py
+++ b/model/g2d_model.py
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 MEMORY_BYTES = 1 << 24
 
-CHIP_ID = 0x8D2D0001
+CHIP_ID = 0x9D2D0001
 
 STATUS_READY = 1 << 31
 STATUS_BUSY = 1 << 0
--- a/rtl/g2d_host_regs.sv
+++ b/rtl/g2d_host_regs.sv
@@ -25,7 +25,7 @@
   output logic        active
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h8D2D_0001;
+  localparam logic [31:0] CHIP_ID = 32'h9D2D_0001;
 
   logic        irq_pending;
   logic [4:0]  errors;
--- a/rtl/g2d_memport.sv
+++ b/rtl/g2d_memport.sv
@@ -75,6 +75,7 @@
   logic [1:0]  pixel_phase;
   logic        pixel_tick;
   logic        panel_pclk_q;
+  logic        burst_phase;
 
   logic [3:0]  owner;
   logic        start;
@@ -155,12 +156,28 @@
     $past(rst_n) && pixel_tick |-> $rose(panel_pclk_q)
   );
 
+  // Bursts start only with pixel_phase even, since the arbiter decides only while it is odd. The
+  // step count then has the opposite parity to pixel_phase, so the lower PSRAM lane and CE_N never
+  // change on the edge that ends pixel_phase 0, where the panel outputs change.
+  assign burst_phase = pixel_phase[0];
+
+  burst_starts_on_even_phase : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    start |-> !pixel_phase[0]
+  );
+
+  panel_apart_from_lower_lane : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    $past(rst_n) && !test_mode && !$stable({panel_hsync, panel_vsync, panel_de, panel_data})
+      |-> $stable({psram_dq_out[7:0], psram_dq_oe[7:0], psram_dqs_out[0], psram_dqs_oe[0], psram_ce_n})
+  );
+
   // arbiter
   g2d_arbiter u_arbiter (
     .clk                 (gated_clock),
     .rst_n               (rst_n),
     .sequencer_free      (sequencer_free),
-    .sequencer_free_next (sequencer_free_next),
+    .sequencer_free_next (sequencer_free_next && burst_phase),
     .client_valid        ({mw_req_valid, tf_req_valid, fb_req_valid}),
     .client_write        ({mw_req_write, tf_req_write, fb_req_write}),
     .client_addr         ({mw_req_addr, tf_req_addr, fb_req_addr}),
--- a/rtl/g2d_tap.sv
+++ b/rtl/g2d_tap.sv
@@ -10,7 +10,9 @@
   output logic       capture_dr,
   output logic       shift_dr,
   output logic       update_dr,
-  output logic       update_ir
+  output logic       update_ir,
+  output logic       logic_reset,
+  output logic [3:0] ir_shifted
 );
 
   localparam logic [3:0] IDCODE = 4'b0001;
@@ -72,6 +74,8 @@
   assign shift_dr = state == SHIFT_DR;
   assign update_dr = state == UPDATE_DR;
   assign update_ir = state == UPDATE_IR;
+  assign logic_reset = state == TEST_LOGIC_RESET;
+  assign ir_shifted = ir_shift;
 
   // instruction register
   always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
--- a/rtl/g2d_test.sv
+++ b/rtl/g2d_test.sv
@@ -21,7 +21,7 @@
   localparam logic [3:0]  SCAN = 4'b0100;
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h8D2D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h9D2D0001;
 
   logic [3:0]  instruction;
   logic        capture_dr;
@@ -33,6 +33,9 @@
   logic [31:0] idcode_register;
   logic [11:0] mbist_register;
   logic        update_ir;
+  logic        logic_reset;
+  logic [3:0]  ir_shifted;
+  logic        scan_loaded_rst_n;
   logic        scan_loaded;
   logic        tap_rst_n;
   logic        start_request;
@@ -60,11 +63,17 @@
     .capture_dr  (capture_dr),
     .shift_dr    (shift_dr),
     .update_dr   (update_dr),
-    .update_ir   (update_ir)
+    .update_ir   (update_ir),
+    .logic_reset (logic_reset),
+    .ir_shifted  (ir_shifted)
   );
 
-  // test mode also needs an update-ir since the last rst_n, so that an instruction register
-  // that powers up as scan with jtag_trst_n left high cannot hold the core resets off
+  // Test mode is a register, never a decode: scan_loaded takes the decode of the instruction that
+  // Update-IR loads, on the same falling TCK edge as the instruction register, and clears in
+  // Test-Logic-Reset, at jtag_trst_n and at rst_n. Test mode therefore changes once, on one TCK
+  // edge or at one reset, and no instruction change can pulse it. Since rst_n clears it, test
+  // mode also needs an Update-IR since the last rst_n, so that an instruction register that
+  // powers up as SCAN with jtag_trst_n left high cannot hold the core resets off.
   g2d_reset_sync u_tap_reset_sync (
     .clk       (!jtag_tck),
     .rst_n_in  (rst_n_raw),
@@ -72,15 +81,26 @@
     .rst_n_out (tap_rst_n)
   );
 
-  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
-    if (!tap_rst_n) begin
+  assign scan_loaded_rst_n = tap_rst_n && jtag_trst_n;
+
+  always_ff @(negedge jtag_tck or negedge scan_loaded_rst_n) begin
+    if (!scan_loaded_rst_n) begin
+      scan_loaded <= 1'b0;
+    end else if (logic_reset) begin
       scan_loaded <= 1'b0;
     end else if (update_ir) begin
-      scan_loaded <= 1'b1;
+      scan_loaded <= ir_shifted == SCAN;
     end
   end
 
-  assign test_mode_raw = (instruction == SCAN) && scan_loaded;
+  assign test_mode_raw = scan_loaded;
+
+  // the register follows the instruction: it is set exactly while SCAN is the instruction
+  // and an Update-IR has been seen since the last rst_n
+  scan_loaded_follows_instruction : assert property (
+    @(posedge jtag_tck) disable iff (!scan_loaded_rst_n)
+    scan_loaded |-> instruction == SCAN
+  );
 
   // Every user of test mode hangs on this one kept buffer, so the decode is never copied
   // and the constraints can set the mode at its output.
--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -6,7 +6,7 @@
   localparam int EXPECTED_WORDS = 1 << 18;
   localparam int FRAME_WORDS = 1 << 17;
   localparam logic [31:0] EMPTY = 32'hdeadbeef;
-  localparam logic [31:0] CHIP_ID = 32'h8d2d0001;
+  localparam logic [31:0] CHIP_ID = 32'h9d2d0001;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
