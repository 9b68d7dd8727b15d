// ============================================================================
// line_store_tb.sv : line store outputs against a plain model
// ============================================================================

`timescale 1ns/1ps

module line_store_tb;

  localparam realtime CORE_HALF     = 3.7035;
  localparam realtime RESET_ASSERT  = 1.3;
  localparam realtime RESET_RELEASE = 0.2;
  localparam int      RESET_CYCLES  = 3;
  localparam int      DRAIN_SLOTS   = 4;
  localparam int      REPORT_LIMIT  = 48;
  localparam int      REPORT_STRIPE = 4;
  localparam int      WATCHDOG      = 400_000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk             = 0;
  logic        rst_n           = 0;
  logic        test_enable     = 0;
  logic        scan_mode       = 0;
  logic        output_held     = 0;
  logic        slot            = 0;
  wire         south_advance;

  logic [8:0]  column          = '0;
  logic [9:0]  width           = 10'd512;
  logic        detector_top    = 0;
  logic        detector_bottom = 0;

  logic [29:0] current_head    = '0;
  logic [31:0] backward_head   = '0;
  logic [31:0] forward_head    = '0;
  logic        flag            = 0;

  wire  [29:0] detector_current;
  wire  [29:0] backward_above;
  wire  [29:0] backward_centre;
  wire  [29:0] backward_below;
  wire  [29:0] forward_above;
  wire  [29:0] forward_centre;
  wire  [29:0] forward_below;
  wire  [1:0]  stage_1_flags;
  wire  [1:0]  stage_2_flags;
  wire  [29:0] stored_current;
  wire  [29:0] backward_stage_1;
  wire  [29:0] backward_stage_2;
  wire  [29:0] backward_stage_3;
  wire  [1:0]  backward_code;
  wire  [29:0] forward_stage_1;
  wire  [29:0] forward_stage_2;
  wire  [29:0] forward_stage_3;
  wire  [1:0]  forward_code;

  line_store dut (.*);

  always #(CORE_HALF) clk = ~clk;

  // ==========================================================================
  // Plan
  // ==========================================================================

  typedef enum int {DRAIN, FRAMING_ERROR, CORE_RESET} ending_t;

  typedef struct {
    int      width;
    int      lines;
    int      bubble_pct;
    int      stall_pct;
    ending_t ending;
    int      end_line;
    int      end_column;
  } stripe_t;

  stripe_t plan [$];

  function automatic void add_stripe(int stripe_width, int lines, int bubble_pct, int stall_pct,
                                     ending_t ending = DRAIN, int end_line = 0, int end_column = 0);
    stripe_t stripe;
    stripe = '{stripe_width, lines, bubble_pct, stall_pct, ending, end_line, end_column};
    plan.push_back(stripe);
  endfunction

  // Mid-line endings sit after even and odd columns, and on odd stripes after
  // columns w - 3 and w - 2, the last stored pair
  function automatic void build_plan();
    add_stripe(16,  8,  0,  0);
    add_stripe(16,  6, 20, 15);
    add_stripe(17,  8,  0,  0);
    add_stripe(17,  6, 20, 15);
    add_stripe(18,  6, 15, 10);
    add_stripe(19,  6, 15, 10);
    add_stripe(17,  6, 10, 10, FRAMING_ERROR, 4, 15);
    add_stripe(17,  6, 10, 10, FRAMING_ERROR, 3, 8);
    add_stripe(24,  6, 10, 10, CORE_RESET,    4, 9);
    add_stripe(23,  6, 10, 10, CORE_RESET,    5, 21);
    add_stripe(23,  6, 10, 10, CORE_RESET,    3, 12);
    add_stripe(20,  6, 10, 10, FRAMING_ERROR, 5, 13);
    add_stripe(17,  6, 10, 10, FRAMING_ERROR, 3, 14);
    add_stripe(19,  6, 10, 10, CORE_RESET,    4, 16);
    add_stripe(21,  6, 10, 10, DRAIN);
    add_stripe(31,  6, 30, 30);
    add_stripe(33,  6,  5,  5);
    add_stripe(40,  6, 10, 10, FRAMING_ERROR, 2, 38);
    add_stripe(63,  6, 10, 10);
    add_stripe(64,  6, 10, 10, CORE_RESET,    4, 62);
    add_stripe(100, 5, 10, 10);
    add_stripe(129, 5, 10, 10, CORE_RESET,    4, 127);
    add_stripe(255, 5,  5,  5);
    add_stripe(256, 5,  5,  5);
    add_stripe(257, 5,  5,  5, FRAMING_ERROR, 4, 100);
    add_stripe(511, 5,  5,  5);
    add_stripe(512, 5,  5,  5);
    add_stripe(511, 5,  3,  3, CORE_RESET,    4, 509);
    add_stripe(512, 5,  3,  3, FRAMING_ERROR, 4, 300);
    add_stripe(511, 5,  3,  3, FRAMING_ERROR, 3, 508);
    add_stripe(16,  6, 10, 10);

    // Narrow stripes like the bench's, with endings at random places. A
    // framing error can only come with an input beat, never in a flush line.
    for (int i = 0; i < 16; i++) begin
      int      stripe_width = $urandom_range(16, 48);
      int      lines        = $urandom_range(4, 7);
      ending_t ending       = ending_t'($urandom_range(0, 2));
      int      end_line     = $urandom_range(0, ending == FRAMING_ERROR ? lines - 1 : lines + 2);
      add_stripe(stripe_width, lines, $urandom_range(0, 30), $urandom_range(0, 30), ending,
                 end_line, $urandom_range(0, stripe_width - 1));
    end
  endfunction

  // ==========================================================================
  // Stream contents
  // ==========================================================================

  // Every advancing slot gets a tag, and every head and flag is made from the
  // tag of the pixel it stands for, so that a shown word names its own origin.
  localparam int CURRENT  = 1;
  localparam int BACKWARD = 2;
  localparam int FORWARD  = 3;

  function automatic logic [31:0] pixel(int stream, int tag);
    logic [31:0] mix;
    mix = (tag * 32'h9E37_79B1) ^ (stream * 32'h85EB_CA6B);
    return {mix[31:30], 2'(stream), 20'(tag), mix[15:8]};
  endfunction

  function automatic logic flag_of(int tag);
    logic [31:0] mix;
    mix = tag * 32'h2545_F491;
    return mix[17];
  endfunction

  int tag_count = 0;
  int tag_stripe   [int];
  int tag_position [int];

  // ==========================================================================
  // Slot state
  // ==========================================================================

  stripe_t stripe;
  int      stripe_number = -1;
  int      position;
  int      line;
  int      slot_column;
  logic    stall         = 0;
  int      history   [];
  bit      top_at    [];
  bit      bottom_at [];

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checked         [int];
  int skipped_early   [int];
  int skipped_first   [int];
  int skipped_last    [int];
  int mismatches      [int];
  int failures        = 0;
  int reported        = 0;
  int stripe_reported = 0;
  int stall_slots     [2] = '{0, 0};
  int bubble_slots    [2] = '{0, 0};
  int reset_after     [2] = '{0, 0};
  int resync_after    [2] = '{0, 0};
  int first_accesses  = 0;

  function automatic void count(ref int counter [int]);
    if (!counter.exists(stripe.width))
      counter[stripe.width] = 0;
    counter[stripe.width]++;
  endfunction

  function automatic string place(int at);
    return $sformatf("line %0d column %0d", at / stripe.width, at % stripe.width);
  endfunction

  function automatic string origin(logic [31:0] shown, logic [31:0] mask);
    int tag;
    if ($isunknown(shown & mask))
      return $sformatf("%h", shown & mask);
    tag = shown[27:8];
    if (mask[27:8] == 0 || !tag_stripe.exists(tag))
      return $sformatf("%h", shown & mask);
    if (tag_stripe[tag] != stripe_number)
      return $sformatf("stripe %0d line %0d column %0d", tag_stripe[tag], tag_position[tag] / plan[tag_stripe[tag]].width,
                       tag_position[tag] % plan[tag_stripe[tag]].width);
    return place(tag_position[tag]);
  endfunction

  // At most a few lines a stripe, so that every failing stripe is named
  function automatic void report_mismatch(string text);
    count(mismatches);
    failures++;
    stripe_reported++;
    if (stripe_reported > REPORT_STRIPE || reported >= REPORT_LIMIT)
      return;
    reported++;
    $display("line-store: mismatch on width %0d, stripe %0d, slot of %s: %s", stripe.width, stripe_number,
             place(position), text);
  endfunction

  // Don't-care: pixels from before the stripe start, the first pixel of a
  // stripe, which its slot writes at the address that the slot before set
  // up, and column w - 1 of an odd stripe, which is overlap and not stored.
  function automatic bit skipped(int at, bit stored);
    if (at < 0) begin
      count(skipped_early);
      return 1;
    end
    if (stored && at == 0) begin
      count(skipped_first);
      return 1;
    end
    if (stored && stripe.width % 2 == 1 && at % stripe.width == stripe.width - 1) begin
      count(skipped_last);
      return 1;
    end
    count(checked);
    return 0;
  endfunction

  function automatic void expect_pixel(string name, int stream, int at, logic [31:0] shown, logic [31:0] mask,
                                       bit stored = 1);
    logic [31:0] wanted;
    if (skipped(at, stored))
      return;
    wanted = pixel(stream, history[at]);
    if ((shown & mask) !== (wanted & mask))
      report_mismatch($sformatf("%s shows %s, expected %s", name, origin(shown, mask), place(at)));
  endfunction

  function automatic void expect_flag(string name, int at, logic shown);
    logic wanted;
    if (skipped(at, 1))
      return;
    wanted = flag_of(history[at]);
    if (shown !== wanted)
      report_mismatch($sformatf("%s is %b, expected %b, the flag of %s", name, shown, wanted, place(at)));
  endfunction

  // Offsets in slots on a stripe of width w. The detector works on line r + 2
  // while line r + 3 arrives, one column behind the live one.
  task automatic check_outputs();
    int w = stripe.width;
    int centre;
    int above;
    int below;
    bit top;
    bit bottom;
    logic [31:0] data_mask = 32'h3FFF_FFFF;
    logic [31:0] code_mask = 32'hC000_0000;

    top    = position > 0 && top_at[position - 1];
    bottom = position > 0 && bottom_at[position - 1];
    centre = position - w - 1;
    above  = top    ? centre : position - 2 * w - 1;
    below  = bottom ? centre : position - 1;

    expect_pixel("detector_current", CURRENT,  centre, {2'b00, detector_current}, data_mask);
    expect_pixel("backward_centre",  BACKWARD, centre, {2'b00, backward_centre}, data_mask);
    expect_pixel("forward_centre",   FORWARD,  centre, {2'b00, forward_centre},  data_mask);
    expect_pixel("backward_above",   BACKWARD, above,  {2'b00, backward_above},  data_mask);
    expect_pixel("forward_above",    FORWARD,  above,  {2'b00, forward_above},   data_mask);
    expect_pixel("backward_below",   BACKWARD, below,  {2'b00, backward_below},  data_mask, bottom);
    expect_pixel("forward_below",    FORWARD,  below,  {2'b00, forward_below},   data_mask, bottom);

    // Median windows, two columns ahead of the detector
    expect_pixel("backward_stage_1", BACKWARD, position - 2 * w + 1, {2'b00, backward_stage_1}, data_mask);
    expect_pixel("backward_stage_2", BACKWARD, position - 3 * w + 1, {2'b00, backward_stage_2}, data_mask);
    expect_pixel("backward_stage_3", BACKWARD, position - 4 * w + 1, {2'b00, backward_stage_3}, data_mask);
    expect_pixel("backward_code",    BACKWARD, position - 3 * w + 1, {backward_code, 30'd0},    code_mask);
    expect_pixel("forward_stage_1",  FORWARD,  position - 2 * w + 1, {2'b00, forward_stage_1},  data_mask);
    expect_pixel("forward_stage_2",  FORWARD,  position - 3 * w + 1, {2'b00, forward_stage_2},  data_mask);
    expect_pixel("forward_stage_3",  FORWARD,  position - 4 * w + 1, {2'b00, forward_stage_3},  data_mask);
    expect_pixel("forward_code",     FORWARD,  position - 3 * w + 1, {forward_code, 30'd0},     code_mask);

    // Output line r and the flags of lines r + 1 to r - 2, three columns
    // behind the detector
    expect_pixel("stored_current",  CURRENT, position - 3 * w - 4, {2'b00, stored_current}, data_mask);
    expect_flag("stage_1_flags[0]", position - 2 * w - 4, stage_1_flags[0]);
    expect_flag("stage_1_flags[1]", position - 3 * w - 4, stage_1_flags[1]);
    expect_flag("stage_2_flags[0]", position - 4 * w - 4, stage_2_flags[0]);
    expect_flag("stage_2_flags[1]", position - 5 * w - 4, stage_2_flags[1]);
  endtask

  // ==========================================================================
  // Slots
  // ==========================================================================

  task automatic begin_stripe(stripe_t next);
    stripe          = next;
    stripe_number++;
    stripe_reported = 0;
    position        = 0;
    line            = 0;
    slot_column     = 0;
    history         = new[(next.lines + 4) * next.width + DRAIN_SLOTS];
    top_at          = new[history.size()];
    bottom_at       = new[history.size()];
  endtask

  // One clock cycle. Inputs change at the falling edge, as registers of the
  // top would have them, and outputs are judged there in advancing slots.
  task automatic run_cycle(bit want_slot, bit held, output bit advanced);
    int flagged;

    @(negedge clk);
    slot            = want_slot;
    output_held     = held;
    column          = 9'(slot_column);
    detector_top    = (line == 1);
    detector_bottom = (line == stripe.lines);
    advanced        = want_slot & ~stall;

    if (advanced) begin
      tag_count++;
      history[position]       = tag_count;
      top_at[position]        = detector_top;
      bottom_at[position]     = detector_bottom;
      tag_stripe[tag_count]   = stripe_number;
      tag_position[tag_count] = position;
      current_head            = pixel(CURRENT, tag_count);
      backward_head           = pixel(BACKWARD, tag_count);
      forward_head            = pixel(FORWARD, tag_count);

      // The detector flags the pixel it was shown three slots before
      flagged = position - stripe.width - 4;
      flag    = flagged >= 0 ? flag_of(history[flagged]) : 1'($urandom);
      check_outputs();
    end
    else begin
      if (want_slot)
        stall_slots[slot_column % 2]++;
      else
        bubble_slots[slot_column % 2]++;
      current_head  = 30'($urandom);
      backward_head = $urandom;
      forward_head  = $urandom;
      flag          = 1'($urandom);
    end

    @(posedge clk);
    stall = held;

    // The stripe's width is loaded with its first beat, as a register of the
    // sequencer, so the edge that ends the first slot still sees the old one
    if (advanced && position == 0)
      width <= 10'(stripe.width);
  endtask

  task automatic step_position();
    position++;
    if (slot_column == stripe.width - 1) begin
      slot_column = 0;
      line++;
    end
    else
      slot_column++;
  endtask

  // The reset is asserted in the cycle after the last slot and released just
  // after a clock edge, as the reset synchronizer does. The next cycle brings
  // the first slot.
  task automatic core_reset();
    #(RESET_ASSERT);
    rst_n       = 0;
    slot        = 0;
    output_held = 0;
    column      = '0;
    stall       = 0;
    width       = 10'd512;
    repeat (RESET_CYCLES) @(posedge clk);
    #(RESET_RELEASE);
    rst_n = 1;
  endtask

  task automatic run_stripe(stripe_t next, ref bit after_reset);
    bit advanced;
    bit first;

    begin_stripe(next);
    first = after_reset;
    forever begin
      bit want_slot;
      bit held;
      bit last_slot;

      want_slot = first || line >= stripe.lines || $urandom_range(99) >= stripe.bubble_pct;
      held      = !first && $urandom_range(99) < stripe.stall_pct;
      run_cycle(want_slot, held, advanced);
      if (first) begin
        if (!advanced)
          report_mismatch("no slot in the first cycle after the reset");
        first_accesses++;
        first = 0;
      end
      if (!advanced)
        continue;

      if (stripe.ending == DRAIN)
        last_slot = line == stripe.lines + 3 && slot_column == DRAIN_SLOTS - 1;
      else
        last_slot = line == stripe.end_line && slot_column == stripe.end_column;
      if (last_slot)
        break;
      step_position();
    end

    // The sequencer clears its position at the error or the reset
    after_reset = 0;
    case (stripe.ending)
      FRAMING_ERROR: begin
        resync_after[slot_column % 2]++;
        slot_column = 0;
        line        = 0;
        repeat ($urandom_range(0, 6)) run_cycle(0, $urandom_range(99) < stripe.stall_pct, advanced);
      end
      CORE_RESET: begin
        reset_after[slot_column % 2]++;
        slot_column = 0;
        line        = 0;
        core_reset();
        after_reset = 1;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit after_reset;

    build_plan();
    repeat (RESET_CYCLES) @(posedge clk);
    #(RESET_RELEASE);
    rst_n       = 1;
    after_reset = 1;

    foreach (plan[i])
      run_stripe(plan[i], after_reset);

    report();
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("line-store: FAIL, no end after %0d cycles", WATCHDOG);
    $error("line-store: watchdog");
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int total_checked = 0;
    int total_skipped = 0;
    string missing = "";

    $display("line-store: %6s %9s %13s %13s %13s %11s", "width", "checked", "skipped early", "skipped first",
             "skipped w - 1", "mismatches");
    foreach (checked[w]) begin
      int early = skipped_early.exists(w) ? skipped_early[w] : 0;
      int first = skipped_first.exists(w) ? skipped_first[w] : 0;
      int last  = skipped_last.exists(w) ? skipped_last[w] : 0;
      int wrong = mismatches.exists(w) ? mismatches[w] : 0;
      $display("line-store: %6d %9d %13d %13d %13d %11d", w, checked[w], early, first, last, wrong);
      total_checked += checked[w];
      total_skipped += early + first + last;
    end
    $display("line-store: stalls %0d even %0d odd, bubbles %0d even %0d odd, resets after %0d even %0d odd columns, resyncs after %0d even %0d odd, %0d first accesses after reset",
             stall_slots[0], stall_slots[1], bubble_slots[0], bubble_slots[1], reset_after[0], reset_after[1],
             resync_after[0], resync_after[1], first_accesses);

    for (int parity = 0; parity < 2; parity++) begin
      string side = parity ? "odd" : "even";
      if (stall_slots[parity] == 0)  missing = {missing, " stall on ", side};
      if (bubble_slots[parity] == 0) missing = {missing, " bubble on ", side};
      if (reset_after[parity] == 0)  missing = {missing, " reset after ", side};
      if (resync_after[parity] == 0) missing = {missing, " resync after ", side};
    end

    if (first_accesses == 0)
      missing = {missing, " first access after reset"};

    if (failures > 0 || missing != "" || total_checked == 0) begin
      $display("line-store: FAIL, %0d mismatches in %0d checks (%0d skipped)%s", failures, total_checked,
               total_skipped, missing == "" ? "" : {", not covered:", missing});
      $error("line-store: %0d mismatches", failures);
    end
    else
      $display("line-store: PASS, %0d checks (%0d skipped)", total_checked, total_skipped);
  endtask

endmodule
