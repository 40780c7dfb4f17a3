// -----------------------------------------------------------------------------
// cmc_tap_bank.sv  Tap macros, write-back and tap mark
// -----------------------------------------------------------------------------

module cmc_tap_bank #(
  parameter  int LANES  = 2,
  parameter  int LANE   = 0,
  localparam int MACROS = 8 / LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mark_clear,
  input  logic                     rd_valid,
  input  logic [11:0]              rd_word,
  output logic                     rd_hit,
  output logic [63:0]              rd_data,
  input  logic                     wr_valid,
  input  logic [11:0]              wr_word,
  input  logic [63:0]              wr_data,
  input  logic                     bist_en,
  input  logic [MACROS-1:0]        bist_men,
  input  logic [MACROS-1:0]        bist_wen,
  input  logic [MACROS-1:0][8:0]   bist_addr,
  input  logic [MACROS-1:0][63:0]  bist_din,
  output logic [MACROS-1:0][63:0]  rdata
);

  localparam int SELECT = $clog2(MACROS);

  logic [12:0]        mark;
  logic               below_mark;
  logic               rd_issue;
  logic [SELECT-1:0]  rd_macro;
  logic [SELECT-1:0]  wr_macro;
  logic [8:0]         rd_row;
  logic [8:0]         wr_row;

  logic               rd_pending;
  logic               rd_hit_early;
  logic [SELECT-1:0]  rd_select_early;
  logic [SELECT-1:0]  rd_select;

  // Tap mark
  // Words are written back in ascending order, so the mark follows each write
  // instead of waiting for the end of the readback.
  assign below_mark = {1'b0, rd_word} < mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mark <= 13'd0;
    else if (mark_clear)
      mark <= 13'd0;
    else if (wr_valid & ({1'b0, wr_word} >= mark))
      mark <= {1'b0, wr_word} + 13'd1;
  end

  // Word to macro and row
  assign rd_issue = rd_valid & below_mark;
  assign rd_macro = rd_word[SELECT-1:0];
  assign rd_row   = rd_word[SELECT+8:SELECT];
  assign wr_macro = wr_word[SELECT-1:0];
  assign wr_row   = wr_word[SELECT+8:SELECT];

  // Read data and hit, two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_hit_early    <= below_mark;
      rd_select_early <= rd_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_hit    <= rd_hit_early;
      rd_select <= rd_select_early;
    end
  end

  assign rd_data = rdata[rd_select];

  // Macros
  // The write-back latency is odd, so a write and a read never meet on one
  // macro.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read;
    logic write;

    assign read  = rd_issue & (rd_macro == SELECT'(m));
    assign write = wr_valid & (wr_macro == SELECT'(m));

    cmc_sram_1p u_sram (
      .clk       (clk),
      .men       (read | write),
      .wen       (write),
      .addr      (write ? wr_row : rd_row),
      .din       (wr_data),
      .rdata     (rdata[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[m]),
      .bist_wen  (bist_wen[m]),
      .bist_addr (bist_addr[m]),
      .bist_din  (bist_din[m])
    );
  end

endmodule
