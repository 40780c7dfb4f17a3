// -----------------------------------------------------------------------------
// cmc_subtract.sv  Subtractor with borrow in and borrow out
// -----------------------------------------------------------------------------

module cmc_subtract #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  input  logic             borrow_in,
  output logic [WIDTH-1:0] difference,
  output logic             borrow_out
);

  logic [WIDTH:0] result;

  assign result     = {1'b0, minuend} - {1'b0, subtrahend} - (WIDTH + 1)'(borrow_in);
  assign difference = result[WIDTH-1:0];
  assign borrow_out = result[WIDTH];

endmodule
