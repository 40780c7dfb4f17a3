// -----------------------------------------------------------------------------
// cmc_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------
module cmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta      <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_q <= meta;
    end
  end

  // Scan controls the reset directly from the port
  assign rst_n_sync = test_mode ? rst_n : release_q;

endmodule
