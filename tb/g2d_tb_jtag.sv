`timescale 1ns/1ps

module g2d_tb_jtag (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  real half_ns = 25.0;
  bit  abort = 1'b0;
  bit  busy = 1'b0;
  int  errors = 0;
  int  cycles = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR jtag: %s at %0t", text, $realtime);
  endfunction

  task automatic set_period(real period_ns);
    half_ns = period_ns / 2.0;
  endtask

  // one TCK cycle from the falling edge, with TDO strobed just before the next falling edge
  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_ns);
    tck = 1'b1;
    #(half_ns);
    tdo_value = tdo;
    tck = 1'b0;
    cycles++;
  endtask

  // TDO is driven only in Shift-IR and Shift-DR, so elsewhere the pull-up shows
  task automatic step(input logic tms_value);
    logic seen;
    cycle(tms_value, 1'b0, seen);
    if (seen !== 1'b1) fail($sformatf("TDO driven (%b) outside a shift state", seen));
  endtask

  task automatic acquire();
    wait (!busy);
    busy = 1'b1;
  endtask

  task automatic reset_by_tms();
    acquire();
    repeat (5) step(1'b1);
    step(1'b0);
    busy = 1'b0;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, or cut short by abort
  task automatic shift(input bit instruction, input int length, input logic [1023:0] data_in, output logic [1023:0] data_out);
    logic seen;
    acquire();
    data_out = '0;
    step(1'b1);
    if (instruction) step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      if (abort) begin
        busy = 1'b0;
        return;
      end
      cycle(index == length - 1, data_in[index], seen);
      if ($isunknown(seen)) fail("TDO unknown in a shift");
      data_out[index] = seen;
    end
    step(1'b1);
    step(1'b0);
    busy = 1'b0;
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [1023:0] seen;
    shift(1'b1, 4, {1020'b0, instruction}, seen);
    captured = seen[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [1023:0] data_in, output logic [1023:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // a shift of up to 64 bits that passes Exit1, Pause and Exit2 after the first bits
  task automatic shift_paused(input bit instruction, input int length, input int first, input logic [63:0] data_in, output logic [63:0] data_out);
    logic seen;
    acquire();
    data_out = '0;
    step(1'b1);
    if (instruction) step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      cycle(index == first - 1 || index == length - 1, data_in[index], seen);
      data_out[index] = seen;
      if (index == first - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
    busy = 1'b0;
  endtask

  // Capture goes straight to Exit1, and Update is reached from Exit2
  task automatic pass_without_shift(input bit instruction);
    acquire();
    step(1'b1);
    if (instruction) step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    busy = 1'b0;
  endtask

  // Shift-DR entered and left in pieces, for a reset in the middle
  task automatic enter_shift_dr();
    acquire();
    step(1'b1);
    step(1'b0);
    step(1'b0);
  endtask

  task automatic shift_bits(input int length, input bit last, input logic [1023:0] data_in, output logic [1023:0] data_out);
    logic seen;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      cycle(last && index == length - 1, data_in[index], seen);
      data_out[index] = seen;
    end
  endtask

  task automatic leave_shift_dr();
    step(1'b1);
    step(1'b0);
    busy = 1'b0;
  endtask

endmodule
