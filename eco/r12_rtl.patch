--- a/model/g2d_model.py
+++ b/model/g2d_model.py
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 MEMORY_BYTES = 1 << 24
 
-CHIP_ID = 0x7D2D0001
+CHIP_ID = 0x8D2D0001
 
 STATUS_READY = 1 << 31
 STATUS_BUSY = 1 << 0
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
--- a/rtl/g2d_host_regs.sv
+++ b/rtl/g2d_host_regs.sv
@@ -25,7 +25,7 @@
   output logic        active
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h7D2D_0001;
+  localparam logic [31:0] CHIP_ID = 32'h8D2D_0001;
 
   logic        irq_pending;
   logic [4:0]  errors;
--- a/rtl/g2d_memport.sv
+++ b/rtl/g2d_memport.sv
@@ -187,8 +187,10 @@
   // psram sequencer
   g2d_psram_seq u_psram_seq (
     .clk               (gated_clock),
+    .ungated_clk       (clk),
     .rst_n             (rst_n),
     .scan_en (scan_en),
+    .test_mode         (test_mode),
     .start             (start),
     .start_write       (start_write),
     .start_addr        (start_addr),
--- a/rtl/g2d_psram_seq.sv
+++ b/rtl/g2d_psram_seq.sv
@@ -1,7 +1,9 @@
 module g2d_psram_seq (
   input  logic        clk,
+  input  logic        ungated_clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic        start,
   input  logic        start_write,
@@ -55,10 +57,16 @@
 
   logic        psram_ck_q;
   logic        psram_ce_n_q;
-  logic [15:0] psram_dq_q;
-  logic [15:0] psram_dq_oe_q;
-  logic [1:0]  psram_dqs_q;
-  logic [1:0]  psram_dqs_oe_q;
+  logic [7:0]  psram_dq_q;
+  logic [7:0]  psram_dq_oe_q;
+  logic        psram_dqs_q;
+  logic        psram_dqs_oe_q;
+  logic [7:0]  lane_dq_q;
+  logic [7:0]  lane_dq_oe_q;
+  logic        lane_dqs_q;
+  logic        lane_dqs_oe_q;
+  logic        clk_inverted;
+  logic        lane_clock;
   logic [15:0] psram_dq_in_q;
   logic        clocked;
   logic        step_clock;
@@ -196,15 +204,43 @@
     end
   end
 
+  // The data pads leave in two byte lanes. The lower lane (DQ[7:0], DQS[0] and their enables)
+  // loads on the rising clk edge in the cycle before a CK edge. The upper lane (DQ[15:8], DQS[1]
+  // and their enables) loads the same values on the falling edge half a clk earlier, so that at
+  // most half of the east side's drivers switch on one edge (specification, section I/O power
+  // integrity). The lane's flops take the port's clock ahead of its gate, inverted in functional
+  // mode and as it is in test mode, where they shift with every other scan flop. They load only
+  // in load phases, which the gated clock's enable covers.
+  assign clk_inverted = ~ungated_clk;
+
+  g2d_clock_mux u_lane_mux (
+    .clk0    (clk_inverted),
+    .clk1    (ungated_clk),
+    .select  (test_mode),
+    .clk_out (lane_clock)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       psram_dq_q <= '0;
     end else if (load_phase && step == 7'd0) begin
-      psram_dq_q <= {write ? WRITE_COMMAND : READ_COMMAND, address[23:16]};
+      psram_dq_q <= address[23:16];
+    end else if (load_phase && step == 7'd2) begin
+      psram_dq_q <= address[7:0];
+    end else if (beat_load) begin
+      psram_dq_q <= step[1] ? write_word[23:16] : write_word[7:0];
+    end
+  end
+
+  always_ff @(posedge lane_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dq_q <= '0;
+    end else if (load_phase && step == 7'd0) begin
+      lane_dq_q <= write ? WRITE_COMMAND : READ_COMMAND;
     end else if (load_phase && step == 7'd2) begin
-      psram_dq_q <= address[15:0];
+      lane_dq_q <= address[15:8];
     end else if (beat_load) begin
-      psram_dq_q <= step[1] ? write_word[31:16] : write_word[15:0];
+      lane_dq_q <= step[1] ? write_word[31:24] : write_word[15:8];
     end
   end
 
@@ -215,30 +251,62 @@
     end else if (load_phase && step == 7'd0) begin
       psram_dq_oe_q <= '1;
     end else if (load_phase && step == 7'd4) begin
-      psram_dq_oe_q <= {16{write}};
+      psram_dq_oe_q <= {8{write}};
     end else if (close) begin
       psram_dq_oe_q <= '0;
     end
   end
 
+  always_ff @(posedge lane_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dq_oe_q <= '0;
+    end else if (load_phase && step == 7'd0) begin
+      lane_dq_oe_q <= '1;
+    end else if (load_phase && step == 7'd4) begin
+      lane_dq_oe_q <= {8{write}};
+    end else if (close) begin
+      lane_dq_oe_q <= '0;
+    end
+  end
+
   // byte masks go out inverted: DQS high masks a byte
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      psram_dqs_q <= '0;
+      psram_dqs_q <= 1'b0;
+    end else if (beat_load) begin
+      psram_dqs_q <= step[1] ? ~write_mask[2] : ~write_mask[0];
+    end else if (close) begin
+      psram_dqs_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge lane_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dqs_q <= 1'b0;
     end else if (beat_load) begin
-      psram_dqs_q <= step[1] ? ~write_mask[3:2] : ~write_mask[1:0];
+      lane_dqs_q <= step[1] ? ~write_mask[3] : ~write_mask[1];
     end else if (close) begin
-      psram_dqs_q <= '0;
+      lane_dqs_q <= 1'b0;
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      psram_dqs_oe_q <= '0;
+      psram_dqs_oe_q <= 1'b0;
     end else if (load_phase && step == 7'd0) begin
-      psram_dqs_oe_q <= {2{write}};
+      psram_dqs_oe_q <= write;
     end else if (close) begin
-      psram_dqs_oe_q <= '0;
+      psram_dqs_oe_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge lane_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dqs_oe_q <= 1'b0;
+    end else if (load_phase && step == 7'd0) begin
+      lane_dqs_oe_q <= write;
+    end else if (close) begin
+      lane_dqs_oe_q <= 1'b0;
     end
   end
 
@@ -295,10 +363,10 @@
 
   assign psram_ck = psram_ck_q;
   assign psram_ce_n = psram_ce_n_q;
-  assign psram_dq_out = psram_dq_q;
-  assign psram_dq_oe = psram_dq_oe_q;
-  assign psram_dqs_out = psram_dqs_q;
-  assign psram_dqs_oe = psram_dqs_oe_q;
+  assign psram_dq_out = {lane_dq_q, psram_dq_q};
+  assign psram_dq_oe = {lane_dq_oe_q, psram_dq_oe_q};
+  assign psram_dqs_out = {lane_dqs_q, psram_dqs_q};
+  assign psram_dqs_oe = {lane_dqs_oe_q, psram_dqs_oe_q};
 
   // the first edge of the gated clock has no past sample
   always_ff @(posedge clk or negedge rst_n) begin
@@ -310,12 +378,27 @@
   end
 
   // The pad outputs are timed with a one-cycle hold multicycle against psram_ck, which
-  // is safe only while every pad flop but the clock loads in the cycle before a CK edge.
+  // is safe only while every pad flop but the clock loads in the cycle before a CK edge. The
+  // upper lane loads on the falling edge inside that cycle, so at the rising edge that ends it
+  // the lane has already changed and load_phase still holds.
   output_load_phase : assert property (
     @(posedge clk) disable iff (!rst_n)
     clocked && !$stable({psram_ce_n_q, psram_dq_q, psram_dq_oe_q, psram_dqs_q, psram_dqs_oe_q}) |-> $past(load_phase)
   );
 
+  lane_load_phase : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    clocked && !$stable({lane_dq_q, lane_dq_oe_q, lane_dqs_q, lane_dqs_oe_q}) |-> (test_mode ? $past(load_phase) : load_phase)
+  );
+
+  // Load phases alternate with edge phases. Through an edge phase neither lane loads, and the
+  // upper lane holds the enables that the lower lane took at the end of the load phase before.
+  lane_follows_lower : assert property (
+    @(posedge clk) disable iff (!rst_n)
+    clocked && !test_mode && $past(load_phase) && !load_phase |->
+      lane_dq_oe_q == psram_dq_oe_q && lane_dqs_oe_q == psram_dqs_oe_q
+  );
+
   clock_edge_phase : assert property (
     @(posedge clk) disable iff (!rst_n)
     clocked && !$stable(psram_ck_q) |-> $past(edge_phase)
--- a/rtl/g2d_test.sv
+++ b/rtl/g2d_test.sv
@@ -21,7 +21,7 @@
   localparam logic [3:0]  SCAN = 4'b0100;
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h7D2D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h8D2D0001;
 
   logic [3:0]  instruction;
   logic        capture_dr;
--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -6,7 +6,7 @@
   localparam int EXPECTED_WORDS = 1 << 18;
   localparam int FRAME_WORDS = 1 << 17;
   localparam logic [31:0] EMPTY = 32'hdeadbeef;
-  localparam logic [31:0] CHIP_ID = 32'h7d2d0001;
+  localparam logic [31:0] CHIP_ID = 32'h8d2d0001;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
--- a/tb/g2d_tb_psram.sv
+++ b/tb/g2d_tb_psram.sv
@@ -190,11 +190,26 @@
     join_none
   endtask
 
-  // the controller changes DQ and DQS one clk away from every CK edge
-  always @(dq or dqs) begin
+  // The controller changes DQ and DQS at least one clk before every CK edge. The lower byte lane
+  // (DQ[7:0], DQS[0]) changes no earlier than one clk after the previous edge. The upper lane
+  // (DQ[15:8], DQS[1]) changes half a clk after an edge, or at the end of the burst two and a
+  // half clk after the last edge, so that it never switches with the lower lane.
+  always @(dq[7:0] or dqs[0]) begin
     if (!drive_enable) begin
       if (active && !quiet && !abandoned && edge_index > 0 && $realtime - last_edge < clk_ns - slack_ns)
-        fail($sformatf("DQ/DQS changed %.3f ns after CK edge %0d", $realtime - last_edge, edge_index - 1));
+        fail($sformatf("DQ[7:0]/DQS[0] changed %.3f ns after CK edge %0d", $realtime - last_edge, edge_index - 1));
+      last_change = $realtime;
+    end
+  end
+
+  always @(dq[15:8] or dqs[1]) begin
+    if (!drive_enable) begin
+      if (active && !quiet && !abandoned && edge_index > 0 && $realtime - last_edge < 0.5 * clk_ns - slack_ns)
+        fail($sformatf("DQ[15:8]/DQS[1] changed %.3f ns after CK edge %0d", $realtime - last_edge, edge_index - 1));
+      if (active && !quiet && !abandoned && edge_index > 0 && $realtime - last_edge > 0.5 * clk_ns + slack_ns
+          && $realtime - last_edge < 2.5 * clk_ns - slack_ns)
+        fail($sformatf("DQ[15:8]/DQS[1] changed %.3f ns after CK edge %0d, not with the falling clk edge",
+                       $realtime - last_edge, edge_index - 1));
       last_change = $realtime;
     end
   end
