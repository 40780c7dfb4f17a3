// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shifted through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  PATTERN   = 200;
  localparam real PERIOD_NS = 40.0;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dmd_valid      (1'b0),
    .dmd_sot        (1'b0),
    .dmd_phase0     (16'h0000),
    .dmd_phase1     (16'h0000),
    .frm_valid      (),
    .frm_sot        (),
    .frm_phase0     (),
    .frm_phase1     (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_en        (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  // Clocks
  // Chain 7 shifts on ring_clk, a quarter period after the others.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Pattern bit k of a chain
  function automatic logic pattern_bit(int chain, int k);
    int unsigned word;
    word = (32'(k) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B);
    word = word ^ (word >> 15);
    word = word * 32'h2C1B_3C6D;
    return word[20];
  endfunction

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  // Shift one chain: compare at each falling edge, then apply the next bit
  task automatic shift_chain(int chain);
    for (int cycle = 0; cycle < length[chain] + PATTERN; cycle++) begin
      if (chain == 7)
        @(negedge ring_clk);
      else
        @(negedge clk);
      if (cycle >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== pattern_bit(chain, cycle - length[chain]))
          errors[chain]++;
      end
      scan_in[chain] = pattern_bit(chain, cycle);
    end
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Raw resets reach the flops in test mode, so they are released first
    #(3 * PERIOD_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(PERIOD_NS);

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    wait (finished == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d errors %0d",
               chain, length[chain], checked[chain], errors[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
