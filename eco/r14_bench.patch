--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -6,7 +6,7 @@
   localparam int EXPECTED_WORDS = 1 << 18;
   localparam int FRAME_WORDS = 1 << 17;
   localparam logic [31:0] EMPTY = 32'hdeadbeef;
-  localparam logic [31:0] CHIP_ID = 32'h9d2d0001;
+  localparam logic [31:0] CHIP_ID = 32'had2d0001;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
--- a/tests/scan/g2d_testmode_tb.sv
+++ b/tests/scan/g2d_testmode_tb.sv
@@ -34,7 +34,7 @@
   int          lengths [CHAINS];
   int          longest;
   int          errors = 0;
-  logic [31:0] idcode = 32'h9D2D0001;
+  logic [31:0] idcode = 32'hAD2D0001;
   bit          exit_clock_low;
   bit          no_park;
 
