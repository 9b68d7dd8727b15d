// ============================================================================
// workload_dump.sv : dump of the bench's workload for power
// ============================================================================

`timescale 1ns/10ps

module workload_dump;

  // Cycles 30,000 to 32,000 of the workload lie in its second frame, the
  // first with 5x5 dilation, at one pixel per cycle. A longer window grows
  // the dump by about half a gigabyte per thousand cycles.
  localparam int START_CYCLE = 30_000;
  localparam int CYCLES      = 2_000;

  string dump_file;
  int    window_file;
  real   core_period_ns;

  // The window is counted in cycles of the bench's core period, which both
  // read from +period_ns with the same default, so that the dump covers the
  // same cycles in either speed grade. The dump runs on to the end of the
  // bench, so the window goes beside it in nanoseconds for the reader to cut.
  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "workload.vcd";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    #(START_CYCLE * core_period_ns);
    $dumpfile(dump_file);
    $dumpvars(0, knapweed_dsr_tb.dut);
    #(CYCLES * core_period_ns);
    $dumpoff;
    $dumpflush;
    window_file = $fopen({dump_file, ".window"}, "w");
    $fdisplay(window_file, "%0.3f %0.3f", START_CYCLE * core_period_ns, (START_CYCLE + CYCLES) * core_period_ns);
    $fclose(window_file);
    $display("workload-dump: %0d core cycles dumped to %s from %0.1f ns to %0.1f ns", CYCLES, dump_file,
             START_CYCLE * core_period_ns, (START_CYCLE + CYCLES) * core_period_ns);
  end

endmodule

bind knapweed_dsr_tb workload_dump u_workload_dump ();
