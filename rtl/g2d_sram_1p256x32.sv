module g2d_sram_1p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [13:0] mbist_cmd,
  output logic        mbist_fail,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [31:0] bist_data;
  logic        memory_enable_hold;
  logic        memory_enable;

  g2d_mbist_collar #(
    .PORT_B (1'b0)
  ) u_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .mbist_cmd          (mbist_cmd),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .memory_enable_hold (memory_enable_hold),
    .read_data          (rdata),
    .fail               (mbist_fail)
  );

  assign memory_enable = en && !memory_enable_hold;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
