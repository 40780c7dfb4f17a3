// -----------------------------------------------------------------------------
// x_check_tb.sv  Four-state check of the control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module x_check_tb;

  localparam int BEATS = 4096;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        dmd_valid = 1'b0;
  logic        dmd_sot = 1'b0;
  logic [15:0] dmd_phase0 = '0;
  logic [15:0] dmd_phase1 = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        frm_valid;
  logic        frm_sot;
  logic [15:0] frm_phase0;
  logic [15:0] frm_phase1;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  cmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dmd_valid      (dmd_valid),
    .dmd_sot        (dmd_sot),
    .dmd_phase0     (dmd_phase0),
    .dmd_phase1     (dmd_phase1),
    .frm_valid      (frm_valid),
    .frm_sot        (frm_sot),
    .frm_phase0     (frm_phase0),
    .frm_phase1     (frm_phase1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .bist_en        (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  always #4.1665 clk = ~clk;

  initial begin
    #3.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Outputs are sampled between edges. Checks start once both resets have
  // been held for four cycles of their clock.
  logic armed = 1'b0;
  int   unknown = 0;
  int   unknown_data = 0;
  int   beats_out = 0;
  int   ring_bytes_out = 0;

  always @(negedge clk)
    if (armed) begin
      // Icarus gives $isunknown of a concatenation wrongly, so the reduction
      // XOR is compared with x instead
      if ((^{frm_valid, frm_sot, bist_done, bist_fail, scan_out}) === 1'bx) begin
        if (unknown < 5)
          $display("X_CHECK unknown at %0t: frm_valid %b frm_sot %b bist_done %b bist_fail %b scan_out %b",
                   $time, frm_valid, frm_sot, bist_done, bist_fail, scan_out);
        unknown++;
      end
      if (frm_valid === 1'b1) begin
        beats_out++;
        if ((^{frm_phase0, frm_phase1}) === 1'bx)
          unknown_data++;
      end
    end

  always @(negedge ring_clk)
    if (armed) begin
      if ((^ring_out_valid) === 1'bx) begin
        if (unknown < 5)
          $display("X_CHECK unknown at %0t: ring_out_valid %b", $time, ring_out_valid);
        unknown++;
      end
      if (ring_out_valid === 1'b1)
        ring_bytes_out++;
    end

  // Ring read of the identifier, four bytes on consecutive ring_clk cycles
  task automatic ring_read_id();
    logic [7:0] frame [4];
    frame = '{8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4)
      @(negedge ring_clk);
  endtask

  // Both resets are asserted by an edge, since the synchronizers assert
  // asynchronously
  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    armed = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (2)
      @(negedge ring_clk);
    ring_read_id();
    repeat (1000)
      @(negedge clk);

    // One full trace
    for (int k = 0; k < BEATS; k++) begin
      @(negedge clk);
      dmd_valid = 1'b1;
      dmd_sot = (k == 0);
      dmd_phase0 = 16'(k * 7);
      dmd_phase1 = 16'(k * 3 + 100);
    end
    @(negedge clk);
    dmd_valid = 1'b0;
    dmd_sot = 1'b0;
    repeat (BEATS + 1000)
      @(negedge clk);

    $display("X_CHECK unknown %0d unknown_data %0d beats_out %0d ring_bytes_out %0d",
             unknown, unknown_data, beats_out, ring_bytes_out);
    $finish;
  end

endmodule
