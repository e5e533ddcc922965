module sram_512x16 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_wdata
);

  logic [15:0] dout;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({16{1'b1}})
  );

  // output register at the macro, also used by BIST, so clk must run during BIST
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
