`timescale 1ns/1ps

module g2d_tb;

  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam int FRAME_WORDS = 1 << 17;
  localparam logic [31:0] EMPTY = 32'hdeadbeef;
  localparam logic [31:0] CHIP_ID = 32'h6d2d0001;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_CLEAR = 8'h03;
  localparam logic [7:0] OP_REGCHECK = 8'h04;
  localparam logic [7:0] OP_MEMCHECK = 8'h05;
  localparam logic [7:0] OP_FRAMECHECK = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_NAME = 8'h08;
  localparam logic [7:0] OP_PANEL = 8'h09;
  localparam logic [7:0] OP_FIGURE = 8'h0A;
  localparam logic [7:0] OP_IRQCHECK = 8'h0B;
  localparam logic [7:0] OP_WATCHDOG = 8'h0C;
  localparam logic [7:0] OP_WAIT_IRQ = 8'h0D;
  localparam logic [7:0] OP_FRAMECOUNT = 8'h0E;
  localparam logic [7:0] OP_RESET = 8'h10;
  localparam logic [7:0] OP_TRST = 8'h12;
  localparam logic [7:0] OP_TAP_BACKGROUND = 8'h13;
  localparam logic [7:0] OP_SPI_PARTIAL = 8'h15;
  localparam logic [7:0] OP_READ_ABORT = 8'h16;
  localparam logic [7:0] OP_SEND_EARLY = 8'h17;
  localparam logic [7:0] OP_TAP_IDCODE = 8'h18;
  localparam logic [7:0] OP_TAP_BYPASS = 8'h19;
  localparam logic [7:0] OP_TAP_MBIST = 8'h1A;
  localparam logic [7:0] OP_TAP_IDCODE_ACROSS_RESET = 8'h1B;
  localparam logic [7:0] OP_TAP_SCAN = 8'h1C;
  localparam logic [7:0] OP_WAIT_RESET = 8'h1D;
  localparam logic [7:0] OP_SEND_ONCE = 8'h1E;
  localparam logic [7:0] OP_SPI_COMMAND = 8'h1F;
  localparam logic [7:0] OP_TAP_PAUSE = 8'h20;
  localparam logic [7:0] OP_REG_AT_LEAST = 8'h21;
  localparam logic [7:0] OP_READ_WINDOW = 8'h22;
  localparam logic [7:0] OP_STREAM_WATCH = 8'h23;
  localparam logic [7:0] OP_STREAM_CHECK = 8'h24;
  localparam logic [7:0] OP_RESET_IN_WRITE = 8'h25;
  localparam logic [7:0] OP_MACRO_MARK = 8'h26;
  localparam logic [7:0] OP_MACRO_CHECK = 8'h27;
  localparam logic [7:0] OP_TAP_MBIST_STATUS = 8'h28;
  localparam int MACRO_PORTS = 13;

  // clocks and stimulus

  real    period_ns = 7.518;
  real    sclk_ns = 20.0;
  real    tck_ns = 50.0;
  real    deadline_ns = 1.0e7;
  string  test = "";
  string  folder;

  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  longint cycle_count = 0;
  int     cycles_since_reset = 0;
  int     reset_epoch = 0;
  bit     reset_running = 1'b0;
  int     captures_running = 0;
  bit     test_mode_entered = 1'b0;
  int     errors = 0;

  wire        host_sclk;
  wire        host_cs_n;
  wire [3:0]  host_io;
  wire        host_irq;
  wire        psram_ck;
  wire        psram_ce_n;
  wire [15:0] psram_dq;
  wire [1:0]  psram_dqs;
  wire [15:0] panel_data;
  wire        panel_pclk;
  wire        panel_hsync;
  wire        panel_vsync;
  wire        panel_de;
  wire        jtag_tck;
  wire        jtag_tms;
  wire        jtag_tdi;
  wire        jtag_tdo;
  wire        jtag_trst_n;
  wire        quiet;

  // Undriven pins read high, so the monitors see a driver that should be off. The simulator
  // ignores the pull-ups on panel_data, whose upper bits are plain outputs, so scan mode drives
  // the scan inputs from here and looks for the chip driving ones against them.
  logic [7:0] scan_in = 8'h00;
  logic       scan_in_enable = 1'b0;

  assign panel_data[7:0] = scan_in_enable ? scan_in : 8'hzz;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_host_pull
    pullup (host_io[bit_index]);
  end
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pull
    pullup (psram_dq[bit_index]);
    pullup (panel_data[bit_index]);
  end
  pullup (psram_dqs[0]);
  pullup (psram_dqs[1]);
  pullup (jtag_tdo);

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
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  g2d_tb_spi_host spi (
    .sclk (host_sclk),
    .cs_n (host_cs_n),
    .io   (host_io)
  );

  g2d_tb_psram psram (
    .ck    (psram_ck),
    .ce_n  (psram_ce_n),
    .dq    (psram_dq),
    .dqs   (psram_dqs),
    .quiet (quiet)
  );

  g2d_tb_panel panel (
    .pclk  (panel_pclk),
    .hsync (panel_hsync),
    .vsync (panel_vsync),
    .de    (panel_de),
    .data  (panel_data),
    .quiet (quiet)
  );

  g2d_tb_jtag jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // the pads and memory controller settle for a few cycles after each reset and in test mode
  assign quiet = !rst_n || cycles_since_reset < 16 || test_mode_entered;

  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) cycles_since_reset = 0;
    else if (cycles_since_reset < 1000000) cycles_since_reset++;
  end

  // run data

  logic [31:0] script [0:SCRIPT_WORDS-1];
  logic [31:0] expected [0:EXPECTED_WORDS-1];
  logic [31:0] frames [0:FRAME_WORDS-1];
  int          pc = 0;
  string       check_name = "";
  int          check_errors = 0;
  string       checks_run[$];

  function automatic int all_errors();
    return errors + spi.errors + psram.errors + panel.errors + jtag.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %s: %s at %0t", check_name, text, $realtime);
  endfunction

  task automatic finish_check();
    if (check_name != "") begin
      $display("CHECK %s %s", check_name, all_errors() == check_errors ? "passed" : "FAILED");
      checks_run.push_back(check_name);
    end
  endtask

  task automatic finish_run(string reason);
    string names;
    finish_check();
    names = "";
    foreach (checks_run[index]) names = {names, index == 0 ? "" : ", ", checks_run[index]};
    $display("checks run: %s", names);
    $display("monitors: PSRAM protocol and output phase over %0d reads and %0d writes, SPI pins over %0d transfers, panel timing over %0d frames",
             psram.reads, psram.writes, spi.transfers, panel.frames);
    if (reason != "") $display("BENCH FAIL: %s", reason);
    else if (all_errors() != 0) $display("BENCH FAIL: %0d errors", all_errors());
    else $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] next_word();
    next_word = script[pc];
    pc++;
  endfunction

  // host accesses

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    spi.read_register(address, data);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    forever begin
      read_register(8'h00, status);
      if (status[31] && !status[0]) break;
      repeat (64) @(posedge clk);
    end
  endtask

  task automatic send(int count, bit early, bit once);
    int          epoch;
    int          sent;
    int          chunk;
    logic [31:0] free;
    logic [31:0] words[$];
    epoch = reset_epoch;
    sent = 0;
    while (sent < count && epoch == reset_epoch) begin
      chunk = count - sent;
      if (!once) begin
        read_register(8'h01, free);
        if (epoch != reset_epoch) break;
        if (free > 256) fail($sformatf("FIFO_FREE reads %0d", free));
        if (chunk > 64) chunk = 64;
        if (chunk > int'(free)) chunk = int'(free);
      end
      if (chunk == 0) begin
        repeat (32) @(posedge clk);
        continue;
      end
      words = {};
      for (int index = 0; index < chunk; index++) words.push_back(script[pc + sent + index]);
      spi.write_words(words, early && sent + chunk == count);
      sent += chunk;
    end
    pc += count;
  endtask

  // expected data

  task automatic check_memory(int block);
    int          index;
    int          count;
    int          address;
    int          mismatches;
    logic [31:0] seen;
    index = 1;
    if (block >= int'(expected[0])) begin
      fail($sformatf("memory block %0d missing", block));
      return;
    end
    for (int skip = 0; skip < block; skip++) index += 2 + int'(expected[index + 1]);
    address = int'(expected[index]);
    count = int'(expected[index + 1]);
    mismatches = 0;
    for (int offset = 0; offset < count; offset++) begin
      seen = {psram.memory[(address >> 1) + 2 * offset + 1], psram.memory[(address >> 1) + 2 * offset]};
      if (seen !== expected[index + 2 + offset]) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("PSRAM %06h: %08h, expected %08h", address + 4 * offset, seen, expected[index + 2 + offset]));
      end
    end
    if (mismatches > 8) fail($sformatf("%0d words differ in block %0d at %06h", mismatches, block, address));
  endtask

  task automatic check_frame(int number, int lines);
    int index;
    int width;
    int height;
    int mismatches;
    index = 1;
    if (number >= int'(frames[0])) begin
      fail($sformatf("frame %0d missing", number));
      return;
    end
    for (int skip = 0; skip < number; skip++) index += 2 + int'(frames[index]) * int'(frames[index + 1]);
    width = int'(frames[index]);
    height = int'(frames[index + 1]);
    if (lines == 0 || lines > height) lines = height;
    if (!panel.configured) begin
      fail("frame check with the panel monitor not configured");
      return;
    end
    if (width != panel.h_active) fail($sformatf("expected frame %0d pixels wide, panel %0d", width, panel.h_active));
    panel.capture(lines);
    mismatches = 0;
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < width; x++) begin
        if (panel.pixels[line * width + x] !== frames[index + 2 + line * width + x][15:0]) begin
          mismatches++;
          if (mismatches <= 8) fail($sformatf("panel pixel (%0d, %0d): %04h, expected %04h", x, line, panel.pixels[line * width + x], frames[index + 2 + line * width + x][15:0]));
        end
      end
    end
    if (mismatches > 8) fail($sformatf("%0d panel pixels differ in frame %0d", mismatches, number));
    $display("panel: %0d lines of %0d pixels compared with expected frame %0d", lines, width, number);
  endtask

  task automatic figure(int kind, int minimum);
    logic [31:0] pixels;
    logic [31:0] cycles;
    real         value;
    read_register(8'h04, pixels);
    read_register(8'h05, cycles);
    if (cycles == 0) begin
      fail("PERF_CYCLES is zero");
      return;
    end
    $display("perf: %0d pixels in %0d cycles", pixels, cycles);
    if (kind == 0) begin
      value = 1000.0 * real'(pixels) / real'(cycles);
      $display("FIGURE hit_pixels_per_kcycle %.1f", value);
      if (value < real'(minimum)) fail($sformatf("%.1f pixels per 1,000 cycles while both caches hit, below %0d", value, minimum));
    end else begin
      value = 133.0 * real'(pixels) / real'(cycles);
      $display("FIGURE fullscreen_mpixel_per_s %.2f", value);
    end
  endtask

  // stream bursts that follow one another, each no later than the limit after the previous one
  task automatic stream_check(int longest, int pairs);
    real gap;
    gap = psram.gap_longest_ns / period_ns;
    $display("stream: %0d bursts back to back, longest gap %.1f clk cycles", psram.gap_pairs, gap);
    if (psram.gap_pairs < pairs) fail($sformatf("%0d stream bursts back to back, expected at least %0d", psram.gap_pairs, pairs));
    if (gap > real'(longest) + 0.01) fail($sformatf("stream burst %.1f clk cycles after the previous one, limit %0d", gap, longest));
    psram.gaps_on = 1'b0;
  endtask

  // FRAME_COUNT follows the frames that the panel monitor sees, within one
  task automatic frame_count(int wanted);
    logic [31:0] earlier;
    logic [31:0] later;
    int          start;
    int          counted;
    read_register(8'h03, earlier);
    start = panel.vsyncs;
    wait (panel.vsyncs == start + wanted);
    read_register(8'h03, later);
    counted = int'(later[15:0] - earlier[15:0]);
    if (later[31:16] != 16'h0 || counted < wanted - 1 || counted > wanted + 1) fail($sformatf("FRAME_COUNT went from %08h to %08h over %0d frames", earlier, later, wanted));
  endtask

  // resets

  task automatic core_reset_start();
    rst_n = 1'b0;
    reset_epoch++;
    test_mode_entered = 1'b0;
    spi.abort = 1'b1;
    panel.disarm();
  endtask

  task automatic core_reset(int delay, int width, bit first_read);
    logic [31:0] status;
    reset_running = 1'b1;
    fork
      begin
        repeat (delay) @(posedge clk);
        #(0.3 * period_ns);
        core_reset_start();
        repeat (width) @(posedge clk);
        wait (!spi.busy);
        spi.abort = 1'b0;
        #(0.45 * period_ns);
        rst_n = 1'b1;
        if (first_read) begin
          read_register(8'h00, status);
          if (status !== 32'h00000000 && status !== 32'h80000000) fail($sformatf("first STATUS after rst_n reads %08h", status));
        end
        reset_running = 1'b0;
      end
    join_none
  endtask

  task automatic tap_reset(int delay, int width);
    logic [1023:0] seen;
    reset_running = 1'b1;
    fork
      begin
        repeat (delay) @(posedge clk);
        jtag.trst_n = 1'b0;
        jtag.abort = 1'b1;
        repeat (width) @(posedge clk);
        wait (!jtag.busy);
        jtag.abort = 1'b0;
        jtag.trst_n = 1'b1;
        jtag.step(1'b0);
        jtag.shift_dr(32, '0, seen);
        if (seen[31:0] !== CHIP_ID) fail($sformatf("IDCODE %08h at the first TCK edge after jtag_trst_n", seen[31:0]));
        reset_running = 1'b0;
      end
    join_none
  endtask

  // TAP accesses

  task automatic tap_idcode();
    logic [3:0]    captured;
    logic [1023:0] seen;
    jtag.shift_ir(4'b0001, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
    jtag.shift_dr(32, {992'b0, 32'ha5a55a5a}, seen);
    if (seen[31:0] !== CHIP_ID) fail($sformatf("IDCODE %08h", seen[31:0]));
  endtask

  task automatic tap_bypass(logic [3:0] instruction);
    logic [3:0]    captured;
    logic [1023:0] pattern;
    logic [1023:0] seen;
    pattern = {992'b0, 32'hc3a5_96e1};
    jtag.shift_ir(instruction, captured);
    jtag.shift_dr(33, pattern, seen);
    if (seen[0] !== 1'b0) fail($sformatf("BYPASS (IR %b) captured %b", instruction, seen[0]));
    if (seen[32:1] !== pattern[31:0]) fail($sformatf("BYPASS (IR %b) passed %08h, expected %08h", instruction, seen[32:1], pattern[31:0]));
  endtask

  task automatic tap_mbist();
    logic [3:0]    captured;
    logic [1023:0] seen;
    int            polls;
    longint        start;
    jtag.shift_ir(4'b0101, captured);
    jtag.shift_dr(12, 1024'h1, seen);
    start = cycle_count;
    polls = 0;
    do begin
      repeat (8) jtag.step(1'b0);
      jtag.shift_dr(12, '0, seen);
      polls++;
    end while (!seen[1] && polls < 500);
    $display("MBIST status %03h after %0d clk cycles", seen[11:0], cycle_count - start);
    if (!seen[1]) fail("MBIST not done after 500 polls");
    else if (cycle_count - start > 50000) fail($sformatf("MBIST took %0d clk cycles, over 50,000", cycle_count - start));
    if (seen[11:0] !== 12'h802) fail($sformatf("MBIST status %03h, a pass reads 802", seen[11:0]));
  endtask

  // a status read shifts in zero, so it starts no run
  task automatic tap_mbist_status(logic [11:0] wanted);
    logic [3:0]    captured;
    logic [1023:0] seen;
    jtag.shift_ir(4'b0101, captured);
    jtag.shift_dr(12, '0, seen);
    $display("MBIST status %03h", seen[11:0]);
    if (seen[11:0] !== wanted) fail($sformatf("MBIST status %03h, expected %03h", seen[11:0], wanted));
  endtask

  // BIST operations on each macro port since the last mark: none at all for a minimum of zero
`ifdef G2D_MACRO_PROBES
  task automatic macro_check(int minimum);
    int total;
    int short_ports;
    if (g2d_tb_macros::ports != MACRO_PORTS) begin
      fail($sformatf("%0d macro ports probed, expected %0d", g2d_tb_macros::ports, MACRO_PORTS));
      return;
    end
    total = 0;
    short_ports = 0;
    for (int index = 0; index < MACRO_PORTS; index++) begin
      total += g2d_tb_macros::reads[index] + g2d_tb_macros::writes[index];
      if (minimum > 0) begin
        $display("macro %s: %0d BIST reads, %0d BIST writes", g2d_tb_macros::names[index],
                 g2d_tb_macros::reads[index], g2d_tb_macros::writes[index]);
        if (g2d_tb_macros::reads[index] < minimum || g2d_tb_macros::writes[index] < minimum) begin
          short_ports++;
          fail($sformatf("%s took %0d BIST reads and %0d writes, at least %0d of each expected",
                         g2d_tb_macros::names[index], g2d_tb_macros::reads[index], g2d_tb_macros::writes[index], minimum));
        end
      end
    end
    if (minimum == 0 && total != 0) fail($sformatf("%0d BIST operations on the macros where no MBIST run was started", total));
    if (minimum > 0) $display("macros: %0d of %0d ports exercised", MACRO_PORTS - short_ports, MACRO_PORTS);
  endtask

  function automatic void macro_mark();
    g2d_tb_macros::zero();
  endfunction
