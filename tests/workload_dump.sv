// ============================================================================
// workload_dump.sv : dump of the bench's workload for power
// ============================================================================

`timescale 1ns/10ps

module workload_dump;

  // Cycles 30,000 to 32,000 of the workload lie in its second frame, the
  // first with 5x5 dilation, at one pixel per cycle. A longer window grows
  // the dump by about half a gigabyte per thousand cycles.
  localparam realtime CORE_PERIOD = 8.695;
  localparam int      START_CYCLE = 30_000;
  localparam int      CYCLES      = 2_000;

  string dump_file;
  int    window_file;

  // The dump runs on to the end of the bench, so the window goes beside it
  // in nanoseconds for the reader to cut.
  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "workload.vcd";
    #(START_CYCLE * CORE_PERIOD);
    $dumpfile(dump_file);
    $dumpvars(0, knapweed_dsr_tb.dut);
    #(CYCLES * CORE_PERIOD);
    $dumpoff;
    $dumpflush;
    window_file = $fopen({dump_file, ".window"}, "w");
    $fdisplay(window_file, "%0.3f %0.3f", START_CYCLE * CORE_PERIOD, (START_CYCLE + CYCLES) * CORE_PERIOD);
    $fclose(window_file);
    $display("workload-dump: %0d core cycles dumped to %s from %0.1f ns to %0.1f ns", CYCLES, dump_file,
             START_CYCLE * CORE_PERIOD, (START_CYCLE + CYCLES) * CORE_PERIOD);
  end

endmodule

bind knapweed_dsr_tb workload_dump u_workload_dump ();
