// -----------------------------------------------------------------------------
// cmc_trace_buf.sv  Trace word packing and buffer macros
// -----------------------------------------------------------------------------
// Beat stream inputs: beat_fiber0 and beat_fiber1 are not ports of this unit.

module cmc_trace_buf #(
  parameter  int LANES  = 2,
  parameter  int LANE   = 0,
  localparam int MACROS = 4 / LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     beat_valid,
  input  logic [11:0]              beat_index,
  input  logic [15:0]              beat_ch0,
  input  logic [15:0]              beat_ch1,
  input  logic                     beat_last,
  input  logic                     rd_valid,
  input  logic [10:0]              rd_word,
  output logic [63:0]              rd_data,
  input  logic                     bist_en,
  input  logic [MACROS-1:0]        bist_men,
  input  logic [MACROS-1:0]        bist_wen,
  input  logic [MACROS-1:0][8:0]   bist_addr,
  input  logic [MACROS-1:0][63:0]  bist_din,
  output logic [MACROS-1:0][63:0]  rdata
);

  localparam int SELECT = $clog2(MACROS);

  logic [3:0][15:0]   pack;
  logic [3:0][15:0]   merged;
  logic [SELECT+8:0]  word;
  logic               word_done;

  logic               wr_load;
  logic               wr_pending;
  logic               held;
  logic [SELECT+8:0]  wr_word;
  logic [63:0]        wr_data;
  logic               wr_blocked;

  logic [SELECT-1:0]  rd_macro;
  logic [SELECT-1:0]  wr_macro;
  logic [8:0]         rd_row;
  logic [8:0]         wr_row;
  logic               rd_pending;
  logic [SELECT-1:0]  rd_select_early;
  logic [SELECT-1:0]  rd_select;

  // Word packing
  // A word opens at its first slot with the later slots zero, so a partial
  // last word is written with zeros in its unused channels.
  if (LANES == 2) begin : g_pack_one
    assign word      = beat_index[SELECT+10:2];
    assign word_done = beat_last | (beat_index[1:0] == 2'd3);

    always_comb begin
      merged = pack;
      if (beat_index[1:0] == 2'd0)
        merged = '0;
      merged[beat_index[1:0]] = (LANE == 0) ? beat_ch0 : beat_ch1;
    end
  end else begin : g_pack_two
    assign word      = beat_index[SELECT+9:1];
    assign word_done = beat_last | beat_index[0];

    always_comb begin
      merged = pack;
      if (!beat_index[0])
        merged = '0;
      merged[{beat_index[0], 1'b0}] = beat_ch0;
      merged[{beat_index[0], 1'b1}] = beat_ch1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      pack <= merged;
  end

  // Write register
  // A write gives way to a read of its macro and goes one cycle later. Reads
  // come at most once in four cycles, so one register is enough, except that
  // the last word of a trace can complete right behind the word before it.
  // If that word is still waiting, the new word stays in the packing register
  // for one cycle.
  assign wr_load = beat_valid & word_done & ~(wr_pending & wr_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pending <= 1'b0;
      held       <= 1'b0;
    end else begin
      held <= beat_valid & word_done & wr_pending & wr_blocked;
      if (wr_load | held)
        wr_pending <= 1'b1;
      else if (!wr_blocked)
        wr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_load) begin
      wr_word <= word;
      wr_data <= merged;
    end else if (held) begin
      wr_word <= wr_word + 1'b1;
      wr_data <= pack;
    end
  end

  assign rd_macro   = rd_word[SELECT-1:0];
  assign rd_row     = rd_word[SELECT+8:SELECT];
  assign wr_macro   = wr_word[SELECT-1:0];
  assign wr_row     = wr_word[SELECT+8:SELECT];
  assign wr_blocked = rd_valid & (rd_macro == wr_macro);

  // Read data select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_valid)
      rd_select_early <= rd_macro;
  end

  always_ff @(posedge clk) begin
    if (rd_pending)
      rd_select <= rd_select_early;
  end

  assign rd_data = rdata[rd_select];

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic read;
    logic write;

    assign read  = rd_valid & (rd_macro == SELECT'(m));
    assign write = wr_pending & (wr_macro == SELECT'(m)) & ~read;

    cmc_sram_1p u_sram (
      .clk       (clk),
      .men       (read | write),
      .wen       (write),
      .addr      (read ? rd_row : wr_row),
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
