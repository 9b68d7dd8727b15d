// ============================================================================
// stripe_sequencer.sv : stripe position, flush slots and frame control
// ============================================================================

module stripe_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  output_held,

  // Configuration
  input  knapweed_pkg::config_t pending_config,
  input  logic                  pending_valid,
  output knapweed_pkg::config_t active_config,

  // Ingress
  input  logic                  join_ready,
  input  logic                  marker_mismatch,
  output logic [1:0]            beats_left,
  output logic                  resync,
  output logic                  join_pop,
  output logic [1:0]            expected_tuser,
  output logic                  expected_tlast,

  // Slots
  output logic                  slot,
  output logic                  advance,
  output logic [8:0]            column,
  output logic [9:0]            width,

  // Slot tags
  output logic                  detector_top,
  output logic                  detector_bottom,
  output logic                  median_top,
  output logic                  median_bottom,
  output logic [5:1]            row_valid,
  output logic                  density_valid,
  output logic                  output_valid,
  output logic                  output_stripe_first,
  output logic                  output_frame_first,
  output logic                  output_last,

  // Events
  output logic                  frame_start,
  output logic                  frame_end,
  output logic                  framing_error
);

  // Slots after the last flush line that carry the final pixels of a stripe
  // from the join to the output buffer.
  localparam logic [8:0] DRAIN_SLOTS = 9'd4;

  typedef enum logic [1:0] {
    WAIT_CONFIG = 2'd0,
    RESYNC      = 2'd1,
    INPUT       = 2'd2,
    FLUSH       = 2'd3
  } phase_t;

  phase_t      phase;
  logic        stall;
  logic [12:0] line;
  logic [3:0]  stripe;
  logic        stripe_first;
  logic [8:0]  last_column;

  // ==========================================================================
  // Stall and slot
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= output_held;
  end

  // The slot goes to every region, where the local stall register gates it
  logic accepting;

  assign accepting     = (phase == INPUT) | (phase == RESYNC);
  assign slot          = (accepting & join_ready) | (phase == FLUSH);
  assign advance       = slot & ~stall;
  assign join_pop      = advance & accepting;
  assign framing_error = join_pop & marker_mismatch;

  assign resync = (phase == RESYNC);

  // ==========================================================================
  // Position decode
  // ==========================================================================

  logic [12:0] lines;
  logic        frame_first;
  logic        column_last;
  logic        input_line_last;
  logic        drain_done;
  logic        stripe_last;
  logic        stripe_end;

  assign lines           = {1'b0, active_config.stripe_lines};
  assign frame_first     = stripe_first & (stripe == 4'd0);
  assign column_last     = (column == last_column);
  assign input_line_last = (line == lines - 13'd1);
  assign drain_done      = (line == lines + 13'd3) & (column == DRAIN_SLOTS - 9'd1);
  assign stripe_last     = (stripe == active_config.stripes - 4'd1);
  assign stripe_end      = advance & (phase == FLUSH) & drain_done;

  assign expected_tuser = {frame_first, stripe_first};
  assign expected_tlast = column_last;

  assign frame_start = join_pop & frame_first;
  assign frame_end   = stripe_end & stripe_last;

  // ==========================================================================
  // Input acceptance
  // ==========================================================================

  // Beats that the join has still to take from the stripe after this cycle,
  // counted up to 2, and 0 in the flush and before the first configuration.
  // Once every stream holds that many, the ingress stops all three until the
  // flush is over, so every stripe is accepted at one beat per cycle.
  logic last_beat;
  logic second_last_beat;

  assign last_beat        = input_line_last & column_last;
  assign second_last_beat = input_line_last & ({1'b0, column} + 10'd1 == {1'b0, last_column});

  always_comb begin
    case (phase)
      RESYNC: begin
        beats_left = 2'd2;
      end
      INPUT: begin
        if (framing_error)
          beats_left = 2'd2;
        else if (last_beat)
          beats_left = join_pop ? 2'd0 : 2'd1;
        else if (second_last_beat)
          beats_left = join_pop ? 2'd1 : 2'd2;
        else
          beats_left = 2'd2;
      end
      FLUSH: begin
        beats_left = stripe_end ? 2'd2 : 2'd0;
      end
      default: begin
        beats_left = 2'd0;
      end
    endcase
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= WAIT_CONFIG;
    else begin
      case (phase)
        WAIT_CONFIG: begin
          if (pending_valid)
            phase <= RESYNC;
        end
        RESYNC: begin
          if (join_pop & ~marker_mismatch)
            phase <= INPUT;
        end
        INPUT: begin
          if (framing_error)
            phase <= RESYNC;
          else if (advance & column_last & input_line_last)
            phase <= FLUSH;
        end
        FLUSH: begin
          if (stripe_end)
            phase <= INPUT;
        end
        default: phase <= WAIT_CONFIG;
      endcase
    end
  end

  // ==========================================================================
  // Position counters
  // ==========================================================================

  // The counters run on through the flush lines and the drain slots. Like
  // every register with a reset they use an enable, not a clock gate, so
  // that a reset held from power-up also takes effect in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= 9'd0;
      line         <= 13'd0;
      stripe       <= 4'd0;
      stripe_first <= 1'b1;
    end
    else if (framing_error | stripe_end) begin
      column       <= 9'd0;
      line         <= 13'd0;
      stripe       <= (framing_error | stripe_last) ? 4'd0 : stripe + 4'd1;
      stripe_first <= 1'b1;
    end
    else if (advance & column_last) begin
      column       <= 9'd0;
      line         <= line + 13'd1;
      stripe_first <= 1'b0;
    end
    else if (advance) begin
      column       <= column + 9'd1;
      stripe_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Stripe width and active configuration
  // ==========================================================================

  logic       stripe_load;
  logic       config_clk;
  logic [3:0] stripes_next;
  logic [9:0] stripe_width_next;
  logic [9:0] last_width_next;
  logic [9:0] width_next;

  // A frame takes its geometry from the pending copy at its first beat.
  assign stripe_load       = join_pop & stripe_first;
  assign stripes_next      = frame_first ? pending_config.stripes      : active_config.stripes;
  assign stripe_width_next = frame_first ? pending_config.stripe_width : active_config.stripe_width;
  assign last_width_next   = frame_first ? pending_config.last_width   : active_config.last_width;
  assign width_next        = (stripe == stripes_next - 4'd1) ? last_width_next : stripe_width_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width       <= 10'd512;
      last_column <= 9'd511;
    end
    else if (stripe_load) begin
      width       <= width_next;
      last_column <= 9'(width_next - 10'd1);
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // No reset, because each frame loads the set before any slot depends on it.
  always_ff @(posedge config_clk)
    active_config <= pending_config;

  // ==========================================================================
  // Slot tags
  // ==========================================================================

  // Row k above the live line is inside the stripe
  for (genvar k = 1; k <= 5; k++) begin : g_row
    assign row_valid[k] = (line >= 13'(k)) & (line < lines + 13'(k));
  end

  logic [9:0] column_wide;
  logic [9:0] last_column_wide;

  assign column_wide      = {1'b0, column};
  assign last_column_wide = {1'b0, last_column};

  assign detector_top    = (line == 13'd1);
  assign detector_bottom = (line == lines);
  assign median_top      = (line == 13'd3);
  assign median_bottom   = (line == lines + 13'd2);

  // Inner columns 3 to w-4 of the detector line
  assign density_valid = row_valid[1] & (column >= 9'd3) & (column_wide + 10'd3 <= last_column_wide);

  // Output pixel (column - 2, line - 3)
  assign output_valid        = row_valid[3] & (column >= 9'd5) & (column < last_column);
  assign output_stripe_first = (line == 13'd3) & (column == 9'd5);
  assign output_frame_first  = output_stripe_first & (stripe == 4'd0);
  assign output_last         = (column_wide + 10'd1 == last_column_wide);

endmodule
