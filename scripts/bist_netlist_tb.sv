// -----------------------------------------------------------------------------
// bist_netlist_tb.sv  Memory test on the netlist, with a planted fault
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module bist_netlist_tb;

  // The faster grade's clock, 125 MHz
  localparam real PERIOD_NS      = 8.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  TEST_LIMIT     = 400000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        bist_en = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Planted fault
  // Bit 5 of the read data of lane 0's first trace macro sticks at 0, which
  // BIST_MAP bit 0 must report.
  initial
    if ($test$plusargs("fault"))
      force dut.\g_lane[0].u_trace_buf/g_macro[0].u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;

  // Ring output bytes
  logic [7:0] reply [4];
  int         reply_bytes = 0;

  always @(posedge ring_clk)
    if (ring_out_valid && reply_bytes < 4) begin
      reply[reply_bytes] = ring_out_data;
      reply_bytes++;
    end

  // Register read over the ring, four bytes on consecutive cycles
  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] frame [4];
    frame = '{8'h00, {1'b0, address}, 8'h00, 8'h00};
    reply_bytes = 0;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    if (reply_bytes != 4)
      $fatal(1, "ring read of %02h not forwarded", address);
    value = {reply[2], reply[3]};
  endtask

  longint      cycles = 0;
  logic        done_fell = 1'b0;
  logic [15:0] bist_map;
  logic [15:0] status;

  initial begin
    // Resets, asserted by an edge
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8)
      @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (1000)
      @(negedge clk);

    // Entry, start and end of the test
    bist_en = 1'b1;
    repeat (2000)
      @(negedge clk);
    bist_start = 1'b1;
    repeat (6)
      @(negedge clk);
    bist_start = 1'b0;
    repeat (8)
      @(negedge clk);
    done_fell = (bist_done == 1'b0);
    while (bist_done != 1'b1 && cycles < TEST_LIMIT) begin
      @(negedge clk);
      cycles++;
    end

    // Status crosses to the ring domain
    repeat (100)
      @(negedge ring_clk);
    ring_read(7'h15, bist_map);
    ring_read(7'h10, status);
    $display("BIST done_fell %0d done %0d fail %0d cycles %0d map %04h status %04h",
             done_fell, bist_done, bist_fail, cycles, bist_map, status);
    $finish;
  end

endmodule
