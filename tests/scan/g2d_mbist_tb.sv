`timescale 1ns/1ps

module g2d_mbist_tb;

  localparam real       CLK_PERIOD = 7.518;
  localparam int        CYCLE_LIMIT = 50000;
  localparam int        POLL_LIMIT = 200;
  localparam logic [11:0] PASSED = 12'h802;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire  [15:0] panel_data;
  wire  [3:0]  host_io;
  wire  [15:0] psram_dq;
  wire  [1:0]  psram_dqs;
  wire         jtag_tck;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire         jtag_trst_n;

  longint cycles = 0;
  int     errors = 0;

  pullup (jtag_tdo);
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_host_pull
    pullup (host_io[bit_index]);
  end
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_psram_pull
    pullup (psram_dq[bit_index]);
  end
  pullup (psram_dqs[0]);
  pullup (psram_dqs[1]);

  g2d_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_sclk   (1'b0),
    .host_cs_n   (1'b1),
    .host_io     (host_io),
    .host_irq    (),
    .psram_ck    (),
    .psram_ce_n  (),
    .psram_dq    (psram_dq),
    .psram_dqs   (psram_dqs),
    .panel_data  (panel_data),
    .panel_pclk  (),
    .panel_hsync (),
    .panel_vsync (),
    .panel_de    (),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  g2d_tb_jtag jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) cycles++;

  function automatic void fail(string text);
    errors++;
    $display("ERROR mbist: %s at %0t", text, $realtime);
  endfunction

  initial begin
    logic [3:0]    captured;
    logic [1023:0] seen;
    longint        start;
    int            polls;

    // reset of the core and the TAP
    #1 jtag.trst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    jtag.trst_n = 1'b1;
    repeat (8) @(posedge clk);
    jtag.reset_by_tms();

    // MBIST, started by bit 0 at Update-DR
    jtag.shift_ir(4'b0101, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
    jtag.shift_dr(12, 1024'h1, seen);
    start = cycles;

    // status polled from Run-Test/Idle until done
    polls = 0;
    do begin
      repeat (16) jtag.step(1'b0);
      jtag.shift_dr(12, '0, seen);
      polls++;
    end while (seen[1] !== 1'b1 && polls < POLL_LIMIT);

    $display("MBIST status %03h after %0d clk cycles", seen[11:0], cycles - start);
    if (seen[1] !== 1'b1) fail("MBIST not done");
    else if (cycles - start >= CYCLE_LIMIT) fail($sformatf("MBIST took %0d clk cycles, not under %0d", cycles - start, CYCLE_LIMIT));
    if (seen[11:0] !== PASSED) fail($sformatf("status %03h, expected %03h (fail bits %b)", seen[11:0], PASSED, seen[10:2]));
    errors += jtag.errors;
    if (errors) $error("MBIST FAIL: %0d errors", errors);
    else $display("MBIST PASS");
    $finish;
  end

endmodule
