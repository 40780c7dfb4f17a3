// -----------------------------------------------------------------------------
// cmc_sram_1p.sv  Single-port 512x64 macro with read capture
// -----------------------------------------------------------------------------

module cmc_sram_1p (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] dout;
  logic        read;
  logic        bist_read;
  logic        read_done;

  assign read      = men & ~wen;
  assign bist_read = bist_men & ~bist_wen;

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  // The output of the macro settles about 6.5 ns after the read edge at the
  // slow corner, so it enters this register with no logic in between.
  always_ff @(posedge clk) begin
    read_done <= bist_en ? bist_read : read;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      rdata <= dout;
  end

endmodule
