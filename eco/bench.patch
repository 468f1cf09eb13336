--- a/design.json
+++ b/design.json
@@ -112,7 +112,8 @@
       "+test=barriers",
       "+test=blend",
       "+test=host",
-      "+test=pacing"
+      "+test=pacing",
+      "+test=testmode"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/g2d_model.py
+++ b/model/g2d_model.py
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 MEMORY_BYTES = 1 << 24
 
-CHIP_ID = 0x6D2D0001
+CHIP_ID = 0x7D2D0001
 
 STATUS_READY = 1 << 31
 STATUS_BUSY = 1 << 0
--- a/tb/g2d_tb.sv
+++ b/tb/g2d_tb.sv
@@ -6,7 +6,7 @@
   localparam int EXPECTED_WORDS = 1 << 18;
   localparam int FRAME_WORDS = 1 << 17;
   localparam logic [31:0] EMPTY = 32'hdeadbeef;
-  localparam logic [31:0] CHIP_ID = 32'h6d2d0001;
+  localparam logic [31:0] CHIP_ID = 32'h7d2d0001;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_SEND = 8'h01;
@@ -46,6 +46,7 @@
   localparam logic [7:0] OP_MACRO_MARK = 8'h26;
   localparam logic [7:0] OP_MACRO_CHECK = 8'h27;
   localparam logic [7:0] OP_TAP_MBIST_STATUS = 8'h28;
+  localparam logic [7:0] OP_TAP_SCAN_PADS = 8'h29;
   localparam int MACRO_PORTS = 13;
 
   // clocks and stimulus
@@ -55,6 +56,7 @@
   real    tck_ns = 50.0;
   real    deadline_ns = 1.0e7;
   string  test = "";
+  string  cases = "tests/cases/";
   string  folder;
 
   logic   clk = 1'b0;
@@ -95,6 +97,14 @@
 
   assign panel_data[7:0] = scan_in_enable ? scan_in : 8'hzz;
 
+  // the tester's drivers on the host and PSRAM data pads in test mode, as {psram_dqs, psram_dq, host_io}
+  logic [21:0] tester_pads = '0;
+  logic        tester_enable = 1'b0;
+
+  assign host_io = tester_enable ? tester_pads[3:0] : 4'hz;
+  assign psram_dq = tester_enable ? tester_pads[19:4] : 16'hzzzz;
+  assign psram_dqs = tester_enable ? tester_pads[21:20] : 2'bzz;
+
   for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_host_pull
     pullup (host_io[bit_index]);
   end
@@ -560,10 +570,11 @@
   task automatic tap_scan();
     logic [3:0] captured;
     int         driven;
+    // The monitors go quiet ahead of Update-IR, because test mode deselects the PSRAM in mid-burst.
     scan_in = 8'h00;
     scan_in_enable = 1'b1;
