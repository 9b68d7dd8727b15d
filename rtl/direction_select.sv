// ============================================================================
// direction_select.sv : usable compensation directions of each pixel
// ============================================================================

module direction_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       output_held,
  input  logic       slot,
  input  logic [1:0] reliable_min,

  // Centre line codes, one column ahead of the window
  input  logic [1:0] backward_code,
  input  logic [1:0] forward_code,

  output logic       backward_usable,
  output logic       forward_usable,
  output logic       replace_allowed
);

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
  // Usable directions
  // ==========================================================================

  // Median latency plus the register beyond the median result
  localparam int ALLOWED_DELAY = 5;

  logic                     direction_clk;
  logic                     backward_next;
  logic                     forward_next;
  logic [ALLOWED_DELAY-1:0] allowed;

  clock_gate u_direction_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (direction_clk)
  );

  // The usable bits line up with the centre column of the median windows
  always_ff @(posedge direction_clk) begin
    backward_next   <= (backward_code >= reliable_min);
    forward_next    <= (forward_code >= reliable_min);
    backward_usable <= backward_next;
    forward_usable  <= forward_next;
    allowed         <= {allowed[ALLOWED_DELAY-2:0], backward_usable | forward_usable};
  end

  assign replace_allowed = allowed[ALLOWED_DELAY-1];

endmodule
