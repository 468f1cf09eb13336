`timescale 1ns/1ps

module g2d_tb_panel (
  input logic        pclk,
  input logic        hsync,
  input logic        vsync,
  input logic        de,
  input logic [15:0] data,
  input logic        quiet
);

  localparam int MOST_PIXELS = 1 << 16;

  real    clk_ns = 7.518;
  real    slack_ns = 0.01;
  int     errors = 0;
  int     frames = 0;
  int     vsyncs = 0;

  // expected timing, in pixel clocks and lines
  int     h_active;
  int     h_front;
  int     h_sync;
  int     h_back;
  int     v_active;
  int     v_front;
  int     v_sync;
  int     v_back;
  bit     hsync_high;
  bit     vsync_high;
  bit     configured = 1'b0;
  bit     line_armed = 1'b0;
  bit     armed = 1'b0;
  int     hsyncs_seen = 0;
  int     vsyncs_seen = 0;

  longint count = 0;
  longint hsync_start = -1;
  longint hsync_end = -1;
  longint vsync_start = -1;
  longint vsync_end = -1;
  longint de_start = -1;
  longint de_end = -1;
  int     lines = 0;
  bit     first_line = 1'b0;
  logic   hsync_was = 1'b0;
  logic   vsync_was = 1'b0;
  logic   de_was = 1'b0;
  realtime last_pclk = 0;
  realtime last_change = 0;

  // capture
  logic [15:0] pixels [0:MOST_PIXELS-1];
  bit     capture_wanted = 1'b0;
  bit     capturing = 1'b0;
  bit     captured = 1'b0;
  int     capture_lines = 0;
  int     capture_line = 0;
  int     capture_x = 0;

  function automatic void fail(string text);
    if (quiet) return;
    errors++;
    if (errors <= 20) $display("ERROR panel: %s at %0t", text, $realtime);
  endfunction

  task automatic configure(int timing[8], bit enable, bit hsync_polarity, bit vsync_polarity);
    {h_active, h_front, h_sync, h_back} = {timing[0], timing[1], timing[2], timing[3]};
    {v_active, v_front, v_sync, v_back} = {timing[4], timing[5], timing[6], timing[7]};
    hsync_high = hsync_polarity;
    vsync_high = vsync_polarity;
    configured = enable;
    line_armed = 1'b0;
    armed = 1'b0;
    hsyncs_seen = 0;
    vsyncs_seen = 0;
  endtask

  task automatic disarm();
    configured = 1'b0;
    line_armed = 1'b0;
    armed = 1'b0;
    capture_wanted = 1'b0;
    capturing = 1'b0;
  endtask

  task automatic capture(int wanted_lines);
    captured = 1'b0;
    capture_lines = wanted_lines;
    capture_wanted = 1'b1;
    wait (captured || !configured);
  endtask

  function automatic int line_length();
    return h_active + h_front + h_sync + h_back;
  endfunction

  always @(posedge pclk) begin
    logic hsync_on;
    logic vsync_on;
    count++;
    last_pclk = $realtime;
    if ($realtime - last_change < clk_ns - slack_ns && line_armed) fail("panel outputs changed less than one clk before PCLK rose");
    if (!quiet) begin
      if ($isunknown({hsync, vsync, de, data})) fail("panel outputs unknown");
      if (de !== 1'b1 && data !== 16'h0000) fail($sformatf("panel_data %h outside DE", data));
    end
    hsync_on = hsync == hsync_high;
    vsync_on = vsync == vsync_high;
    if (configured && !quiet) check_timing(hsync_on, vsync_on);
    take_pixel(vsync_on);
    hsync_was = hsync_on;
    vsync_was = vsync_on;
    de_was = de;
  end

  // the line and the frame that run when the timing is set may be cut short, so checks start after them
  task automatic check_timing(logic hsync_on, logic vsync_on);
    longint frame_length;
    frame_length = longint'(line_length()) * (v_active + v_front + v_sync + v_back);

    // vertical
    if (vsync_on && !vsync_was) begin
      vsyncs++;
      if (armed) begin
        if (count - vsync_start != frame_length) fail($sformatf("frame of %0d pixel clocks, expected %0d", count - vsync_start, frame_length));
        if (lines != v_active) fail($sformatf("frame of %0d active lines, expected %0d", lines, v_active));
        frames++;
      end
      vsyncs_seen++;
      armed = vsyncs_seen >= 2;
      lines = 0;
      first_line = 1'b0;
      vsync_end = -1;
      vsync_start = count;
    end
    if (!vsync_on && vsync_was && armed) begin
      vsync_end = count;
      first_line = 1'b1;
      if (count - vsync_start != longint'(v_sync) * line_length()) fail($sformatf("vsync of %0d pixel clocks, expected %0d lines", count - vsync_start, v_sync));
    end

    // horizontal
    if (hsync_on && !hsync_was) begin
      if (line_armed && count - hsync_start != line_length()) fail($sformatf("line of %0d pixel clocks, expected %0d", count - hsync_start, line_length()));
      if (line_armed && de_end > hsync_start && count - de_end != h_front) fail($sformatf("front porch of %0d, expected %0d", count - de_end, h_front));
      hsyncs_seen++;
      line_armed = hsyncs_seen >= 2;
      hsync_start = count;
    end
    if (!hsync_on && hsync_was && line_armed) begin
      if (count - hsync_start != h_sync) fail($sformatf("hsync of %0d, expected %0d", count - hsync_start, h_sync));
      hsync_end = count;
    end
    if (de && !de_was) begin
      if (line_armed && vsync_on) fail("DE during vsync");
      if (line_armed && hsync_end >= hsync_start && count - hsync_end != h_back) fail($sformatf("back porch of %0d, expected %0d", count - hsync_end, h_back));
      if (armed && first_line) begin
        longint offset;
        offset = count - vsync_end - longint'(v_back) * line_length();
        if (offset <= -line_length() || offset >= line_length()) fail($sformatf("first active line %0d pixel clocks after vsync, expected %0d back porch lines", count - vsync_end, v_back));
      end
      first_line = 1'b0;
      de_start = count;
      lines++;
    end
    if (!de && de_was && de_start >= 0) begin
      if (line_armed && count - de_start != h_active) fail($sformatf("DE for %0d pixel clocks, expected %0d", count - de_start, h_active));
      de_end = count;
    end
  endtask

  task automatic take_pixel(logic vsync_on);
    if (capture_wanted && vsync_on && !vsync_was) begin
      capture_wanted = 1'b0;
      capturing = 1'b1;
      capture_line = 0;
      capture_x = 0;
    end
    if (!capturing) return;
    if (de) begin
      if (capture_line * h_active + capture_x < MOST_PIXELS) pixels[capture_line * h_active + capture_x] = data;
      capture_x++;
    end else if (de_was) begin
      capture_x = 0;
      capture_line++;
      if (capture_line == capture_lines) begin
        capturing = 1'b0;
        captured = 1'b1;
      end
    end
  endtask

  // panel outputs change one clk after the PCLK edge
  always @(hsync or vsync or de or data) begin
    if (line_armed && !quiet && $realtime - last_pclk < clk_ns - slack_ns) fail("panel outputs changed less than one clk after PCLK rose");
    last_change = $realtime;
  end

endmodule