-    jtag.shift_ir(4'b0100, captured);
     test_mode_entered = 1'b1;
+    jtag.shift_ir(4'b0100, captured);
     driven = 0;
     repeat (3000) begin
       @(posedge clk);
@@ -574,6 +585,168 @@
     scan_in_enable = 1'b0;
   endtask
 
+  // test mode pads
+
+  localparam int SHIFT_CYCLES = 23;
+  localparam real TEST_PERIOD = 40.0;
+  localparam logic [3:0] SCAN_INSTRUCTION = 4'b0100;
+
+  int    pad_faults[5][3];
+  string pad_names[5] = '{"host_io", "psram_dq", "psram_dqs", "psram_ce_n", "psram_ck"};
+  string tester_states[3] = '{"released", "held low", "driven"};
+
+  function automatic void pad_fault(int group, int state, string text);
+    if (pad_faults[group].sum() == 0) fail(text);
+    pad_faults[group][state]++;
+  endfunction
+
+  function automatic int first_difference(logic [15:0] seen, logic [15:0] wanted);
+    for (int index = 0; index < 16; index++) if (seen[index] !== wanted[index]) return index;
+    return 0;
+  endfunction
+
+  function automatic void check_pads(string mode, int cycle, int state, logic [21:0] wanted);
+    string where;
+    where = $sformatf("in %s cycle %0d with the pads %s", mode, cycle, tester_states[state]);
+    if (state == 2) where = $sformatf("%s to %h", where, wanted);
+    if (host_io !== wanted[3:0])
+      pad_fault(0, state, $sformatf("host_io[%0d] reads %b %s", first_difference(16'(host_io), 16'(wanted[3:0])), host_io, where));
+    if (psram_dq !== wanted[19:4])
+      pad_fault(1, state, $sformatf("psram_dq[%0d] reads %h %s", first_difference(psram_dq, wanted[19:4]), psram_dq, where));
+    if (psram_dqs !== wanted[21:20])
+      pad_fault(2, state, $sformatf("psram_dqs[%0d] reads %b %s", first_difference(16'(psram_dqs), 16'(wanted[21:20])), psram_dqs, where));
+    if (psram_ce_n !== 1'b1)
+      pad_fault(3, state, $sformatf("psram_ce_n is %b %s", psram_ce_n, where));
+    if (psram_ck !== 1'b0)
+      pad_fault(4, state, $sformatf("psram_ck is %b %s", psram_ck, where));
+  endfunction
+
+  // One clk cycle of test mode. The simulator resolves two drivers on a pad to a one wherever
+  // either drives a one, so the pads are looked at released (a chip driving a zero shows against
+  // the pull-up) and then held low (a chip driving a one shows). A capture cycle then drives a
+  // random pattern through the capture edge, as a tester would.
+  task automatic test_cycle(bit capture, int cycle);
+    string mode;
+    mode = capture ? "capture" : "shift";
+    @(posedge clk);
+    #4.0;
+    tester_enable = 1'b0;
+    spi.cs_n = !capture;
+    #20.0;
+    check_pads(mode, cycle, 0, '1);
+    tester_pads = '0;
+    tester_enable = 1'b1;
+    #2.0;
+    check_pads(mode, cycle, 1, '0);
+    if (capture) begin
+      tester_pads = 22'($urandom);
+      #2.0;
+      check_pads(mode, cycle, 2, tester_pads);
+    end else begin
+      tester_enable = 1'b0;
+    end
+  endtask
+
+  // SCAN loaded while the chip drives every one of the pads, rounds of shift cycles and a capture
+  // cycle, then test mode left through jtag_trst_n (0), TMS (1) or rst_n (2) and rst_n pulsed.
+  // After rst_n alone the IR still holds SCAN, which must not bring test mode back.
+  task automatic tap_scan_pads(int leave, int rounds);
+    logic [3:0]  captured;
+    logic [3:0]  nibble;
+    logic [31:0] data;
+    int          wait_cycles;
+    int          cycle;
+    real         functional_period;
+    string       instruction;
+
+    foreach (pad_faults[group, state]) pad_faults[group][state] = 0;
+
+    // CHIP_ID read stopped after the dummy cycles, with the chip driving the first data nibble
+    spi.select();
+    spi.put_byte(8'h0B);
+    spi.put_byte(8'h02);
+    spi.drive_enable = 1'b0;
+    repeat (8) spi.get_nibble(nibble);
+    #1.0;
+    if (host_io === 4'hf || $isunknown(host_io)) fail($sformatf("host_io reads %b in a held read before test mode", host_io));
+
+    // SCAN waits in Pause-IR for the next PSRAM write, which drives all of the PSRAM pads
+    jtag.acquire();
+    jtag.step(1'b1);
+    jtag.step(1'b1);
+    jtag.step(1'b0);
+    jtag.step(1'b0);
+    for (int index = 0; index < 4; index++) jtag.cycle(index == 3, SCAN_INSTRUCTION[index], captured[index]);
+    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
+    jtag.step(1'b0);
+    wait_cycles = 0;
+    do begin
+      @(posedge clk);
+      wait_cycles++;
+    end while (!(psram.active && psram.write_command && psram.edge_index > 0) && wait_cycles < 4000);
+    if (!(psram.active && psram.write_command)) fail("no PSRAM write to enter test mode in");
+
+    // Test mode starts at the falling TCK edge in Update-IR, two TCK cycles into the write.
+    test_mode_entered = 1'b1;
+    scan_in = 8'h00;
+    scan_in_enable = 1'b1;
+    jtag.step(1'b1);
+    jtag.step(1'b1);
+    functional_period = period_ns;
+    period_ns = TEST_PERIOD;
+    fork
+      begin
+        jtag.step(1'b0);
+        jtag.busy = 1'b0;
+      end
+    join_none
+
+    cycle = 0;
+    for (int round = 0; round < rounds; round++) begin
+      for (int shift = 0; shift <= SHIFT_CYCLES; shift++) begin
+        test_cycle(shift == SHIFT_CYCLES, cycle);
+        cycle++;
+      end
+    end
+    test_cycle(1'b0, cycle);
+    cycle++;
+    wait (!jtag.busy);
+    $display("test mode: %0d clk cycles, %0d of them capture", cycle, rounds);
+    for (int group = 0; group < 5; group++)
+      if (pad_faults[group].sum() > 0)
+        fail($sformatf("%s wrong over %0d test mode cycles: %0d times released, %0d held low, %0d driven in capture", pad_names[group],
+                       cycle, pad_faults[group][0], pad_faults[group][1], pad_faults[group][2]));
+
+    // leaving test mode
+    spi.drive_enable = 1'b0;
+    spi.busy = 1'b0;
+    scan_in_enable = 1'b0;
+    period_ns = functional_period;
+    instruction = "IDCODE";
+    case (leave)
+      0: begin
+        jtag.trst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        jtag.trst_n = 1'b1;
+        jtag.step(1'b0);
+      end
+      1: jtag.reset_by_tms();
+      default: instruction = "SCAN";
+    endcase
+    if (leave != 2) begin
+      read_register(8'h02, data);
+      if (data !== CHIP_ID) fail($sformatf("CHIP_ID reads %08h after the TAP reset left test mode, before rst_n", data));
+    end
+    #(0.3 * period_ns);
+    core_reset_start();
+    repeat (20) @(posedge clk);
+    spi.abort = 1'b0;
+    #(0.45 * period_ns);
+    rst_n = 1'b1;
+    read_register(8'h02, data);
+    if (data !== CHIP_ID) fail($sformatf("CHIP_ID reads %08h after rst_n, with %s in the IR", data, instruction));
+  endtask
+
   // script
 
   task automatic run_script();
@@ -686,6 +859,7 @@
         OP_MACRO_MARK: macro_mark();
         OP_MACRO_CHECK: macro_check(argument);
         OP_TAP_MBIST_STATUS: tap_mbist_status(argument[11:0]);
+        OP_TAP_SCAN_PADS: tap_scan_pads(argument[1:0], int'(next_word()));
         default: begin
           fail($sformatf("unknown script operation %08h at %0d", word, pc - 1));
           return;
@@ -703,6 +877,8 @@
     end
     if ($value$plusargs("tck_ns=%f", tck_ns)) begin
     end
+    if ($value$plusargs("cases=%s", cases)) begin
+    end
     if (!$value$plusargs("test=%s", test)) begin
       $display("BENCH FAIL: no +test=NAME");
       $finish;
@@ -725,7 +901,7 @@
     psram.clk_ns = period_ns;
     panel.clk_ns = period_ns;
 
-    folder = {"tests/cases/", test, "/"};
+    folder = {cases, test, "/"};
     script[0] = EMPTY;
     expected[0] = EMPTY;
     frames[0] = EMPTY;
--- /dev/null
+++ b/tests/cases/gen_testmode.py
@@ -0,0 +1,48 @@
+"""Test mode entered in mid-traffic: the host and PSRAM pads held as inputs in shift and capture, then given back."""
+
+import random
+
+from display_list import *
+
+OP_TAP_SCAN_PADS = 0x29
+EXIT_TRST, EXIT_TMS, EXIT_RST = range(3)
+ROUNDS = 8
+
+case = Case("testmode")
+case.watchdog(4000)
+noise = random.Random(29)
+
+framebuffer = 0x010000
+stride = 64
+fill_base = 0x100000
+fill_stride = 512
+case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))
+
+for name, kind in (("trst", EXIT_TRST), ("tms", EXIT_TMS), ("rst", EXIT_RST)):
+    # After the wait the fill is past its first 64 line fills, so PSRAM reads and write-backs
+    # alternate. Test mode starts inside a write-back with a CHIP_ID read held open, while the
+    # chip drives every one of the pads.
+    case.check(f"testmode_pads_exit_{name}")
+    fill = fill_base + kind * 64 * fill_stride
+    case.send(surface(fill, fill_stride), reg(model.RASTER_CTRL, raster_ctrl()),
+              reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), noise.getrandbits(32) | 0xFF000000, 0xFF),
+              box(0, 0, 256, 64), draw())
+    case.wait(4000)
+    case.op(OP_TAP_SCAN_PADS, kind, ROUNDS)
+    case.chip.reset_keeping_memory()
+    case.forget(fill, 64 * fill_stride)
+
+    case.check(f"testmode_function_after_{name}")
+    case.idle()
+    case.check_status()
+    case.check_register(0x02)
+    case.send(small_panel(framebuffer, stride), surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
+              reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), noise.getrandbits(32), 0x80),
+              box(kind, 2 + kind, 24, 10), draw(), flush())
+    case.idle()
+    case.check_memory(framebuffer, 16 * stride)
+    case.check_frame()
+    case.check_status()
+    case.op(OP_TAP_IDCODE)
+
+main(case, "gen_testmode.py")
--- a/tests/scan/g2d_scan_tb.sv
+++ b/tests/scan/g2d_scan_tb.sv
@@ -6,16 +6,24 @@
   localparam real CLK_PERIOD = 40.0;
   localparam real INPUT_DELAY = 5.0;
   localparam real OUTPUT_STROBE = 35.0;
+  localparam int  PADS = 22;
+  localparam int  READ_PADS = 20;
+  localparam int  CODE_BITS = 6;
+  localparam int  MOST_FLOPS = 1100;
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
   logic        host_cs_n = 1'b1;
   logic        drive_scan_in = 1'b0;
   logic [7:0]  scan_in = '0;
+  logic        drive_pads = 1'b0;
+  logic [21:0] pads = '0;
   wire  [15:0] panel_data;
   wire  [3:0]  host_io;
   wire  [15:0] psram_dq;
   wire  [1:0]  psram_dqs;
+  wire         psram_ce_n;
+  wire         psram_ck;
   wire         jtag_tck;
   wire         jtag_tms;
   wire         jtag_tdi;
@@ -24,10 +32,17 @@
 
   int lengths [CHAINS];
   int errors = 0;
+  int pad_checks = 0;
+  int pad_errors [4] = '{0, 0, 0, 0};
 
   pullup (jtag_tdo);
   assign panel_data[7:0] = drive_scan_in ? scan_in : 8'bz;
 
+  // the tester's drivers on the pads that the chip must leave alone in test mode, as {psram_dqs, psram_dq, host_io}
+  assign host_io = drive_pads ? pads[3:0] : 4'bz;
+  assign psram_dq = drive_pads ? pads[19:4] : 16'bz;
+  assign psram_dqs = drive_pads ? pads[21:20] : 2'bz;
+
   g2d_chip dut (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -35,8 +50,8 @@
     .host_cs_n   (host_cs_n),
     .host_io     (host_io),
     .host_irq    (),
-    .psram_ck    (),
-    .psram_ce_n  (),
+    .psram_ck    (psram_ck),
+    .psram_ce_n  (psram_ce_n),
     .psram_dq    (psram_dq),
     .psram_dqs   (psram_dqs),
     .panel_data  (panel_data),
@@ -74,10 +89,70 @@
     return base[index % 4];
   endfunction
 
+  // pads
+
+  function automatic string pad_name(int index);
+    if (index < 4) return $sformatf("host_io[%0d]", index);
+    if (index < 20) return $sformatf("psram_dq[%0d]", index - 4);
+    return $sformatf("psram_dqs[%0d]", index - 20);
+  endfunction
+
+  // Released pads float ('z') unless the chip drives them, and driven ones go X on contention.
+  // The errors are counted as released, driven and psram_ce_n, and the first few of each shown.
+  function automatic void check_pads(string when);
+    logic [21:0] seen;
+    int          kind;
+    seen = {psram_dqs, psram_dq, host_io};
+    kind = drive_pads ? 1 : 0;
+    pad_checks++;
+    for (int index = 0; index < PADS; index++) begin
+      if (drive_pads ? seen[index] !== pads[index] : seen[index] !== 1'bz) begin
+        pad_errors[kind]++;
+        if (pad_errors[kind] <= 4)
+          fail($sformatf("%s is %b %s, with the pads %s", pad_name(index), seen[index], when, drive_pads ? $sformatf("driven to %b", pads[index]) : "released"));
+      end
+    end
+    if (psram_ce_n !== 1'b1) begin
+      pad_errors[2]++;
+      if (pad_errors[2] <= 4) fail($sformatf("psram_ce_n is %b %s", psram_ce_n, when));
+    end
+    if (psram_ck !== 1'b0) begin
+      pad_errors[3]++;
+      if (pad_errors[3] <= 4) fail($sformatf("psram_ck is %b %s", psram_ck, when));
+    end
+  endfunction
+
+  // One clk cycle from its rising edge: inputs change after INPUT_DELAY and the scan outputs are
+  // strobed at OUTPUT_STROBE. A capture cycle also drives the pads through the capture edge.
+  task automatic scan_cycle(input bit capture, input logic [7:0] scan_value, input logic [21:0] pad_value,
+                            input string when, output logic [7:0] seen);
+    @(posedge clk);
+    #(INPUT_DELAY);
+    drive_pads = 1'b0;
+    host_cs_n = !capture;
+    scan_in = scan_value;
+    if (capture) begin
+      // the netlist has no delays, so the pads have settled from the last shift edge
+      check_pads({"at the start of capture ", when});
+      pads = pad_value;
+      drive_pads = 1'b1;
+    end
+    #(OUTPUT_STROBE - INPUT_DELAY);
+    check_pads({capture ? "in capture " : "in shift ", when});
+    seen = panel_data[15:8];
+  endtask
+
   initial begin
-    logic [3:0] captured;
-    int         longest;
-    int         checked [CHAINS];
+    logic [3:0]  captured;
+    logic [7:0]  seen;
+    int          longest;
+    int          checked [CHAINS];
+    int          followers [PADS];
+    logic [CODE_BITS-1:0] unloaded [CHAINS][MOST_FLOPS];
+    logic [CODE_BITS-1:0] code;
+    logic [21:0] capture_pads;
+    int          fewest;
+    int          most;
 
     longest = 0;
     for (int chain = 0; chain < CHAINS; chain++) begin
@@ -85,6 +160,7 @@
       longest = lengths[chain] > longest ? lengths[chain] : longest;
       checked[chain] = 0;
     end
+    if (longest > MOST_FLOPS) $fatal(1, "chains of up to %0d flops, over %0d", longest, MOST_FLOPS);
 
     // reset, then SCAN through the TAP with rst_n high
     #1 jtag.trst_n = 1'b0;
@@ -105,6 +181,7 @@
       #(INPUT_DELAY);
       for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
       #(OUTPUT_STROBE - INPUT_DELAY);
+      check_pads($sformatf("in flush cycle %0d", cycle));
       for (int chain = 0; chain < CHAINS; chain++) begin
         logic seen;
         logic expected;
@@ -117,6 +194,47 @@
     end
 
     for (int chain = 0; chain < CHAINS; chain++) $display("chain %0d: %0d flops, %0d bits checked", chain, lengths[chain], checked[chain]);
+
+    // a capture from a load of zeros, with psram_ce_n low in the scan state
+    repeat (longest) scan_cycle(1'b0, 8'h00, '0, "loading zeros", seen);
+    scan_cycle(1'b1, 8'h00, 22'($urandom), "after a load of zeros", seen);
+
+    // Captures after loads of ones, with each pad following its own code over the captures. An
+    // unloaded flop that shows the code of a pad, or its complement, has read that pad. Ones are
+    // loaded because the clock gate of the PSRAM input flops opens only with its enable set.
+    for (int capture = 0; capture <= CODE_BITS; capture++) begin
+      for (int cycle = 0; cycle < longest; cycle++) begin
+        scan_cycle(1'b0, 8'hff, '0, $sformatf("unloading capture %0d", capture), seen);
+        if (capture == 0) continue;
+        for (int chain = 0; chain < CHAINS; chain++) unloaded[chain][cycle][capture - 1] = seen[chain];
+      end
+      if (capture == CODE_BITS) break;
+      for (int index = 0; index < PADS; index++) capture_pads[index] = CODE_BITS'(index + 1) >> capture;
+      scan_cycle(1'b1, 8'hff, capture_pads, $sformatf("%0d after a load of ones", capture), seen);
+    end
+
+    // the core never reads psram_dqs, so only the other 20 pads have flops to show
+    foreach (followers[index]) followers[index] = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (int cycle = 0; cycle < lengths[chain]; cycle++) begin
+        code = unloaded[chain][cycle];
+        if ($isunknown(code)) continue;
+        for (int index = 0; index < PADS; index++)
+          if (code == CODE_BITS'(index + 1) || code == ~CODE_BITS'(index + 1)) followers[index]++;
+      end
+    end
+    for (int index = 0; index < READ_PADS; index++)
+      if (followers[index] == 0) fail($sformatf("no scan flop captured %s", pad_name(index)));
+    fewest = followers[0];
+    most = followers[0];
+    for (int index = 1; index < READ_PADS; index++) begin
+      fewest = followers[index] < fewest ? followers[index] : fewest;
+      most = followers[index] > most ? followers[index] : most;
+    end
+    $display("PINS %0d checks in shift and capture: %0d wrong with the pads released, %0d driven, %0d on psram_ce_n, %0d on psram_ck",
+             pad_checks, pad_errors[0], pad_errors[1], pad_errors[2], pad_errors[3]);
+    $display("PINS %0d to %0d scan flops captured each of the %0d pads that the core reads", fewest, most, READ_PADS);
+
     errors += jtag.errors;
     if (errors) $error("SCAN FAIL: %0d errors", errors);
     else $display("SCAN PASS");
