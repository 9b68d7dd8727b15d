// ============================================================================
// median_network.sv : median windows and filter of one colour
// ============================================================================

module median_network #(
  parameter int TAPS = 18
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       output_held,
  input  logic       slot,

  // Slot tags
  input  logic       median_top,
  input  logic       median_bottom,

  // Stored lines below, at and above the output line
  input  logic [9:0] backward_stage_1,
  input  logic [9:0] backward_stage_2,
  input  logic [9:0] backward_stage_3,
  input  logic [9:0] forward_stage_1,
  input  logic [9:0] forward_stage_2,
  input  logic [9:0] forward_stage_3,
  input  logic       backward_usable,
  input  logic       forward_usable,

  output logic [9:0] median
);

  localparam int BACKWARD = 0;
  localparam int FORWARD  = 1;

  // ==========================================================================
  // Stall register
  // ==========================================================================

  logic stall;
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= output_held;
  end

  assign advance = slot & ~stall;

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Element 3 * row + column, rows above to below, columns oldest to newest.
  // The line tags are taken one slot late, which only differs at the first
  // two columns of a line, and no output window uses those.
  logic                 window_clk;
  logic                 top_clamp;
  logic                 bottom_clamp;
  logic [1:0][2:0][9:0] stored;
  logic [1:0][2:0][9:0] incoming;
  logic [1:0][8:0][9:0] window;

  assign stored[BACKWARD] = {backward_stage_1, backward_stage_2, backward_stage_3};
  assign stored[FORWARD]  = {forward_stage_1, forward_stage_2, forward_stage_3};

  // Rows outside the stripe repeat the output line
  for (genvar d = 0; d < 2; d++) begin : g_incoming
    assign incoming[d][0] = top_clamp    ? stored[d][1] : stored[d][0];
    assign incoming[d][1] = stored[d][1];
    assign incoming[d][2] = bottom_clamp ? stored[d][1] : stored[d][2];
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    top_clamp    <= median_top;
    bottom_clamp <= median_bottom;
    for (int d = 0; d < 2; d++) begin
      for (int r = 0; r < 3; r++) begin
        window[d][3*r]   <= window[d][3*r+1];
        window[d][3*r+1] <= window[d][3*r+2];
        window[d][3*r+2] <= incoming[d][r];
      end
    end
  end

  // ==========================================================================
  // Filter
  // ==========================================================================

  logic [9:0] filtered;

  median_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .test_enable     (test_enable),
    .backward_window (window[BACKWARD]),
    .forward_window  (window[FORWARD]),
    .backward_usable (backward_usable),
    .forward_usable  (forward_usable),
    .median          (filtered)
  );

  // Result register at the channel towards the output stage
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    median <= filtered;

endmodule
