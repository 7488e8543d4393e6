// Channel buffer memory

module sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout_q
);

  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (a_bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Register read data at the pins
  always_ff @(posedge b_clk) begin
    b_dout_q <= b_dout;
  end

endmodule
