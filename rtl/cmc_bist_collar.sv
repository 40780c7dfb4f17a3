// -----------------------------------------------------------------------------
// cmc_bist_collar.sv  Per-macro BIST drive, compare and fail bit
// -----------------------------------------------------------------------------
module cmc_bist_collar #(
  parameter  int WIDTH = 64,
  parameter  int DUAL  = 0,
  parameter  int GROUP = 0,
  localparam int PORTS = DUAL + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        op_valid,
  input  logic                        op_write,
  // Single-port collars ignore the port select, which only the histogram
  // group uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        op_port_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                  op_addr,
  input  logic                        op_data,
  input  logic [2:0]                  op_group,
  input  logic                        op_clear,

  output logic [PORTS-1:0]            men,
  output logic [PORTS-1:0]            wen,
  output logic [PORTS-1:0][8:0]       addr,
  output logic [WIDTH-1:0]            din,
  input  logic [PORTS-1:0][WIDTH-1:0] rdata,

  output logic                        fail
);

  logic                   selected;
  logic [PORTS-1:0]       read;
  logic [PORTS-1:0]       access;
  logic [PORTS-1:0]       write;
  logic                   pattern;
  logic [PORTS-1:0][2:0]  check;
  logic [2:0]             expect_bit;
  logic [PORTS-1:0]       miss;

  assign selected = op_valid & (op_group == 3'(GROUP));

  // ---------------------------------------------------------------------------
  // Port selection
  // ---------------------------------------------------------------------------
  // A two-port macro is written on port B and read on port A, except in the
  // final element, which reads on port B.
  if (DUAL == 0) begin : g_single
    assign read   = selected & ~op_write;
    assign write  = selected & op_write;
    assign access = selected;
  end else begin : g_dual
    assign read   = {selected & ~op_write & op_port_b, selected & ~op_write & ~op_port_b};
    assign write  = {selected & op_write, 1'b0};
    assign access = read | write;
  end

  // ---------------------------------------------------------------------------
  // Macro BIST port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
    end else begin
      men <= access;
      wen <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      addr    <= {PORTS{op_addr}};
      pattern <= op_data;
    end
  end

  assign din = {WIDTH{pattern}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // The capture register holds a read two cycles after the collar drives it,
  // which is three cycles after the operation arrives here.
  always_ff @(posedge clk) begin
    expect_bit <= {expect_bit[1:0], op_data};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        check[p] <= 3'd0;
      else
        check[p] <= {check[p][1:0], read[p]};
    end

    assign miss[p] = check[p][2] & (rdata[p] != {WIDTH{expect_bit[2]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (op_clear)
      fail <= 1'b0;
    else if (|miss)
      fail <= 1'b1;
  end

endmodule
