`timescale 1ns/1ps

module g2d_scan_tb;

  localparam int  CHAINS = 8;
  localparam real CLK_PERIOD = 40.0;
  localparam real INPUT_DELAY = 5.0;
  localparam real OUTPUT_STROBE = 35.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_cs_n = 1'b1;
  logic        drive_scan_in = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [15:0] panel_data;
  wire  [3:0]  host_io;
  wire  [15:0] psram_dq;
  wire  [1:0]  psram_dqs;
  wire         jtag_tck;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire         jtag_trst_n;

  int lengths [CHAINS];
  int errors = 0;

  pullup (jtag_tdo);
  assign panel_data[7:0] = drive_scan_in ? scan_in : 8'bz;

  g2d_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_sclk   (1'b0),
    .host_cs_n   (host_cs_n),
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

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR scan: %s at %0t", text, $realtime);
  endfunction

  // 0011 repeated over the chain's length, then its complement, then zeros
  function automatic logic pattern(int chain, int index);
    logic [3:0] base = 4'b1100;
    if (index >= 2 * lengths[chain]) return 1'b0;
    if (index >= lengths[chain]) return !base[(index - lengths[chain]) % 4];
    return base[index % 4];
  endfunction

  initial begin
    logic [3:0] captured;
    int         longest;
    int         checked [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) $fatal(1, "no +length%0d given", chain);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      checked[chain] = 0;
    end

    // reset, then SCAN through the TAP with rst_n high
    #1 jtag.trst_n = 1'b0;
    repeat (4) @(posedge clk);
    jtag.trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    jtag.reset_by_tms();
    jtag.shift_ir(4'b0100, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
    repeat (2) @(posedge clk);
    if (panel_data[7:0] !== 8'bz) fail($sformatf("panel_data[7:0] still driven (%b) in test mode", panel_data[7:0]));

    // flush: inputs change after each rising edge and outputs are strobed before the next
    drive_scan_in = 1'b1;
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(posedge clk);
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(OUTPUT_STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        if (cycle < lengths[chain] || cycle >= 3 * lengths[chain]) continue;
        seen = panel_data[8 + chain];
        expected = pattern(chain, cycle - lengths[chain]);
        checked[chain]++;
        if (seen !== expected) fail($sformatf("chain %0d bit %0d out %b, expected %b", chain, cycle - lengths[chain], seen, expected));
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) $display("chain %0d: %0d flops, %0d bits checked", chain, lengths[chain], checked[chain]);
    errors += jtag.errors;
    if (errors) $error("SCAN FAIL: %0d errors", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
