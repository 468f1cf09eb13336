`timescale 1ns/1ps

module g2d_tb_psram (
  input  logic        ck,
  input  logic        ce_n,
  inout  wire  [15:0] dq,
  inout  wire  [1:0]  dqs,
  input  logic        quiet
);

  localparam int HALFWORDS = 1 << 23;
  localparam int LATENCY_EDGES = 10;
  localparam int MOST_BEATS = 32;

  logic [15:0] memory [0:HALFWORDS-1];

  real         clk_ns = 7.518;
  real         access_ns = 6.5;
  real         slack_ns = 0.01;
  logic [15:0] dq_drive = '0;
  logic [1:0]  dqs_drive = '0;
  logic        drive_enable = 1'b0;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;

  bit          active = 1'b0;
  bit          abandoned = 1'b0;
  bit          write_command = 1'b0;
  int          edge_index = 0;
  logic [7:0]  command = '0;
  logic [23:0] address = '0;
  realtime     last_edge = 0;
  realtime     last_change = 0;
  realtime     last_fall = 0;
  realtime     last_rise = -1000;
  int          drive_serial = 0;

  // read address window and gaps between stream bursts, armed by the script
  bit          window_on = 1'b0;
  int          window_low = 0;
  int          window_high = 0;
  bit          gaps_on = 1'b0;
  int          gap_pairs = 0;
  real         gap_longest_ns = 0.0;
  bit          previous_read = 1'b0;
  int          previous_next = 0;
  realtime     previous_rise = 0;

  assign dq = drive_enable ? dq_drive : 16'hzzzz;
  assign dqs = drive_enable ? dqs_drive : 2'bzz;

  function automatic void fail(string text);
    if (quiet || abandoned) return;
    errors++;
    if (errors <= 20) $display("ERROR psram: %s at %0t", text, $realtime);
  endfunction

  task automatic clear_memory();
    for (int index = 0; index < HALFWORDS; index++) memory[index] = '0;
  endtask

  task automatic load(string path);
    $readmemh(path, memory);
  endtask

  // transaction start and end

  always @(negedge ce_n) begin
    abandoned = quiet;
    if (ck !== 1'b0) fail("CE_N fell while CK was not low");
    if ($realtime - last_rise < 4.0 * clk_ns - slack_ns) fail($sformatf("CE_N high for %.3f ns, under one CK period", $realtime - last_rise));
    active = 1'b1;
    edge_index = 0;
    last_fall = $realtime;
  end

  always @(posedge ce_n) begin
    last_rise = $realtime;
    if (active && !quiet && !abandoned) finish_transaction();
    active = 1'b0;
    drive_serial++;
    release_after(write_command ? 0.0 : last_edge + 2.0 * clk_ns + 1.0 - $realtime, drive_serial);
  end

  task automatic finish_transaction();
    int beats;
    beats = edge_index - LATENCY_EDGES;
    if ($realtime - last_edge < clk_ns - slack_ns) fail("CE_N rose less than one clk after the last CK edge");
    if (edge_index < LATENCY_EDGES + 2) fail($sformatf("transaction ended after %0d CK edges, before any data", edge_index));
    else if (beats % 2 != 0) fail($sformatf("transaction ended after %0d data beats, not whole words", beats));
    if (!write_command && drive_enable && dq !== dq_drive) fail($sformatf("DQ contention on the last read beat: %h driven, %h seen", dq_drive, dq));
    if (!write_command && beats > 0) take_read(int'(address), beats);
    else previous_read = 1'b0;
  endtask

  // A burst of four words that continues the previous read directly is a stream burst, and its
  // gap is counted from the previous CE_N rise to its own CE_N fall.
  task automatic take_read(int start, int beats);
    int bytes;
    bytes = 2 * beats;
    if (window_on && (start < window_low || start + bytes > window_high))
      fail($sformatf("read of %0d bytes at %06h outside %06h to %06h", bytes, start, window_low, window_high));
    if (gaps_on && previous_read && start == previous_next && bytes == 16) begin
      gap_pairs++;
      if (last_fall - previous_rise > gap_longest_ns) gap_longest_ns = last_fall - previous_rise;
    end
    previous_read = bytes == 16;
    previous_next = start + bytes;
    previous_rise = $realtime;
  endtask

  task automatic release_after(real delay_ns, int serial);
    fork
      begin
        if (delay_ns > 0.0) #(delay_ns);
        if (drive_serial == serial) drive_enable = 1'b0;
      end
    join_none
  endtask

  // CK edges

  always @(posedge ck or negedge ck) begin
    if (quiet) begin
      abandoned = active;
      drive_enable = 1'b0;
    end else if (ce_n !== 1'b0) begin
      fail("CK toggled while CE_N was high");
    end else if (active && !abandoned) begin
      take_edge();
    end
  end

  task automatic take_edge();
    int beat;
    int index;
    if (edge_index == 0) begin
      if (ck !== 1'b1) fail("first CK edge of a transaction is not rising");
      if ($realtime - last_fall < clk_ns - slack_ns) fail("CK rose less than one clk after CE_N fell");
    end else if ($realtime - last_edge < 2.0 * clk_ns - slack_ns || $realtime - last_edge > 2.0 * clk_ns + slack_ns) begin
      fail($sformatf("CK edges %.3f ns apart, not two clk periods", $realtime - last_edge));
    end
    if (edge_index < 2 || write_command && edge_index >= LATENCY_EDGES) begin
      if ($realtime - last_change < clk_ns - slack_ns) fail($sformatf("DQ/DQS changed %.3f ns before CK edge %0d", $realtime - last_change, edge_index));
      if ($isunknown(dq) || $isunknown(dqs)) fail($sformatf("DQ/DQS unknown at CK edge %0d", edge_index));
    end

    if (edge_index == 0) begin
      command = dq[15:8];
      address[23:16] = dq[7:0];
      if (command != 8'hA0 && command != 8'h20) fail($sformatf("unknown command %h", command));
      write_command = command == 8'h20;
    end else if (edge_index == 1) begin
      address[15:0] = dq;
      if (address[1:0] != 2'b00) fail($sformatf("address %h is not a multiple of 4", address));
      if (write_command) writes++;
      else reads++;
    end else if (edge_index < LATENCY_EDGES) begin
      if (!write_command && edge_index >= 4 && (dq !== 16'hffff || dqs !== 2'b11)) fail($sformatf("DQ/DQS driven (%h/%b) in read latency", dq, dqs));
    end else begin
      beat = edge_index - LATENCY_EDGES;
      index = (int'(address) >> 1) + beat;
      if (beat >= MOST_BEATS) fail($sformatf("burst longer than %0d words", MOST_BEATS / 2));
      if (write_command) begin
        if (!dqs[0]) memory[index][7:0] = dq[7:0];
        if (!dqs[1]) memory[index][15:8] = dq[15:8];
      end else begin
        if (beat > 0 && (dq !== dq_drive || dqs !== dqs_drive)) fail($sformatf("DQ contention in read beat %0d: %h driven, %h seen", beat - 1, dq_drive, dq));
        drive_beat(memory[index], beat);
      end
    end
    last_edge = $realtime;
    edge_index++;
  endtask

  // the device drives a read beat at its access time after the edge and holds it until the next one
  task automatic drive_beat(logic [15:0] value, int beat);
    int serial;
    serial = ++drive_serial;
    fork
      begin
        #(access_ns);
        if (drive_serial == serial && !quiet) begin
          dq_drive = value;
          dqs_drive = beat[0] ? 2'b00 : 2'b11;
          drive_enable = 1'b1;
        end
      end
    join_none
  endtask

  // the controller changes DQ and DQS one clk away from every CK edge
  always @(dq or dqs) begin
    if (!drive_enable) begin
      if (active && !quiet && !abandoned && edge_index > 0 && $realtime - last_edge < clk_ns - slack_ns)
        fail($sformatf("DQ/DQS changed %.3f ns after CK edge %0d", $realtime - last_edge, edge_index - 1));
      last_change = $realtime;
    end
  end

endmodule
