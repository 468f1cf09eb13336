--- a/rtl/g2d_core.sv
+++ b/rtl/g2d_core.sv
@@ -35,6 +35,11 @@
   // test and reset
   logic        core_rst_n;
   logic        test_mode;
+  logic        host_io_oe_func;
+  logic        psram_ck_func;
+  logic        psram_ce_n_func;
+  logic [15:0] psram_dq_oe_func;
+  logic [1:0]  psram_dqs_oe_func;
   logic        scan_en;
   logic        test_clock_enable;
   logic [13:0] mbist_cmd;
@@ -170,7 +175,7 @@
     .host_cs_n           (host_cs_n),
     .host_io_in          (host_io_in),
     .host_io_out         (host_io_out),
-    .host_io_oe          (host_io_oe),
+    .host_io_oe          (host_io_oe_func),
     .host_irq            (host_irq),
     .cfg_we              (cfg_we),
     .cfg_addr            (cfg_addr),
@@ -369,13 +374,13 @@
     .mw_rdata_valid    (mw_rdata_valid),
     .mw_rdata          (mw_rdata),
     .mw_wr_done        (mw_wr_done),
-    .psram_ck          (psram_ck),
-    .psram_ce_n        (psram_ce_n),
+    .psram_ck          (psram_ck_func),
+    .psram_ce_n        (psram_ce_n_func),
     .psram_dq_out      (psram_dq_out),
-    .psram_dq_oe       (psram_dq_oe),
+    .psram_dq_oe       (psram_dq_oe_func),
     .psram_dq_in       (psram_dq_in),
     .psram_dqs_out     (psram_dqs_out),
-    .psram_dqs_oe      (psram_dqs_oe),
+    .psram_dqs_oe      (psram_dqs_oe_func),
     .psram_dqs_in      (psram_dqs_in),
     .panel_pclk        (panel_pclk),
     .panel_hsync       (panel_hsync),
@@ -391,4 +396,13 @@
   assign panel_data_out[7:0] = panel_data[7:0];
   assign panel_data_oe = !test_mode;
 
+  // In test mode (shift and capture) the host and PSRAM pads are held as inputs and the PSRAM
+  // stays deselected with CK low, so that scan patterns never drive these pins or select the
+  // memory. MBIST runs with test mode low and leaves them to the idle units.
+  assign host_io_oe   = host_io_oe_func && !test_mode;
+  assign psram_ck     = psram_ck_func && !test_mode;
+  assign psram_ce_n   = psram_ce_n_func || test_mode;
+  assign psram_dq_oe  = psram_dq_oe_func & {16{!test_mode}};
+  assign psram_dqs_oe = psram_dqs_oe_func & {2{!test_mode}};
+
 endmodule
--- a/rtl/g2d_host_regs.sv
+++ b/rtl/g2d_host_regs.sv
@@ -25,7 +25,7 @@
   output logic        active
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h6D2D_0001;
+  localparam logic [31:0] CHIP_ID = 32'h7D2D_0001;
 
   logic        irq_pending;
   logic [4:0]  errors;
--- a/rtl/g2d_test.sv
+++ b/rtl/g2d_test.sv
@@ -21,7 +21,7 @@
   localparam logic [3:0]  SCAN = 4'b0100;
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h6D2D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h7D2D0001;
 
   logic [3:0]  instruction;
   logic        capture_dr;
