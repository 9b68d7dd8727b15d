// ============================================================================
// flag_dilation.sv : 3x3 or 5x5 dilation of the pixel flags
// ============================================================================

module flag_dilation (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       advance,
  input  logic       window_large,

  // Slot tag
  input  logic [5:1] row_valid,

  // Flags of one column
  input  logic       flag,
  input  logic [1:0] stage_1_flags,
  input  logic [1:0] stage_2_flags,

  output logic       dilated
);

  // ==========================================================================
  // Row tags
  // ==========================================================================

  // Slots from the join to the detector flag of the same column
  localparam int FLAG_DELAY = 4;

  logic                        tag_clk;
  logic [FLAG_DELAY-1:0][5:1] row_tag;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    row_tag[0] <= row_valid;
    for (int k = 1; k < FLAG_DELAY; k++)
      row_tag[k] <= row_tag[k-1];
  end

  // ==========================================================================
  // Column
  // ==========================================================================

  // Flags of the five lines above the live line, newest first. Lines outside
  // the stripe read as zero.
  logic [5:1] row_flag;
  logic       column_small;
  logic       column_large;

  assign row_flag[1] = flag             & row_tag[FLAG_DELAY-1][1];
  assign row_flag[2] = stage_1_flags[0] & row_tag[FLAG_DELAY-1][2];
  assign row_flag[3] = stage_1_flags[1] & row_tag[FLAG_DELAY-1][3];
  assign row_flag[4] = stage_2_flags[0] & row_tag[FLAG_DELAY-1][4];
  assign row_flag[5] = stage_2_flags[1] & row_tag[FLAG_DELAY-1][5];

  assign column_small = |row_flag[4:2];
  assign column_large = |row_flag;

  // ==========================================================================
  // Row
  // ==========================================================================

  // The 3x3 window is centred two columns back and needs no part of the
  // newest column, so its shift register starts one column later.
  logic       window_clk;
  logic [3:1] small_history;
  logic [4:1] large_history;
  logic       dilated_next;

  assign dilated_next = window_large ? (column_large | |large_history) : |small_history;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    small_history <= {small_history[2:1], column_small};
    large_history <= {large_history[3:1], column_large};
    dilated       <= dilated_next;
  end

endmodule
