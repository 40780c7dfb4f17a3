// -----------------------------------------------------------------------------
// power_activity_tb.sv  Bench run that dumps the netlist's activity
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module power_activity_tb;

  localparam int SLOT_CYCLES = 4096 + 560;

  cmc_tb bench ();

  // Window of each run, in clk cycles from its reference event
  //   idle      4,000 cycles from 1,000 cycles after the main reset ends
  //   quarter   four trace slots from the first start-of-trace
  //   workload  three trace slots from the second start-of-trace
  string  test_name;
  string  saif_file;
  string  edge_name;
  longint window_cycles = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("saif=%s", saif_file) || !$value$plusargs("edge=%s", edge_name))
      $fatal(1, "+saif=FILE and +edge=start|end are needed");
    case (test_name)
      "idle":     window_cycles = 4000;
      "quarter":  window_cycles = 4 * SLOT_CYCLES;
      "workload": window_cycles = 3 * SLOT_CYCLES;
      default:    $fatal(1, "no window for test %s", test_name);
    endcase
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // Window edges
  // The dump counts from time zero, so the window is taken as the difference
  // of two runs that stop at its start and at its end.
  longint cycle = 0;
  longint reset_end = -1;
  longint start_cycle = -1;
  int     sots = 0;
  bit     stopped = 1'b0;

  always @(posedge bench.clk) begin
    cycle++;
    if (reset_end < 0 && bench.rst_n)
      reset_end = cycle;
    if (bench.dmd_valid && bench.dmd_sot) begin
      sots++;
      if (start_cycle < 0 && ((test_name == "quarter" && sots == 1) || (test_name == "workload" && sots == 2)))
        start_cycle = cycle;
    end
    if (start_cycle < 0 && test_name == "idle" && reset_end >= 0 && cycle == reset_end + 1000)
      start_cycle = cycle;
    if (start_cycle >= 0 && cycle == start_cycle + (edge_name == "end" ? window_cycles : 0)) begin
      $display("WINDOW %s %s cycle %0d at %0.3f ns", test_name, edge_name, cycle, $realtime);
      stopped = 1'b1;
      $finish;
    end
  end

  final
    if (!stopped)
      $display("WINDOW %s %s not reached", test_name, edge_name);

endmodule
