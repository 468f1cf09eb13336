`timescale 1ns/1ps

module g2d_tb_spi_host (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  real        half_ns = 10.0;
  logic [3:0] drive = 4'h0;
  logic       drive_enable = 1'b0;
  bit         abort = 1'b0;
  bit         busy = 1'b0;
  int         errors = 0;
  int         transfers = 0;

  assign io = drive_enable ? drive : 4'bzzzz;

  initial sclk = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR spi: %s at %0t", text, $realtime);
  endfunction

  task automatic set_period(real period_ns);
    half_ns = period_ns / 2.0;
  endtask

  // transfer framing

  task automatic select();
    wait (!busy);
    busy = 1'b1;
    transfers++;
    cs_n = 1'b0;
    #(half_ns);
  endtask

  // CS_N rises one period after the last rising edge, or half a period when early
  task automatic deselect(bit early = 1'b0);
    if (!early) #(half_ns);
    cs_n = 1'b1;
    drive_enable = 1'b0;
    #(half_ns);
    if (io !== 4'hf) fail($sformatf("host_io driven (%h) after CS_N rose", io));
    #(3.0 * half_ns);
    busy = 1'b0;
  endtask

  task automatic put_nibble(logic [3:0] value);
    if (abort) return;
    drive = value;
    drive_enable = 1'b1;
    #(half_ns);
    sclk = 1'b1;
    #(half_ns);
    sclk = 1'b0;
  endtask

  task automatic put_byte(logic [7:0] value);
    put_nibble(value[7:4]);
    put_nibble(value[3:0]);
  endtask

  task automatic put_word(logic [31:0] value);
    for (int shift = 28; shift >= 0; shift -= 4) put_nibble(value[shift +: 4]);
  endtask

  // a dummy or read edge: io is sampled just before SCLK rises
  task automatic get_nibble(output logic [3:0] value);
    value = 4'hf;
    if (abort) return;
    #(half_ns);
    value = io;
    sclk = 1'b1;
    #(half_ns);
    sclk = 1'b0;
  endtask

  // commands

  task automatic write_words(input logic [31:0] words[$], input bit early = 1'b0);
    select();
    put_byte(8'h02);
    foreach (words[index]) put_word(words[index]);
    deselect(early);
  endtask

  task automatic clear();
    select();
    put_byte(8'h06);
    deselect();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [3:0] nibble;
    select();
    put_byte(8'h0B);
    put_byte(address);
    drive_enable = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      get_nibble(nibble);
      if (nibble !== 4'hf && !abort) fail($sformatf("host_io driven (%h) in dummy cycle %0d", nibble, cycle + 1));
    end
    data = '0;
    for (int index = 0; index < 8; index++) begin
      get_nibble(nibble);
      if ($isunknown(nibble) && !abort) fail("read data unknown");
      data = {data[27:0], nibble};
    end
    deselect();
  endtask

  // a read cut short after a number of rising edges
  task automatic read_abort(input int edges);
    logic [3:0] nibble;
    logic [3:0] sequence_nibbles[4];
    sequence_nibbles = '{4'h0, 4'hb, 4'h0, 4'h2};
    select();
    for (int index = 0; index < edges; index++) begin
      if (index < 4) put_nibble(sequence_nibbles[index]);
      else begin
        drive_enable = 1'b0;
        get_nibble(nibble);
      end
    end
    deselect();
  endtask

  // any command byte, followed by some nibbles of ones
  task automatic write_command(input logic [7:0] command, input int nibbles);
    select();
    put_byte(command);
    for (int index = 0; index < nibbles; index++) put_nibble(4'hf);
    deselect();
  endtask

  // a write cut after some nibbles of a word
  task automatic write_partial(input int nibbles, input logic [31:0] word);
    select();
    put_byte(8'h02);
    for (int index = 0; index < nibbles; index++) put_nibble(word[31 - 4 * index -: 4]);
    deselect();
  endtask

endmodule
