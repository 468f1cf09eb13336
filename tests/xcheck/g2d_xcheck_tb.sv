`timescale 1ns/1ps

module g2d_xcheck_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       host_sclk = 1'b0;
  logic       host_cs_n = 1'b1;
  logic       jtag_tck = 1'b0;
  logic       jtag_tms = 1'b1;
  logic       jtag_tdi = 1'b1;
  logic       jtag_trst_n = 1'b1;
  wire  [3:0]  host_io;
  wire         host_irq;
  wire         psram_ck;
  wire         psram_ce_n;
  wire  [15:0] psram_dq;
  wire  [1:0]  psram_dqs;
  wire  [15:0] panel_data;
  wire         panel_pclk;
  wire         panel_hsync;
  wire         panel_vsync;
  wire         panel_de;
  wire         jtag_tdo;
  int          errors = 0;
  bit          no_trst;

  g2d_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_sclk   (host_sclk),
    .host_cs_n   (host_cs_n),
    .host_io     (host_io),
    .host_irq    (host_irq),
    .psram_ck    (psram_ck),
    .psram_ce_n  (psram_ce_n),
    .psram_dq    (psram_dq),
    .psram_dqs   (psram_dqs),
    .panel_data  (panel_data),
    .panel_pclk  (panel_pclk),
    .panel_hsync (panel_hsync),
    .panel_vsync (panel_vsync),
    .panel_de    (panel_de),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // the board's pull-ups on the buses that nothing drives between transfers
  assign (weak1, weak0) host_io = 4'hf;
  assign (weak1, weak0) psram_dq = 16'hffff;
  assign (weak1, weak0) psram_dqs = 2'b11;

  always #3.759 clk = !clk;
  always #25 jtag_tck = !jtag_tck;

  // An output that a pad drives must be 0 or 1; an inout may also float, but never be unknown.
  task automatic check(string name, logic [15:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx) begin
        $display("unknown: %s[%0d] at %0t", name, i, $time);
        errors++;
      end
    end
  endtask

  initial begin
    // +no_trst powers up with TRST_N left high, as on a board that pulls it up: the TAP state
    // and instruction stay unknown, and the core must still leave reset on rst_n alone
    no_trst = $test$plusargs("no_trst");
    #1;
    rst_n = 1'b0;
    if (!no_trst) jtag_trst_n = 1'b0;
    #200;
    jtag_trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // every control output, sampled over a few panel and PSRAM clock periods
    repeat (16) begin
      @(negedge clk);
      check("psram_ck", {15'd0, psram_ck}, 1);
      check("psram_ce_n", {15'd0, psram_ce_n}, 1);
      check("psram_dq", psram_dq, 16);
      check("psram_dqs", {14'd0, psram_dqs}, 2);
      check("panel_pclk", {15'd0, panel_pclk}, 1);
      check("panel_hsync", {15'd0, panel_hsync}, 1);
      check("panel_vsync", {15'd0, panel_vsync}, 1);
      check("panel_de", {15'd0, panel_de}, 1);
      check("panel_data", panel_data, 16);
      check("host_irq", {15'd0, host_irq}, 1);
      check("host_io", {12'd0, host_io}, 4);
      if (!no_trst) check("jtag_tdo", {15'd0, jtag_tdo}, 1);
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
