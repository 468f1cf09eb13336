--- a/rtl/g2d_chip.sv
+++ b/rtl/g2d_chip.sv
@@ -141,7 +141,7 @@
   g2d_pad_iovdd u_pad_iovdd_n0 ();
 
   (* keep *)
-  g2d_pad_iovss u_pad_iovss_n0 ();
+  g2d_pad_vss u_pad_vss_n1 ();
 
   // east
   for (genvar i = 0; i < 16; i++) begin : g_dq
@@ -166,7 +166,7 @@
   g2d_pad_vdd u_pad_vdd_e0 ();
 
   (* keep *)
-  g2d_pad_vss u_pad_vss_e0 ();
+  g2d_pad_iovss u_pad_iovss_e0 ();
 
   // south, with the scan inputs on bits 7:0 and the scan outputs on bits 15:8
   for (genvar i = 0; i < 8; i++) begin : g_panel_data_low
