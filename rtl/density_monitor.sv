// ============================================================================
// density_monitor.sv : flag density, window choice and frame status
// ============================================================================

module density_monitor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  advance,

  // Active configuration
  input  logic [1:0]            window_mode,
  input  logic [6:0]            density_pct,

  // Slot tag and events
  input  logic                  density_valid,
  input  logic                  flag,
  input  logic                  replaced,
  input  logic                  frame_start,
  input  logic                  frame_end,
  input  logic                  framing_error,

  output logic                  window_large,
  output knapweed_pkg::status_t status,
  output logic                  status_send
);

  // ==========================================================================
  // Window size
  // ==========================================================================

  logic automatic_large;

  // Modes 0 and 3 are automatic, 1 forces 3x3 and 2 forces 5x5
  assign window_large = (window_mode == 2'd2) | ((window_mode[0] == window_mode[1]) & automatic_large);

  // ==========================================================================
  // Density tags
  // ==========================================================================

  // Slots from the join to the detector flag of the same column
  localparam int FLAG_DELAY = 4;

  logic [FLAG_DELAY-1:0] density_tag;
  logic                  counted;

  // A framing error drops the tags of the abandoned stripe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      density_tag <= '0;
    else if (framing_error)
      density_tag <= '0;
    else if (advance)
      density_tag <= {density_tag[FLAG_DELAY-2:0], density_valid};
  end

  assign counted = advance & density_tag[FLAG_DELAY-1];

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The events arrive late in the cycle, so the counters take them one cycle
  // later. The frame end waits one more cycle, until the last replaced
  // pixel of the frame has been counted.
  logic counted_event;
  logic flag_event;
  logic replaced_event;
  logic start_event;
  logic error_event;
  logic end_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_event  <= 1'b0;
      flag_event     <= 1'b0;
      replaced_event <= 1'b0;
      start_event    <= 1'b0;
      error_event    <= 1'b0;
      end_event      <= 1'b0;
    end
    else begin
      counted_event  <= counted;
      flag_event     <= flag;
      replaced_event <= replaced;
      start_event    <= frame_start;
      error_event    <= framing_error;
      end_event      <= frame_end;
    end
  end

  // ==========================================================================
  // Frame counters
  // ==========================================================================

  // The balance adds 100 - DENSITY_PCT for each flagged inner pixel and
  // subtracts DENSITY_PCT for each other one, so it ends the frame at
  // 100 * flagged - DENSITY_PCT * inner without a multiplier. Its upper part
  // takes the carry of the lower part one cycle later to keep each adder
  // short, and settles long before the frame end reads it.
  logic               count_enable;
  logic               count_clk;
  logic [21:0]        flag_count;
  logic [21:0]        replaced_count;
  logic [16:0]        balance_low;
  logic signed [15:0] balance_high;
  logic signed [1:0]  balance_carry;
  logic [7:0]         balance_step;
  logic [17:0]        balance_sum;

  assign count_enable = start_event | counted_event | replaced_event | (balance_carry != 2'sd0);
  assign balance_step = (flag_event ? 8'd100 : 8'd0) - {1'b0, density_pct};
  assign balance_sum  = {1'b0, balance_low} + {1'b0, {9{balance_step[7]}}, balance_step};

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Cleared at each frame start, so they need no reset
  always_ff @(posedge count_clk) begin
    if (start_event) begin
      flag_count     <= 22'd0;
      replaced_count <= 22'd0;
      balance_low    <= 17'd0;
      balance_high   <= 16'sd0;
      balance_carry  <= 2'sd0;
    end
    else begin
      balance_high <= balance_high + 16'(balance_carry);
      if (counted_event) begin
        flag_count    <= flag_count + 22'(flag_event);
        balance_low   <= balance_sum[16:0];
        balance_carry <= 2'({1'b0, balance_sum[17]} - {1'b0, balance_step[7]});
      end
      else begin
        balance_carry <= 2'sd0;
      end
      if (replaced_event)
        replaced_count <= replaced_count + 22'd1;
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  // The status is offered for transfer one cycle after it is taken.
  logic        frame_done;
  logic [15:0] frame_count;
  logic [15:0] error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done  <= 1'b0;
      status_send <= 1'b0;
    end
    else begin
      frame_done  <= end_event;
      status_send <= frame_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_count <= 16'd0;
    else if (error_event)
      error_count <= error_count + 16'd1;
  end

  logic        status_clk;
  logic [21:0] last_flag_count;
  logic [21:0] last_replaced_count;
  logic        last_window_large;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (frame_done),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count     <= 16'd0;
      automatic_large <= 1'b0;
    end
    else if (frame_done) begin
      frame_count     <= frame_count + 16'd1;
      automatic_large <= ~balance_high[15];
    end
  end

  // Sent only after a frame end has loaded them
  always_ff @(posedge status_clk) begin
    last_flag_count     <= flag_count;
    last_replaced_count <= replaced_count;
  end

  // Taken at the last slot, before the next frame can load its configuration
  always_ff @(posedge clk) begin
    if (frame_end)
      last_window_large <= window_large;
  end

  assign status.frame_count    = frame_count;
  assign status.flag_count     = last_flag_count;
  assign status.replaced_count = last_replaced_count;
  assign status.error_count    = error_count;
  assign status.window_used    = last_window_large;
  assign status.window_next    = automatic_large;

endmodule
