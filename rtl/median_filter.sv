// ============================================================================
// median_filter.sv : per-colour median of the compensated windows
// ============================================================================

module median_filter #(
  parameter int TAPS = 18
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic            test_enable,
  input  logic [8:0][9:0] backward_window,
  input  logic [8:0][9:0] forward_window,
  input  logic            backward_usable,
  input  logic            forward_usable,
  output logic [9:0]      median
);

  // ==========================================================================
  // Taps
  // ==========================================================================

  localparam int         K          = TAPS / 2;
  localparam int         MIDDLE     = (K - 1) / 2;
  localparam int         COUNT_BITS = $clog2(K + 1);
  localparam int         RANK_BITS  = $clog2(TAPS);
  localparam logic [8:0] TAP_MASK   = (TAPS == 18) ? 9'b111_111_111 :
                                      (TAPS == 14) ? 9'b110_111_011 :
                                                     9'b010_111_010;

  // Tap set check
  if (TAPS != 18 && TAPS != 14 && TAPS != 10) begin : g_taps_check
    $error("median_filter: TAPS must be 18, 14 or 10");
  end

  // Window element of a tap
  function automatic int tap_element(int tap);
    int found;
    found = 0;
    for (int element = 0; element < 9; element++) begin
      if (TAP_MASK[element]) begin
        if (found == tap) begin
          return element;
        end
        found++;
      end
    end
    return 0;
  endfunction

  // rst_n is left unconnected because every register is written before its
  // value is used.

  // ==========================================================================
  // Stage 1 : pairwise order and rank counts
  // ==========================================================================

  // Sample gathering
  logic [TAPS-1:0][9:0] sample;

  for (genvar t = 0; t < K; t++) begin : g_gather
    assign sample[t]     = backward_window[tap_element(t)];
    assign sample[K + t] = forward_window[tap_element(t)];
  end

  // Pairwise order
  // below[a][b] is set when sample a sorts before sample b. Equal samples sort
  // by index, so the ranks of one window, and of both, are permutations.
  logic [TAPS-1:0][TAPS-1:0] below;

  always_comb begin
    below = '0;
    for (int a = 0; a < TAPS; a++) begin
      for (int b = a + 1; b < TAPS; b++) begin
        below[a][b] = sample[a] <= sample[b];
        below[b][a] = ~below[a][b];
      end
    end
  end

  // Rank counts
  // The window and cross counts are added in stage 2, which keeps stage 1 to
  // one comparison and one count.
  logic [TAPS-1:0][COUNT_BITS-1:0] window_rank;
  logic [TAPS-1:0][COUNT_BITS-1:0] cross_rank;

  always_comb begin
    for (int a = 0; a < TAPS; a++) begin
      window_rank[a] = '0;
      cross_rank[a]  = '0;
      for (int b = 0; b < TAPS; b++) begin
        if (b != a && (b < K) == (a < K)) begin
          window_rank[a] = window_rank[a] + COUNT_BITS'(below[b][a]);
        end
        if ((b < K) != (a < K)) begin
          cross_rank[a] = cross_rank[a] + COUNT_BITS'(below[b][a]);
        end
      end
    end
  end

  // Stage 1 registers
  logic                            rank_clk;
  logic [TAPS-1:0][9:0]            sample_q;
  logic [TAPS-1:0][COUNT_BITS-1:0] window_rank_q;
  logic [TAPS-1:0][COUNT_BITS-1:0] cross_rank_q;
  logic                            backward_usable_q;
  logic                            forward_usable_q;

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    sample_q          <= sample;
    window_rank_q     <= window_rank;
    cross_rank_q      <= cross_rank;
    backward_usable_q <= backward_usable;
    forward_usable_q  <= forward_usable;
  end

  // ==========================================================================
  // Stage 2 : rank selection
  // ==========================================================================

  // Selection by rank
  // With one window usable both selections take its middle sample, so the
  // mean in stage 3 returns that sample unchanged.
  logic [TAPS-1:0][RANK_BITS-1:0] total_rank;
  logic [TAPS-1:0]                own_usable;
  logic [TAPS-1:0]                select_lower;
  logic [TAPS-1:0]                select_upper;

  always_comb begin
    for (int a = 0; a < TAPS; a++) begin
      total_rank[a] = RANK_BITS'(window_rank_q[a]) + RANK_BITS'(cross_rank_q[a]);
      own_usable[a] = (a < K) ? backward_usable_q : forward_usable_q;
      if (backward_usable_q && forward_usable_q) begin
        select_lower[a] = total_rank[a] == RANK_BITS'(K - 1);
        select_upper[a] = total_rank[a] == RANK_BITS'(K);
      end else begin
        select_lower[a] = own_usable[a] && window_rank_q[a] == COUNT_BITS'(MIDDLE);
        select_upper[a] = select_lower[a];
      end
    end
  end

  // Selected pair
  logic [9:0] lower;
  logic [9:0] upper;

  always_comb begin
    lower = '0;
    upper = '0;
    for (int a = 0; a < TAPS; a++) begin
      lower = lower | (sample_q[a] & {10{select_lower[a]}});
      upper = upper | (sample_q[a] & {10{select_upper[a]}});
    end
  end

  // ==========================================================================
  // Stages 3 and 4 : mean and output
  // ==========================================================================

  // Mean
  logic [9:0]  lower_q;
  logic [9:0]  upper_q;
  logic [10:0] pair_sum;

  assign pair_sum = {1'b0, lower_q} + {1'b0, upper_q};

  // Result registers
  // The output register only delays the mean. It keeps the fixed latency of
  // four advances and drives the long route to the output stage.
  logic       result_clk;
  logic [9:0] mean_q;
  logic [9:0] median_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    lower_q  <= lower;
    upper_q  <= upper;
    mean_q   <= pair_sum[10:1];
    median_q <= mean_q;
  end

  assign median = median_q;

endmodule
