// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic released_n;

  // Release synchronizer
  sync_cell u_release (
    .clk   (clk),
    .rst_n (reset_in_n),
    .d     (1'b1),
    .q     (released_n)
  );

  // Bypass the synchronizer in scan mode to avoid resetting the domain while
  // shifting. A kit mux cell keeps synthesis from building it of gates that
  // could glitch on the reset net.
  clock_mux u_bypass (
    .clk0    (released_n),
    .clk1    (reset_in_n),
    .select  (scan_mode),
    .clk_out (reset_out_n)
  );

endmodule
