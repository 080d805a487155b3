module rh_sram_1p_256x32 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data,
  input  logic          bist_en,
  input  logic          bist_read,
  input  logic          bist_write,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ('1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ('1)
);

endmodule
