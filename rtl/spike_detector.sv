// ============================================================================
// spike_detector.sv : rank-order test of each pixel against six references
// ============================================================================

module spike_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [29:0] current,
  input  logic [29:0] backward_above,
  input  logic [29:0] backward_centre,
  input  logic [29:0] backward_below,
  input  logic [29:0] forward_above,
  input  logic [29:0] forward_centre,
  input  logic [29:0] forward_below,
  input  logic [9:0]  threshold_1,
  input  logic [9:0]  threshold_2,
  input  logic [9:0]  threshold_3,
  output logic        flag
);

  // rst_n is left unconnected because every register is written before its
  // value is used.

  // ==========================================================================
  // Stage 1 : differences to the references
  // ==========================================================================

  logic [2:0][5:0][10:0] difference;

  for (genvar c = 0; c < 3; c++) begin : g_colour

    // Samples
    logic [9:0]      centre;
    logic [5:0][9:0] reference;

    assign centre       = current[10*c +: 10];
    assign reference[0] = backward_above[10*c +: 10];
    assign reference[1] = backward_centre[10*c +: 10];
    assign reference[2] = backward_below[10*c +: 10];
    assign reference[3] = forward_above[10*c +: 10];
    assign reference[4] = forward_centre[10*c +: 10];
    assign reference[5] = forward_below[10*c +: 10];

    // Differences C - p
    for (genvar m = 0; m < 6; m++) begin : g_reference
      assign difference[c][m] = {1'b0, centre} - {1'b0, reference[m]};
    end

  end

  // Stage 1 registers
  logic                  bank_clk;
  logic [2:0][5:0][10:0] difference_q;
  logic [2:0][9:0]       threshold_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    difference_q   <= difference;
    threshold_q[0] <= threshold_1;
    threshold_q[1] <= threshold_2;
    threshold_q[2] <= threshold_3;
  end

  // ==========================================================================
  // Stage 2 : rank-order tests per colour
  // ==========================================================================

  // Each order statistic is tested by a count. The k-th smallest reference
  // lies more than T below C exactly when at least k references do, and the
  // k-th largest lies more than T above C exactly when at least k do. A bright
  // result puts C above the middle pair of references and a dark result below
  // it, so the middle pair comparison that picks the direction is not built.

  // Negative differences are inverted rather than negated, which leaves their
  // magnitude one short, so the dark tests use at least T.

  // References needed for T1, T2 and T3
  localparam logic [2:0][2:0] NEEDED = {3'd4, 3'd5, 3'd6};

  logic [2:0][5:0]      at_or_below;
  logic [2:0][5:0][9:0] magnitude;
  logic [2:0][2:0][5:0] bright;
  logic [2:0][2:0][5:0] dark;
  logic [2:0]           colour_flag;
  logic [2:0]           colour_flag_q;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      colour_flag[c] = 1'b0;

      // Sign and magnitude
      for (int m = 0; m < 6; m++) begin
        at_or_below[c][m] = ~difference_q[c][m][10];
        magnitude[c][m]   = difference_q[c][m][9:0] ^ {10{difference_q[c][m][10]}};
      end

      // Bright and dark counts
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < 6; m++) begin
          bright[c][k][m] = at_or_below[c][m] && magnitude[c][m] > threshold_q[k];
          dark[c][k][m]   = !at_or_below[c][m] && magnitude[c][m] >= threshold_q[k];
        end
        if ($countones(bright[c][k]) >= NEEDED[k] || $countones(dark[c][k]) >= NEEDED[k]) begin
          colour_flag[c] = 1'b1;
        end
      end
    end
  end

  // Stage 2 registers
  always_ff @(posedge bank_clk) begin
    colour_flag_q <= colour_flag;
  end

  // ==========================================================================
  // Stage 3 : pixel flag
  // ==========================================================================

  logic flag_q;

  always_ff @(posedge bank_clk) begin
    flag_q <= |colour_flag_q;
  end

  assign flag = flag_q;

endmodule
