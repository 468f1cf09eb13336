module g2d_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [13:0] mbist_cmd,
  output logic        mbist_fail,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask
);

  logic        a_bist_enable;
  logic        a_bist_memory_enable;
  logic        a_bist_write_enable;
  logic        a_bist_read_enable;
  logic [7:0]  a_bist_address;
  logic [31:0] a_bist_data;
  logic        a_memory_enable_hold;
  logic        a_memory_enable;
  logic        a_fail;

  logic        b_bist_enable;
  logic        b_bist_memory_enable;
  logic        b_bist_write_enable;
  logic        b_bist_read_enable;
  logic [7:0]  b_bist_address;
  logic [31:0] b_bist_data;
  logic        b_memory_enable_hold;
  logic        b_memory_enable;
  logic        b_fail;
  logic [31:0] b_read_data;

  // port A reads
  g2d_mbist_collar #(
    .PORT_B (1'b0)
  ) u_collar_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .mbist_cmd          (mbist_cmd),
    .bist_enable        (a_bist_enable),
    .bist_memory_enable (a_bist_memory_enable),
    .bist_write_enable  (a_bist_write_enable),
    .bist_read_enable   (a_bist_read_enable),
    .bist_address       (a_bist_address),
    .bist_data          (a_bist_data),
    .memory_enable_hold (a_memory_enable_hold),
    .read_data          (rd_data),
    .fail               (a_fail)
  );

  assign a_memory_enable = rd_en && !a_memory_enable_hold;

  // port B writes
  g2d_mbist_collar #(
    .PORT_B (1'b1)
  ) u_collar_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .mbist_cmd          (mbist_cmd),
    .bist_enable        (b_bist_enable),
    .bist_memory_enable (b_bist_memory_enable),
    .bist_write_enable  (b_bist_write_enable),
    .bist_read_enable   (b_bist_read_enable),
    .bist_address       (b_bist_address),
    .bist_data          (b_bist_data),
    .memory_enable_hold (b_memory_enable_hold),
    .read_data          (b_read_data),
    .fail               (b_fail)
  );

  assign b_memory_enable = wr_en && !b_memory_enable_hold;

  assign mbist_fail = a_fail || b_fail;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b0}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write_enable),
    .A_BIST_REN  (a_bist_read_enable),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (wr_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_write_enable),
    .B_BIST_REN  (b_bist_read_enable),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // the macro has no collision handling between its ports
  no_same_word_read_write : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    !(rd_en && wr_en && rd_addr == wr_addr)
  );

endmodule
