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
@@ -49,6 +49,14 @@
   localparam logic [7:0] OP_TAP_SCAN_PADS = 8'h29;
   localparam logic [7:0] OP_WRITE_WATCH = 8'h2A;
   localparam logic [7:0] OP_WRITE_ORDER = 8'h2B;
+  localparam logic [7:0] OP_SEND_WITH_EDGE = 8'h2C;
+  localparam logic [7:0] OP_CLEAR_WITH_EDGE = 8'h2D;
+  localparam logic [7:0] OP_READ_WITH_EDGE = 8'h2E;
+  localparam logic [7:0] OP_IRQ_FRAMES = 8'h2F;
+  localparam logic [7:0] OP_TAP_MBIST_HANDSHAKE = 8'h30;
+  localparam logic [7:0] OP_PCLK_AFTER_RESET = 8'h31;
+  localparam logic [7:0] OP_TAP_SCAN_RUNNING = 8'h32;
+  localparam logic [7:0] OP_TAP_MBIST_RESET = 8'h33;
   localparam int MACRO_PORTS = 13;
 
   // clocks and stimulus
@@ -260,6 +268,7 @@
   string       check_name = "";
   int          check_errors = 0;
   string       checks_run[$];
+  string       checks_failed[$];
 
   function automatic int all_errors();
     return errors + spi.errors + psram.errors + panel.errors + jtag.errors;
@@ -274,6 +283,7 @@
     if (check_name != "") begin
       $display("CHECK %s %s", check_name, all_errors() == check_errors ? "passed" : "FAILED");
       checks_run.push_back(check_name);
+      if (all_errors() != check_errors) checks_failed.push_back(check_name);
     end
   endtask
 
@@ -286,8 +296,10 @@
     $display("monitors: PSRAM protocol and output phase over %0d reads and %0d writes, SPI pins over %0d transfers, panel timing over %0d frames",
              psram.reads, psram.writes, spi.transfers, panel.frames);
     $display("pin phase: %0d clk edges change the panel outputs, %0d the lower lane or CE_N, %0d both", panel_edges, lower_edges, clashes);
-    if (reason != "") $display("BENCH FAIL: %s", reason);
-    else if (all_errors() != 0) $display("BENCH FAIL: %0d errors", all_errors());
+    names = "";
+    foreach (checks_failed[index]) names = {names, index == 0 ? " in " : ", ", checks_failed[index]};
+    if (reason != "") $display("BENCH FAIL: %s%s", reason, names);
+    else if (all_errors() != 0) $display("BENCH FAIL: %0d errors%s", all_errors(), names);
     else $display("BENCH PASS");
     $finish;
   endtask
@@ -312,7 +324,8 @@
     end
   endtask
 
-  task automatic send(int count, bit early, bit once);
+  // ending: CS_N one period after the last edge (0), half a period (1) or with the last edge (2)
+  task automatic send(int count, int ending, bit once);
     int          epoch;
     int          sent;
     int          chunk;
@@ -335,7 +348,7 @@
       end
       words = {};
       for (int index = 0; index < chunk; index++) words.push_back(script[pc + sent + index]);
-      spi.write_words(words, early && sent + chunk == count);
+      spi.write_words(words, sent + chunk == count ? ending : 0);
       sent += chunk;
     end
     pc += count;
@@ -864,6 +877,275 @@
     if (data !== CHIP_ID) fail($sformatf("CHIP_ID reads %08h after rst_n, with %s in the IR", data, instruction));
   endtask
 
