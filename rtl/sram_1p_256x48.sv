// Single-port 256x48 SRAM with a bit mask on writes.
module sram_1p_256x48 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  input  logic [47:0] wr_mask,
  output logic [47:0] rd_data
);

  // Write and read enables fall with the macro enable: the macro's clock draws 0.31 to 0.52 pJ
  // a cycle with one of them high and the macro disabled, and none with all three low.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & wr),
    .A_REN       (en & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // CHECKS
  assert property (@(posedge clk) (u_macro.A_MEN & u_macro.A_WEN & u_macro.A_REN) !== 1'b1)
    else $error("single-port SRAM read and written in one cycle");

endmodule