`else
  task automatic macro_check(int minimum);
    fail("macro probes not built into this bench (make bench-macros builds them)");
  endtask

  function automatic void macro_mark();
    fail("macro probes not built into this bench (make bench-macros builds them)");
  endfunction
`endif

  // rst_n released inside a WRITE transfer, which the SPI side then frames from the nibble after the release
  task automatic reset_in_write(int nibbles, int count);
    logic [31:0] words[$];
    for (int index = 0; index < count; index++) words.push_back(next_word());
    core_reset_start();
    repeat (20) @(posedge clk);
    wait (!spi.busy);
    spi.abort = 1'b0;
    spi.select();
    spi.put_byte(8'h02);
    for (int index = 0; index < nibbles; index++) spi.put_nibble(4'h0);
    rst_n = 1'b1;
    spi.put_byte(8'h02);
    foreach (words[index]) spi.put_word(words[index]);
    spi.deselect();
  endtask

  task automatic tap_idcode_across_reset();
    logic [3:0]    captured;
    logic [1023:0] first;
    logic [1023:0] rest;
    jtag.shift_ir(4'b0001, captured);
    jtag.enter_shift_dr();
    jtag.shift_bits(12, 1'b0, '0, first);
    #(0.3 * period_ns);
    core_reset_start();
    repeat (20) @(posedge clk);
    spi.abort = 1'b0;
    rst_n = 1'b1;
    jtag.shift_bits(20, 1'b1, '0, rest);
    jtag.leave_shift_dr();
    if ({rest[19:0], first[11:0]} !== CHIP_ID) fail($sformatf("IDCODE %08h across rst_n", {rest[19:0], first[11:0]}));
  endtask

  // through the pause states: BYPASS loaded, IR back to IDCODE by a capture, IDCODE read in two parts
  task automatic tap_pause();
    logic [63:0]   seen;
    logic [1023:0] bits;
    jtag.shift_paused(1'b1, 4, 2, 64'hf, seen);
    if (seen[3:0] !== 4'b0001) fail($sformatf("paused IR scan captured %b", seen[3:0]));
    jtag.shift_paused(1'b0, 9, 5, 64'h0a5, seen);
    if (seen[8:0] !== 9'h14a) fail($sformatf("paused BYPASS scan gave %b", seen[8:0]));
    jtag.pass_without_shift(1'b0);
    jtag.pass_without_shift(1'b1);
    jtag.shift_paused(1'b0, 32, 10, 64'h0, seen);
    if (seen[31:0] !== CHIP_ID) fail($sformatf("paused IDCODE scan gave %08h", seen[31:0]));
    jtag.shift_dr(32, '0, bits);
    if (bits[31:0] !== CHIP_ID) fail($sformatf("IDCODE %08h after the paused scans", bits[31:0]));
  endtask

  task automatic tap_scan();
    logic [3:0] captured;
    int         driven;
    scan_in = 8'h00;
    scan_in_enable = 1'b1;
    jtag.shift_ir(4'b0100, captured);
    test_mode_entered = 1'b1;
    driven = 0;
    repeat (3000) begin
      @(posedge clk);
      if (panel_data[7:0] !== 8'h00) driven++;
    end
    if (driven != 0) fail($sformatf("panel_data[7:0] driven in scan mode in %0d cycles", driven));
    jtag.shift_ir(4'b1111, captured);
    scan_in_enable = 1'b0;
  endtask

  // script

  task automatic run_script();
    logic [31:0] word;
    logic [7:0]  op;
    int          argument;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] seen;
    int          timing[8];
    string       name;
    forever begin
      word = next_word();
      op = word[31:24];
      argument = int'(word[23:0]);
      case (op)
        OP_END: begin
          wait (!reset_running && captures_running == 0);
          return;
        end
        OP_SEND: send(argument, 1'b0, 1'b0);
        OP_SEND_EARLY: send(argument, 1'b1, 1'b0);
        OP_SEND_ONCE: send(argument, 1'b0, 1'b1);
        OP_IDLE: wait_idle();
        OP_CLEAR: spi.clear();
        OP_REGCHECK: begin
          mask = next_word();
          value = next_word();
          read_register(argument[7:0], seen);
          if ((seen & mask) !== value) fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", argument, seen, value, mask));
        end
        OP_MEMCHECK: check_memory(argument);
        OP_FRAMECHECK: begin
          value = next_word();
          if (value[31]) begin
            captures_running++;
            fork
              begin
                check_frame(argument, int'(value[30:0]));
                captures_running--;
              end
            join_none
          end else begin
            check_frame(argument, int'(value[30:0]));
          end
        end
        OP_WAIT: repeat (argument) @(posedge clk);
        OP_NAME: begin
          finish_check();
          name = "";
          for (int index = 0; index < argument; index++) begin
            word = next_word();
            for (int shift = 24; shift >= 0; shift -= 8) if (word[shift +: 8] != 0) name = {name, string'(word[shift +: 8])};
          end
          check_name = name;
          check_errors = all_errors();
        end
        OP_PANEL: begin
          for (int index = 0; index < 8; index++) timing[index] = int'(next_word());
          value = next_word();
          panel.configure(timing, value[0], value[1], value[2]);
        end
        OP_FIGURE: figure(argument, int'(next_word()));
        OP_IRQCHECK: if (host_irq !== argument[0]) fail($sformatf("host_irq is %b, expected %0d", host_irq, argument[0]));
        OP_WATCHDOG: deadline_ns = $realtime + real'(argument) * 1000.0;
        OP_WAIT_IRQ: wait (host_irq === 1'b1);
        OP_FRAMECOUNT: frame_count(argument);
        OP_SPI_COMMAND: spi.write_command(argument[7:0], int'(next_word()));
        OP_RESET: begin
          value = next_word();
          core_reset(argument, int'(value[15:0]), value[16]);
        end
        OP_WAIT_RESET: wait (!reset_running);
        OP_TRST: tap_reset(argument, int'(next_word()));
        OP_TAP_BACKGROUND: fork
          begin
            logic [3:0]    captured;
            logic [1023:0] seen_bits;
            jtag.shift_ir(4'b1111, captured);
            jtag.shift_dr(1000, '1, seen_bits);
          end
        join_none
        OP_SPI_PARTIAL: spi.write_partial(argument, next_word());
        OP_READ_ABORT: spi.read_abort(argument);
        OP_TAP_IDCODE: tap_idcode();
        OP_TAP_BYPASS: tap_bypass(argument[3:0]);
        OP_TAP_MBIST: tap_mbist();
        OP_TAP_IDCODE_ACROSS_RESET: tap_idcode_across_reset();
        OP_TAP_SCAN: tap_scan();
        OP_TAP_PAUSE: tap_pause();
        OP_REG_AT_LEAST: begin
          value = next_word();
          read_register(argument[7:0], seen);
          $display("register %02h reads %0d, at least %0d expected", argument, seen, value);
          if (seen < value) fail($sformatf("register %02h reads %0d, below %0d", argument, seen, value));
        end
        OP_READ_WINDOW: begin
          psram.window_low = int'(next_word());
          psram.window_high = int'(next_word());
          psram.window_on = psram.window_high > psram.window_low;
        end
        OP_STREAM_WATCH: begin
          psram.gap_pairs = 0;
          psram.gap_longest_ns = 0.0;
          psram.previous_read = 1'b0;
          psram.gaps_on = 1'b1;
        end
        OP_STREAM_CHECK: stream_check(argument, int'(next_word()));
        OP_RESET_IN_WRITE: reset_in_write(argument, int'(next_word()));
        OP_MACRO_MARK: macro_mark();
        OP_MACRO_CHECK: macro_check(argument);
        OP_TAP_MBIST_STATUS: tap_mbist_status(argument[11:0]);
        default: begin
          fail($sformatf("unknown script operation %08h at %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // main sequence

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("sclk_ns=%f", sclk_ns)) begin
    end
    if ($value$plusargs("tck_ns=%f", tck_ns)) begin
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    // Both resets and CS_N fall just after time zero, because an asynchronous reset that is low
    // from the start gives no edge, and flops that start random would keep their value.
    spi.cs_n = 1'b0;
    jtag.trst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    jtag.trst_n = 1'b0;
    #1.0;
    spi.cs_n = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    spi.set_period(sclk_ns);
    jtag.set_period(tck_ns);
    psram.clk_ns = period_ns;
    panel.clk_ns = period_ns;

    folder = {"tests/cases/", test, "/"};
    script[0] = EMPTY;
    expected[0] = EMPTY;
    frames[0] = EMPTY;
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "memory.hex"}, expected);
    $readmemh({folder, "panel.hex"}, frames);
    if (script[0] === EMPTY || expected[0] === EMPTY || frames[0] === EMPTY) finish_run({"files missing in ", folder});
    psram.clear_memory();
    psram.load({folder, "preload.hex"});

    repeat (20) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    jtag.trst_n = 1'b1;
    jtag.reset_by_tms();

    run_script();
    finish_run("");
  end

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        $display("ERROR watchdog: no verdict after %.0f us, in check %s at script word %0d", $realtime / 1000.0, check_name, pc);
        finish_run("watchdog");
      end
    end
  end

endmodule
