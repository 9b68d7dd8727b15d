// ============================================================================
// scan_clock_select.sv : group and fabric clocks for each mode
// ============================================================================

module scan_clock_select (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic [3:0] scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk,
  output logic       fabric_group_clk
);

  logic [3:1] test_clk;

  // Shift or capture clock
  // Capture takes every group from scan_clk[0], so group 0 needs no mux here.
  for (genvar group = 1; group < 4; group++) begin : g_test
    clock_mux u_shift (
      .clk0    (scan_clk[0]),
      .clk1    (scan_clk[group]),
      .select  (scan_en),
      .clk_out (test_clk[group])
    );
  end

  // Functional or test clock
  clock_mux u_group_0 (
    .clk0    (core_clk),
    .clk1    (scan_clk[0]),
    .select  (scan_mode),
    .clk_out (group_clk[0])
  );

  for (genvar group = 1; group < 4; group++) begin : g_group
    clock_mux u_mode (
      .clk0    (core_clk),
      .clk1    (test_clk[group]),
      .select  (scan_mode),
      .clk_out (group_clk[group])
    );
  end

  // Fabric clock
  clock_mux u_fabric (
    .clk0    (fabric_clk),
    .clk1    (scan_clk[0]),
    .select  (scan_mode),
    .clk_out (fabric_group_clk)
  );

endmodule