+  // Host flow for frames that end with FLUSH and IRQ: wait for host_irq, read STATUS a while later,
+  // acknowledge with CLEAR, and go on while host_irq stays high.
+  task automatic irq_frames(int wanted, int delay_ns, int limit);
+    logic [31:0] status;
+    int          acknowledged;
+    int          count;
+    int          waited;
+    int          reads;
+    acknowledged = 0;
+    reads = 0;
+    while (acknowledged < wanted && reads <= wanted) begin
+      waited = 0;
+      while (host_irq !== 1'b1 && waited < limit) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (host_irq !== 1'b1) begin
+        fail($sformatf("host_irq low for %0d clk cycles with %0d of %0d IRQs acknowledged, so an IRQ was lost",
+                       waited, acknowledged, wanted));
+        return;
+      end
+      #(real'(delay_ns));
+      read_register(8'h00, status);
+      reads++;
+      count = int'(status[7:2]);
+      $display("irq: STATUS %08h, IRQ_COUNT %0d, %0d clk cycles after the wait began", status, count, waited);
+      if (status[1] !== (count != 0)) fail($sformatf("STATUS %08h has IRQ_PENDING %b with IRQ_COUNT %0d", status, status[1], count));
+      if (status[12:8] != 5'd0) fail($sformatf("STATUS %08h shows an error bit", status));
+      acknowledged += count;
+      spi.clear();
+      repeat (32) @(posedge clk);
+    end
+    if (acknowledged != wanted) fail($sformatf("IRQ_COUNT reads add up to %0d over %0d reads, expected %0d", acknowledged, reads, wanted));
+    else if (host_irq !== 1'b0) fail("host_irq still high after every IRQ was acknowledged");
+  endtask
+
+  // panel_pclk from the first edge after rst_n rises, sampled in the middle of each clk cycle
+  task automatic pclk_after_reset(int width);
+    logic level;
+    logic previous;
+    int   phase_cycles;
+    int   edges;
+    int   first_edge;
+    int   faults;
+    wait (!spi.busy);
+    @(posedge clk);
+    #(0.3 * period_ns);
+    core_reset_start();
+    repeat (width) @(posedge clk);
+    spi.abort = 1'b0;
+    #(0.45 * period_ns);
+    rst_n = 1'b1;
+    previous = panel_pclk;
+    phase_cycles = 0;
+    edges = 0;
+    first_edge = -1;
+    faults = 0;
+    for (int cycle = 1; cycle <= 64; cycle++) begin
+      @(negedge clk);
+      level = panel_pclk;
+      if ($isunknown(level)) begin
+        fail($sformatf("panel_pclk unknown %0d clk cycles after rst_n rose", cycle));
+        return;
+      end
+      if (level !== previous) begin
+        if (edges > 0 && phase_cycles != 2) begin
+          if (faults == 0)
+            fail($sformatf("panel_pclk %s for %0d clk cycles in phase %0d after rst_n was low for %0d cycles, expected 2",
+                           previous ? "high" : "low", phase_cycles, edges, width));
+          faults++;
+        end
+        if (edges == 0) first_edge = cycle;
+        edges++;
+        phase_cycles = 1;
+      end else begin
+        phase_cycles++;
+      end
+      previous = level;
+    end
+    if (first_edge < 0 || first_edge > 8) fail($sformatf("first panel_pclk edge %0d clk cycles after rst_n rose", first_edge));
+  endtask
+
+  // MBIST register: a TAP reset and the instruction, a start, a status read, and polls until done
+  task automatic mbist_enter();
+    logic [3:0] captured;
+    jtag.trst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    jtag.trst_n = 1'b1;
+    jtag.step(1'b0);
+    jtag.shift_ir(4'b0101, captured);
+  endtask
+
+  task automatic mbist_start(output longint start);
+    logic [1023:0] seen;
+    jtag.shift_dr(12, 1024'h1, seen);
+    start = cycle_count;
+  endtask
+
+  task automatic mbist_read(output logic [11:0] status);
+    logic [1023:0] seen;
+    jtag.shift_dr(12, '0, seen);
+    status = seen[11:0];
+  endtask
+
+  task automatic mbist_finish(longint start, string when);
+    logic [11:0] status;
+    int          polls;
+    polls = 0;
+    do begin
+      repeat (8) jtag.step(1'b0);
+      mbist_read(status);
+      polls++;
+    end while (!status[1] && polls < 500);
+    $display("MBIST status %03h %0d clk cycles after the start %s", status, cycle_count - start, when);
+    if (status !== 12'h802) fail($sformatf("MBIST status %03h after the start %s, a pass reads 802", status, when));
+    else if (cycle_count - start < 9800 || cycle_count - start > 11000)
+      fail($sformatf("MBIST pass read %0d clk cycles after the start %s, expected about 10,260", cycle_count - start, when));
+  endtask
+
+  // kind 0: a read whose Capture-DR comes 2.5 TCK cycles after the Update-DR that starts a run
+  // kind 1: a run with TCK stopped, then a start once TCK runs again
+  // kind 2: a start while rst_n is low, then a start with rst_n high
+  task automatic tap_mbist_handshake(int kind);
+    logic [11:0]   status;
+    logic [1023:0] first;
+    logic [1023:0] second;
+    longint        start;
+    mbist_enter();
+    case (kind)
+      0: begin
+        mbist_start(start);
+        mbist_finish(start, "before the back-to-back start");
+        jtag.shift_dr_twice(12, 1024'h1, '0, first, second);
+        start = cycle_count;
+        status = second[11:0];
+        $display("MBIST status %03h captured 2.5 TCK cycles after the start", status);
+        if (status !== 12'h000 && status !== 12'h001)
+          fail($sformatf("MBIST status %03h captured 2.5 TCK cycles after the Update-DR that starts a run, expected 000 or 001", status));
+        mbist_finish(start, "read back to back");
+      end
+      1: begin
+        mbist_start(start);
+        #(100000.0);
+        mbist_read(status);
+        $display("MBIST status %03h after a run with TCK stopped", status);
+        if (status !== 12'h802) fail($sformatf("MBIST status %03h after a run with TCK stopped for 100 us, expected 802", status));
+        mbist_start(start);
+        repeat (200) jtag.step(1'b0);
+        mbist_read(status);
+        $display("MBIST status %03h 200 TCK cycles after the next start", status);
+        if (status !== 12'h001) fail($sformatf("MBIST status %03h 200 TCK cycles after the start that follows a run without TCK, expected 001", status));
+        else mbist_finish(start, "after a run without TCK");
+      end
+      default: begin
+        @(posedge clk);
+        #(0.3 * period_ns);
+        core_reset_start();
+        mbist_start(start);
+        repeat (4) @(posedge clk);
+        spi.abort = 1'b0;
+        #(0.45 * period_ns);
+        rst_n = 1'b1;
+        repeat (2000) jtag.step(1'b0);
+        mbist_read(status);
+        $display("MBIST status %03h 2,000 TCK cycles after a start during rst_n", status);
+        if (status !== 12'h000) fail($sformatf("MBIST status %03h 2,000 TCK cycles after a start during rst_n, expected 000", status));
+        mbist_start(start);
+        repeat (200) jtag.step(1'b0);
+        mbist_read(status);
+        $display("MBIST status %03h 200 TCK cycles after the first start with rst_n high", status);
+        if (status !== 12'h001) fail($sformatf("MBIST status %03h 200 TCK cycles after the first start with rst_n high, expected 001", status));
+        else mbist_finish(start, "after a start during rst_n");
+      end
+    endcase
+  endtask
+
+  // rst_n pulsed a number of clk cycles into a run
+  task automatic tap_mbist_reset(int delay, int width);
+    logic [11:0] status;
+    longint      start;
+    mbist_enter();
+    mbist_start(start);
+    while (cycle_count < start + delay) @(posedge clk);
+    #(0.3 * period_ns);
+    core_reset_start();
+    repeat (width) @(posedge clk);
+    spi.abort = 1'b0;
+    #(0.45 * period_ns);
+    rst_n = 1'b1;
+    repeat (20) jtag.step(1'b0);
+    mbist_read(status);
+    $display("MBIST status %03h after rst_n low for %0d clk cycles, %0d cycles into the run", status, width, delay);
+    if (status !== 12'h000) fail($sformatf("MBIST status %03h after rst_n in a run, expected 000", status));
+  endtask
+
+  // SCAN loaded during a PSRAM write burst into an address window with clk at full rate, its
+  // Update-IR a number of tenths of a clk cycle after CE_N fell, then shift cycles with host_cs_n high
+  task automatic tap_scan_running(int cycles, int low, int high, int tenths);
+    logic [3:0] captured;
+    int         wait_cycles;
+    int         faults;
+    string      text;
+    realtime    update;
+    jtag.acquire();
+    jtag.step(1'b1);
+    jtag.step(1'b1);
+    jtag.step(1'b0);
+    jtag.step(1'b0);
+    for (int index = 0; index < 4; index++) jtag.cycle(index == 3, SCAN_INSTRUCTION[index], captured[index]);
+    jtag.step(1'b0);
+    wait_cycles = 0;
+    do begin
+      @(posedge clk);
+      wait_cycles++;
+    end while (!(psram.active && psram.write_command && psram.edge_index >= 2 && int'(psram.address) >= low
+                 && int'(psram.address) < high) && wait_cycles < 60000);
+    if (wait_cycles >= 60000) fail($sformatf("no PSRAM write burst in %06h to %06h to load SCAN in", low, high));
+    update = psram.last_fall + real'(tenths) / 10.0 * period_ns;
+    if (update - 4.0 * jtag.half_ns > $realtime) #(update - 4.0 * jtag.half_ns - $realtime);
+    $display("test mode: Update-IR of SCAN %.1f clk cycles into a write burst at %06h", ($realtime + 4.0 * jtag.half_ns - psram.last_fall) / period_ns,
+             psram.address);
+
+    // test mode from the falling TCK edge in Update-IR, which must cut the burst
+    test_mode_entered = 1'b1;
+    scan_in = 8'h00;
+    scan_in_enable = 1'b1;
+    jtag.step(1'b1);
+    jtag.step(1'b1);
+    #1.0;
+    if (psram.last_rise < psram.last_fall || $realtime - psram.last_rise > 1.01)
+      fail("the burst had ended before the Update-IR of SCAN");
+    if (psram_ce_n !== 1'b1 || psram_ck !== 1'b0)
+      fail($sformatf("psram_ce_n %b and psram_ck %b 1 ns after the Update-IR of SCAN in a burst, expected 1 and 0", psram_ce_n, psram_ck));
+    jtag.step(1'b0);
+    jtag.busy = 1'b0;
+
+    faults = 0;
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(posedge clk);
+      #(0.5 * period_ns);
+      text = "";
+      if (spi.cs_n !== 1'b1) text = $sformatf("host_cs_n %b", spi.cs_n);
+      else if (psram_ce_n !== 1'b1) text = $sformatf("psram_ce_n %b", psram_ce_n);
+      else if (psram_ck !== 1'b0) text = $sformatf("psram_ck %b", psram_ck);
+      else if (host_io !== 4'hf) text = $sformatf("host_io driven (%h)", host_io);
+      else if (psram_dq !== 16'hffff) text = $sformatf("psram_dq driven (%h)", psram_dq);
+      else if (psram_dqs !== 2'b11) text = $sformatf("psram_dqs driven (%b)", psram_dqs);
+      else if (panel_data[7:0] !== 8'h00) text = $sformatf("panel_data[7:0] driven (%h)", panel_data[7:0]);
+      if (text != "") begin
+        if (faults == 0) fail($sformatf("%s in shift cycle %0d of test mode entered during a burst", text, cycle));
+        faults++;
+      end
+    end
+    if (faults > 1) fail($sformatf("pins wrong in %0d of %0d shift cycles", faults, cycles));
+
+    // out through jtag_trst_n, then rst_n
+    scan_in_enable = 1'b0;
+    jtag.trst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    jtag.trst_n = 1'b1;
+    jtag.step(1'b0);
+    #(0.3 * period_ns);
+    core_reset_start();
+    repeat (20) @(posedge clk);
+    spi.abort = 1'b0;
+    #(0.45 * period_ns);
+    rst_n = 1'b1;
+  endtask
+
   // script
 
   task automatic run_script();
@@ -884,9 +1166,24 @@
           wait (!reset_running && captures_running == 0);
           return;
         end
-        OP_SEND: send(argument, 1'b0, 1'b0);
-        OP_SEND_EARLY: send(argument, 1'b1, 1'b0);
-        OP_SEND_ONCE: send(argument, 1'b0, 1'b1);
+        OP_SEND: send(argument, 0, 1'b0);
+        OP_SEND_EARLY: send(argument, 1, 1'b0);
+        OP_SEND_ONCE: send(argument, 0, 1'b1);
+        OP_SEND_WITH_EDGE: send(argument, 2, 1'b0);
+        OP_CLEAR_WITH_EDGE: spi.clear_with_last_edge();
+        OP_READ_WITH_EDGE: spi.read_address_with_last_edge(argument[7:0]);
+        OP_IRQ_FRAMES: begin
+          value = next_word();
+          irq_frames(argument, int'(value), int'(next_word()));
+        end
+        OP_TAP_MBIST_HANDSHAKE: tap_mbist_handshake(argument);
+        OP_PCLK_AFTER_RESET: pclk_after_reset(argument);
+        OP_TAP_SCAN_RUNNING: begin
+          timing[0] = int'(next_word());
+          timing[1] = int'(next_word());
+          tap_scan_running(argument, timing[0], timing[1], int'(next_word()));
+        end
+        OP_TAP_MBIST_RESET: tap_mbist_reset(argument, int'(next_word()));
         OP_IDLE: wait_idle();
         OP_CLEAR: spi.clear();
         OP_REGCHECK: begin
@@ -920,6 +1217,7 @@
           end
           check_name = name;
           check_errors = all_errors();
+          $display("check %s started", name);
         end
         OP_PANEL: begin
           for (int index = 0; index < 8; index++) timing[index] = int'(next_word());
--- a/tb/g2d_tb_jtag.sv
+++ b/tb/g2d_tb_jtag.sv
@@ -94,6 +94,35 @@
     shift(1'b0, length, data_in, data_out);
   endtask
 
+  // Two DR scans where the first one's Update-DR leads through Select-DR into the next Capture-DR,
+  // so that the capture comes two and a half TCK cycles after the update.
+  task automatic shift_dr_twice(input int length, input logic [1023:0] first_in, input logic [1023:0] second_in,
+                                output logic [1023:0] first_out, output logic [1023:0] second_out);
+    logic seen;
+    acquire();
+    first_out = '0;
+    second_out = '0;
+    step(1'b1);
+    step(1'b0);
+    step(1'b0);
+    for (int index = 0; index < length; index++) begin
+      cycle(index == length - 1, first_in[index], seen);
+      first_out[index] = seen;
+    end
+    step(1'b1);
+    step(1'b1);
+    step(1'b0);
+    step(1'b0);
+    for (int index = 0; index < length; index++) begin
+      cycle(index == length - 1, second_in[index], seen);
+      if ($isunknown(seen)) fail("TDO unknown in a shift");
+      second_out[index] = seen;
+    end
+    step(1'b1);
+    step(1'b0);
+    busy = 1'b0;
+  endtask
+
   // a shift of up to 64 bits that passes Exit1, Pause and Exit2 after the first bits
   task automatic shift_paused(input bit instruction, input int length, input int first, input logic [63:0] data_in, output logic [63:0] data_out);
     logic seen;
--- a/tb/g2d_tb_spi_host.sv
+++ b/tb/g2d_tb_spi_host.sv
@@ -13,11 +13,15 @@
   bit         busy = 1'b0;
   int         errors = 0;
   int         transfers = 0;
+  bit         deselect_seen = 1'b0;
 
   assign io = drive_enable ? drive : 4'bzzzz;
 
   initial sclk = 1'b0;
 
+  // toggles in the region after the CS_N rise has reached the flops that it clears
+  always @(posedge cs_n) deselect_seen <= !deselect_seen;
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 20) $display("ERROR spi: %s at %0t", text, $realtime);
@@ -48,6 +52,28 @@
     busy = 1'b0;
   endtask
 
+  // The last rising edge comes in the same time step as the CS_N rise, with CS_N seen first, as in
+  // silicon where the clear path from CS_N is faster than the SCLK tree.
+  task automatic put_last_nibble(logic [3:0] value);
+    if (abort) begin
+      deselect();
+      return;
+    end
+    drive = value;
+    drive_enable = 1'b1;
+    #(half_ns);
+    cs_n = 1'b1;
+    @(deselect_seen);
+    sclk = 1'b1;
+    #(half_ns);
+    sclk = 1'b0;
+    drive_enable = 1'b0;
+    #(half_ns);
+    if (io !== 4'hf) fail($sformatf("host_io driven (%h) after CS_N rose with the last edge", io));
+    #(2.0 * half_ns);
+    busy = 1'b0;
+  endtask
+
   task automatic put_nibble(logic [3:0] value);
     if (abort) return;
     drive = value;
@@ -80,11 +106,19 @@
 
   // commands
 
-  task automatic write_words(input logic [31:0] words[$], input bit early = 1'b0);
+  // ending 0: CS_N one period after the last edge, 1: half a period, 2: with the last edge
+  task automatic write_words(input logic [31:0] words[$], input int ending = 0);
     select();
     put_byte(8'h02);
-    foreach (words[index]) put_word(words[index]);
-    deselect(early);
+    foreach (words[index]) begin
+      if (ending == 2 && index == words.size() - 1) begin
+        for (int shift = 28; shift > 0; shift -= 4) put_nibble(words[index][shift +: 4]);
+        put_last_nibble(words[index][3:0]);
+      end else begin
+        put_word(words[index]);
+      end
+    end
+    if (ending != 2) deselect(ending == 1);
   endtask
 
   task automatic clear();
@@ -93,6 +127,20 @@
     deselect();
   endtask
 
+  task automatic clear_with_last_edge();
+    select();
+    put_nibble(4'h0);
+    put_last_nibble(4'h6);
+  endtask
+
+  // a READ that ends with its address, so the reply is never shifted out
+  task automatic read_address_with_last_edge(input logic [7:0] address);
+    select();
+    put_byte(8'h0B);
+    put_nibble(address[7:4]);
+    put_last_nibble(address[3:0]);
+  endtask
+
   task automatic read_register(input logic [7:0] address, output logic [31:0] data);
     logic [3:0] nibble;
     select();
--- a/tests/cases/display_list.py
+++ b/tests/cases/display_list.py
@@ -49,6 +49,14 @@
 OP_TAP_MBIST_STATUS = 0x28
 OP_WRITE_WATCH = 0x2A
 OP_WRITE_ORDER = 0x2B
+OP_SEND_WITH_EDGE = 0x2C
+OP_CLEAR_WITH_EDGE = 0x2D
+OP_READ_WITH_EDGE = 0x2E
+OP_IRQ_FRAMES = 0x2F
+OP_TAP_MBIST_HANDSHAKE = 0x30
+OP_PCLK_AFTER_RESET = 0x31
+OP_TAP_SCAN_RUNNING = 0x32
+OP_TAP_MBIST_RESET = 0x33
 
 BACKGROUND = 1 << 31
 
@@ -197,12 +205,51 @@
     return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]
 
 
+ERRORS = model.ERR_OVERFLOW | model.ERR_BAD_PACKET | model.ERR_WRAP | model.ERR_RLE | model.ERR_UNDERFLOW
+IRQ_COUNT_SHIFT = 2
+IRQ_COUNT_MOST = 63
+
+
+class Chip(model.Chip):
+    """Revision 1.4 status: IRQ_COUNT in STATUS[7:2], and CLEAR acknowledges what the last STATUS read showed."""
+
+    def reset(self):
+        super().reset()
+        self.irq_count = 0
+        self.status_seen = None
+
+    def execute(self, packet):
+        if packet[0] >> 24 == model.OP_IRQ:
+            self.irq_count = min(IRQ_COUNT_MOST, self.irq_count + 1)
+            self.status |= model.STATUS_IRQ
+        else:
+            super().execute(packet)
+
+    def read_register(self, address):
+        if address == 0x00:
+            return model.STATUS_READY | self.status | self.irq_count << IRQ_COUNT_SHIFT
+        return super().read_register(address)
+
+    def read_status(self):
+        """A READ of STATUS that the chip answered."""
+        self.status_seen = self.read_register(0x00)
+
+    def clear(self):
+        seen = self.status_seen or 0
+        self.status_seen = None
+        self.irq_count = max(0, self.irq_count - ((seen >> IRQ_COUNT_SHIFT) & IRQ_COUNT_MOST))
+        self.status &= ~(seen & ERRORS)
+        if self.irq_count == 0:
+            self.status &= ~model.STATUS_IRQ
+        self.perf_pixels = 0
+
+
 class Case:
     """One bench run: the host script, the PSRAM preload and the expected results."""
 
     def __init__(self, name, num_limiters=4):
         self.name = name
-        self.chip = model.Chip(num_limiters=num_limiters)
+        self.chip = Chip(num_limiters=num_limiters)
         self.script = []
         self.preloads = []
         self.memory_blocks = []
@@ -219,12 +266,13 @@
         self.script.append(code << 24 | (argument & 0xFFFFFF))
         self.script.extend(word & MASK32 for word in words)
 
-    def send(self, *packets, early=False):
+    def send(self, *packets, early=False, with_edge=False):
+        """with_edge: CS_N rises in the time step of the last edge, early: half a period after it."""
         words = [word for packet in packets for word in packet]
         panel = any(self.touches_panel(packet) for packet in packets)
         if panel:
             self.op(OP_PANEL, 0, *[0] * 9)
-        self.op(OP_SEND_EARLY if early else OP_SEND, len(words), *words)
+        self.op(OP_SEND_WITH_EDGE if with_edge else OP_SEND_EARLY if early else OP_SEND, len(words), *words)
         self.chip.run(words)
         if panel:
             self.idle()
@@ -255,18 +303,27 @@
 
     def idle(self):
         self.op(OP_IDLE)
+        self.chip.read_status()
 
     def wait(self, cycles):
         self.op(OP_WAIT, cycles)
 
-    def clear(self):
-        self.op(OP_CLEAR)
+    def clear(self, with_edge=False):
+        self.op(OP_CLEAR_WITH_EDGE if with_edge else OP_CLEAR)
         self.chip.clear()
 
+    def read_with_edge(self, address):
+        """A READ whose address ends the transfer, with CS_N at its last edge."""
+        self.op(OP_READ_WITH_EDGE, address)
+        if address == 0x00:
+            self.chip.read_status()
+
     def check_register(self, address, mask=MASK32, value=None):
         if value is None:
             value = self.chip.read_register(address)
         self.op(OP_REGCHECK, address, mask, value & mask)
+        if address == 0x00:
+            self.chip.read_status()
 
     def check_status(self, mask=0x80001F02):
         self.check_register(0x00, mask)
--- a/tests/cases/gen_host.py
+++ b/tests/cases/gen_host.py
@@ -13,6 +13,10 @@
 texture = 0x200000
 other_texture = 0x200400
 scratch = 0x300000
+first_frame = 0x020000
+second_frame = 0x022000
+edge_surface = 0x024000
+STATUS_WITH_COUNT = 0x80001FFE
 case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 48)]))
 case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
 case.preload(other_texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
@@ -29,6 +33,50 @@
 case.check_register(0x05, value=0)
 case.check_irq()
 
+# Two frames in one WRITE, each ended by FLUSH and IRQ. The second one is short, so its IRQ comes
+# between the host_irq rise and the CLEAR, and the host must still see both through IRQ_COUNT.
+case.check("host_irq_not_lost")
+case.send(reg(model.RASTER_CTRL, raster_ctrl()),
+          reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), 0xFF2080E0, 0xC0))
+case.idle()
+case.send(surface(first_frame, stride), box(0, 0, 24, 24), draw(), box(8, 4, 16, 20), draw(), box(2, 10, 24, 12), draw(),
+          flush(), irq(),
+          surface(second_frame, stride), box(1, 1, 2, 2), draw(), flush(), irq())
+case.op(OP_IRQ_FRAMES, 2, 3000, 200000)
+case.chip.read_status()
+case.chip.clear()
+case.check_status(STATUS_WITH_COUNT)
+case.check_irq()
+case.check_memory(first_frame, 24 * stride)
+case.check_memory(second_frame, 4 * stride)
+
+# an error that comes after the STATUS read is not acknowledged by the CLEAR that follows it
+case.check("host_clear_keeps_later_error")
+case.check_status(STATUS_WITH_COUNT)
+case.send([0x08000000])
+case.wait(200)
+case.clear()
+case.check_status(STATUS_WITH_COUNT)
+case.check_irq()
+case.clear()
+case.check_status(STATUS_WITH_COUNT)
+case.check_irq()
+
+# Reads of other registers and a pushed word between the STATUS read and the CLEAR leave the
+# record of that read as it was.
+case.check("host_clear_after_other_reads")
+case.send(irq())
+case.idle()
+case.check_status(STATUS_WITH_COUNT)
+case.check_register(0x01)
+case.check_register(0x02)
+case.send(nop())
+case.wait(50)
+case.clear()
+case.wait(32)
+case.check_irq()
+case.check_status(STATUS_WITH_COUNT)
+
 case.check("host_unknown_command")
 case.spi_command(0x55, 12)
 case.spi_command(0x9F, 3)
@@ -93,6 +141,34 @@
 case.send(reg(model.CONST_COLOR, 0xFF00FF00), box(24, 0, 8, 8), draw(), early=True)
 case.idle()
 
+# CS_N rises in the time step of the last rising edge and reaches the port first: the last word of
+# a WRITE, the CLEAR command and the address of a READ must all take effect.
+case.check("host_cs_n_with_last_edge")
+case.send(surface(edge_surface, stride), reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF40C020))
+case.send(box(2, 1, 8, 3), draw(), with_edge=True)
+case.send(flush())
+case.idle()
+case.check_memory(edge_surface, 4 * stride)
+case.send(nop(), irq(), with_edge=True)
+case.wait(200)
+case.check_irq()
+# A STATUS read cut at its address edge returns no data, and the chip may or may not record it,
+# so the host reads STATUS again before its CLEAR.
+case.read_with_edge(0x00)
+case.check_status(STATUS_WITH_COUNT)
+case.clear()
+case.wait(32)
+case.check_irq()
+case.check_status(STATUS_WITH_COUNT)
+case.send(irq())
+case.idle()
+case.check_status(STATUS_WITH_COUNT)
+case.clear(with_edge=True)
+case.wait(32)
+case.check_irq()
+case.check_status(STATUS_WITH_COUNT)
+case.clear()
+
 case.check("host_panel_polarity")
 case.send(flush())
 case.idle()
--- a/tests/cases/gen_resets.py
+++ b/tests/cases/gen_resets.py
@@ -7,13 +7,18 @@
 case = Case("resets")
 case.watchdog(5000)
 noise = random.Random(19)
+palette_noise = random.Random(41)
 
 framebuffer = 0x010000
 stride = 64
 texture = 0x200000
 cut_region = 0x080000
+clut_texture = 0x0C0000
+mbist_surface = 0x0D0000
+mbist_stride = 1024
 case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 64)]))
 case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(16 * 16)], 4))
+case.preload(clut_texture, bytes(palette_noise.getrandbits(4) for _ in range(16 * 8)))
 
 
 def setup():
@@ -22,6 +27,12 @@
             + tex_setup(texture, tex_format(64, 0), tex_size(16, 16)) + mapping(0.3, 0.6, dudx=0.45, dvdy=0.45))
 
 
+# PCLK phases of two clk cycles from the first edge, after every reset length modulo the divider
+case.check("resets_pclk_after_rst")
+for width in range(2, 22):
+    case.op(OP_PCLK_AFTER_RESET, width)
+case.chip.reset_keeping_memory()
+
 # two resets with one read between them leave the read handshake at each parity once
 case.check("resets_first_read_after_rst")
 case.reset_core(10, 24, first_read=True)
@@ -94,4 +105,30 @@
 case.check_irq()
 case.check_register(0x01)
 
+# rst_n stops MBIST runs early, late and in the middle
+case.check("resets_rst_in_mbist")
+for delay, width in ((100, 2), (4600, 4), (9100, 7)):
+    case.op(OP_TAP_MBIST_RESET, delay, width)
+case.chip.reset_keeping_memory()
+
+# Every macro takes functional accesses after the stopped runs: the FIFO, the line FIFO behind the
+# panel, the CLUT and all texture banks, and both framebuffer ways (rows 1,024 bytes apart share a set).
+case.check("resets_macros_after_mbist_rst")
+case.send(small_panel(mbist_surface, mbist_stride))
+case.send(surface(mbist_surface, mbist_stride), reg(model.RASTER_CTRL, raster_ctrl()),
+          clut_load(0, [0xFF000000 | palette_noise.getrandbits(24) for _ in range(16)]),
+          tex_setup(clut_texture, tex_format(16, model.FORMAT_I8), tex_size(16, 8)),
+          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0, 0xFF),
+          mapping(0.0, 0.0), box(0, 0, 16, 8), draw(), flush())
+case.idle()
+for row in range(8):
+    case.check_memory(mbist_surface + row * mbist_stride, 32)
+case.check_frame()
+case.check_status()
+case.op(OP_TAP_MBIST)
+case.reset_core(5, 20)
+case.wait_reset()
+case.idle()
+case.check_status()
+
 main(case, "gen_resets.py")
--- a/tests/cases/gen_tap.py
+++ b/tests/cases/gen_tap.py
@@ -84,4 +84,18 @@
 case.check_frame()
 case.check_status()
 
+# Each handshake case starts from a TAP reset with MBIST loaded, and the run's result must never
+# show through a later start.
+case.check("tap_mbist_read_after_start")
+case.op(OP_TAP_MBIST_HANDSHAKE, 0)
+case.check("tap_mbist_run_without_tck")
+case.op(OP_TAP_MBIST_HANDSHAKE, 1)
+case.check("tap_mbist_start_during_rst")
+case.op(OP_TAP_MBIST_HANDSHAKE, 2)
+case.chip.reset_keeping_memory()
+case.reset_core(5, 20)
+case.wait_reset()
+case.idle()
+case.check_status()
+
 main(case, "gen_tap.py")
--- a/tests/cases/gen_testmode.py
+++ b/tests/cases/gen_testmode.py
@@ -16,6 +16,8 @@
 stride = 64
 fill_base = 0x100000
 fill_stride = 512
+scan_fill = 0x180000
+scan_write = 0x1C0000
 case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))
 
 for name, kind in (("trst", EXIT_TRST), ("tms", EXIT_TMS), ("rst", EXIT_RST)):
@@ -45,4 +47,35 @@
     case.check_status()
     case.op(OP_TAP_IDCODE)
 
+# SCAN loaded at full clock rate with scanout running: early in a write-back that the MEM_WRITE's
+# barrier starts, and in the last clk cycle of a 16-word MEM_WRITE burst (86 cycles with CE_N low)
+for index, name, tenths in ((0, "write_back", 203), (1, "mem_write", 853)):
+    case.check(f"testmode_scan_in_{name}")
+    fill = scan_fill + index * 32 * fill_stride
+    written = scan_write + index * 256
+    case.send(small_panel(framebuffer, stride))
+    case.idle()
+    case.send(surface(fill, fill_stride), reg(model.RASTER_CTRL, raster_ctrl()),
+              reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), 0xFF60A0E0, 0x90),
+              box(0, 0, 64, 16), draw(), mem_write(written, [noise.getrandbits(32) for _ in range(64)]))
+    if name == "write_back":
+        case.op(OP_TAP_SCAN_RUNNING, 400, fill, fill + 32 * fill_stride, tenths)
+    else:
+        case.op(OP_TAP_SCAN_RUNNING, 400, written, written + 256, tenths)
+    case.chip.reset_keeping_memory()
+    case.forget(fill, 32 * fill_stride)
+    case.forget(written, 256)
+
+    case.check(f"testmode_function_after_scan_in_{name}")
+    case.idle()
+    case.check_status()
+    case.check_register(0x02)
+    case.send(small_panel(framebuffer, stride), surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
+              reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), noise.getrandbits(32), 0x80),
+              box(4, 3, 20, 9), draw(), flush())
+    case.idle()
+    case.check_memory(framebuffer, 16 * stride)
+    case.check_frame()
+    case.check_status()
+
 main(case, "gen_testmode.py")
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
 
