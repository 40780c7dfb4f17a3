// -----------------------------------------------------------------------------
// cmc_sram_2p.sv  Two-port 512x16 macro with read capture
// -----------------------------------------------------------------------------

module cmc_sram_2p (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_rdata,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_b_din
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        a_read;
  logic        b_read;
  logic        bist_a_read;
  logic        bist_b_read;
  logic        a_read_done;
  logic        b_read_done;

  assign a_read      = a_men & ~a_wen;
  assign b_read      = b_men & ~b_wen;
  assign bist_a_read = bist_a_men & ~bist_a_wen;
  assign bist_b_read = bist_b_men & ~bist_b_wen;

  // Macro
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({16{1'b1}})
  );

  // Read capture
  // Both outputs settle about 6.5 ns after the read edge at the slow corner,
  // so they enter these registers with no logic in between.
  always_ff @(posedge clk) begin
    a_read_done <= bist_en ? bist_a_read : a_read;
    b_read_done <= bist_en ? bist_b_read : b_read;
  end

  always_ff @(posedge clk) begin
    if (a_read_done)
      a_rdata <= a_dout;
  end

  always_ff @(posedge clk) begin
    if (b_read_done)
      b_rdata <= b_dout;
  end

endmodule
