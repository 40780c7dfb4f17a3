// -----------------------------------------------------------------------------
// cmc_add.sv  Adder with carry in and carry out
// -----------------------------------------------------------------------------

module cmc_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  logic [WIDTH:0] result;

  assign result    = {1'b0, augend} + {1'b0, addend} + (WIDTH + 1)'(carry_in);
  assign sum       = result[WIDTH-1:0];
  assign carry_out = result[WIDTH];

endmodule
