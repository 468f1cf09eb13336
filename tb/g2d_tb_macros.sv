`timescale 1ns/1ps

// BIST reads and writes that each macro port takes on its own clock pin
package g2d_tb_macros;

  localparam int MAX_PORTS = 32;

  int    ports = 0;
  string names[MAX_PORTS];
  int    reads[MAX_PORTS];
  int    writes[MAX_PORTS];

  function automatic int add(string name);
    int index;
    index = ports;
    if (ports < MAX_PORTS) begin
      names[index] = name;
      ports++;
    end
    return index;
  endfunction

  function automatic void zero();
    for (int index = 0; index < MAX_PORTS; index++) begin
      reads[index] = 0;
      writes[index] = 0;
    end
  endfunction

endpackage

module g2d_tb_macro_port (
  input logic clock,
  input logic bist_enable,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  int index;

  initial index = g2d_tb_macros::add($sformatf("%m"));

  // counted as the macro model acts on the edge: a write wins over a read
  always @(posedge clock) begin
    if (bist_enable === 1'b1 && memory_enable === 1'b1 && index < g2d_tb_macros::MAX_PORTS) begin
      if (write_enable === 1'b1) g2d_tb_macros::writes[index]++;
      else if (read_enable === 1'b1) g2d_tb_macros::reads[index]++;
    end
  end

endmodule

// bound by the kit's module name, whatever the hierarchy above each macro
bind RM_IHPSG13_1P_256x32_c2_bm_bist g2d_tb_macro_port u_probe_a (
  .clock (A_BIST_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_BIST_MEN),
  .write_enable (A_BIST_WEN), .read_enable (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist g2d_tb_macro_port u_probe_a (
  .clock (A_BIST_CLK), .bist_enable (A_BIST_EN), .memory_enable (A_BIST_MEN),
  .write_enable (A_BIST_WEN), .read_enable (A_BIST_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist g2d_tb_macro_port u_probe_b (
  .clock (B_BIST_CLK), .bist_enable (B_BIST_EN), .memory_enable (B_BIST_MEN),
  .write_enable (B_BIST_WEN), .read_enable (B_BIST_REN)
);
