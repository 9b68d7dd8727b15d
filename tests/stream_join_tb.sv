// ============================================================================
// stream_join_tb.sv : inputs apart by two beats across stripe ends
// ============================================================================

`timescale 1ns/1ps

module stream_join_tb;

  localparam realtime CORE_HALF     = 3.7035;
  localparam realtime FABRIC_HALF   = 10.0;
  localparam realtime FABRIC_PHASE  = 2.9;
  localparam int      LINES         = 4;
  localparam int      STRIPE_WIDTH  = 16;
  localparam int      LAST_WIDTH    = 20;
  localparam int      JOINED_FRAMES = 3;
  localparam int      HELD_FRAMES   = 9;
  localparam int      HOLD_CYCLES   = 100;
  localparam int      TAIL_BEATS    = 8;
  localparam int      RESET_CYCLES  = 4;
  localparam int      CONFIG_CYCLES = 100;
  localparam int      STATUS_CYCLES = 300;
  localparam int      STALL_CYCLES  = 500;
  localparam int      REPORT_LIMIT  = 40;
  localparam int      WATCHDOG      = 200_000;

  localparam int CURRENT  = 0;
  localparam int BACKWARD = 1;
  localparam int FORWARD  = 2;

  localparam logic [11:0] STRIPE_WIDTH_ADDRESS = 12'h008;
  localparam logic [11:0] LAST_WIDTH_ADDRESS   = 12'h00C;
  localparam logic [11:0] STRIPE_LINES_ADDRESS = 12'h010;
  localparam logic [11:0] STRIPES_ADDRESS      = 12'h014;
  localparam logic [11:0] FRAME_COUNT_ADDRESS  = 12'h040;
  localparam logic [11:0] ERROR_COUNT_ADDRESS  = 12'h04C;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk     = 0;
  logic        core_rst_n   = 0;
  logic        fabric_clk   = 0;
  logic        fabric_rst_n = 0;

  logic [31:0] cur_tdata, bwd_tdata, fwd_tdata;
  logic [1:0]  cur_tuser, bwd_tuser, fwd_tuser;
  logic        cur_tvalid, bwd_tvalid, fwd_tvalid;
  logic        cur_tlast, bwd_tlast, fwd_tlast;
  wire         cur_tready, bwd_tready, fwd_tready;

  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tlast;
  wire  [1:0]  out_tuser;
  logic        out_tready   = 1;

  logic        hsel         = 0;
  logic [11:0] haddr        = '0;
  logic [1:0]  htrans       = '0;
  logic        hwrite       = 0;
  logic [2:0]  hsize        = 3'b010;
  logic [2:0]  hburst       = '0;
  logic [3:0]  hprot        = 4'b0011;
  logic        hmastlock    = 0;
  logic [31:0] hwdata       = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  logic [15:0] scan_in      = '0;
  logic        scan_en      = 0;
  logic        scan_mode    = 0;
  logic [3:0]  scan_clk     = '0;
  wire  [15:0] scan_out;

  assign hready = hreadyout;

  knapweed_dsr dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // Inputs by index
  logic [31:0] offer_data  [3];
  logic [1:0]  offer_user  [3];
  logic        offer_last  [3];
  logic [2:0]  offer_valid = '0;
  wire  [2:0]  ready       = {fwd_tready, bwd_tready, cur_tready};

  assign {cur_tdata, cur_tuser, cur_tlast, cur_tvalid} = {offer_data[CURRENT], offer_user[CURRENT],
                                                          offer_last[CURRENT], offer_valid[CURRENT]};
  assign {bwd_tdata, bwd_tuser, bwd_tlast, bwd_tvalid} = {offer_data[BACKWARD], offer_user[BACKWARD],
                                                          offer_last[BACKWARD], offer_valid[BACKWARD]};
  assign {fwd_tdata, fwd_tuser, fwd_tlast, fwd_tvalid} = {offer_data[FORWARD], offer_user[FORWARD],
                                                          offer_last[FORWARD], offer_valid[FORWARD]};

  // The flush of a stripe ends with the cycle in which the sequencer's
  // stripe_end (dut.u_sequencer.stripe_end) is high. No port shows it.
  wire flush_over = dut.u_sequencer.stripe_end;

  // ==========================================================================
  // Failures
  // ==========================================================================

  string name [3] = '{"cur", "bwd", "fwd"};
  string case_name;
  int    failures      = 0;
  int    case_failures = 0;

  function automatic void fail(string text);
    failures++;
    case_failures++;
    if (failures <= REPORT_LIMIT)
      $display("stream-join: %s: %s", case_name, text);
  endfunction

  // ==========================================================================
  // Source streams
  // ==========================================================================

  typedef enum int {LOCKSTEP, INDEPENDENT} source_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  user;
    logic        last;
    int          frame;
    int          stripe;
    int          index;
    int          beats;
    int          serial;
    bit          closes;
  } beat_t;

  typedef struct {
    int holder;
    int position;
  } hold_t;

  source_t source;
  int      stripes;
  int      last_width;
  int      lagging;
  int      join_serial;
  int      serial_count;
  int      expected_frames;
  int      expected_abandoned;
  int      expected_errors;
  beat_t   stream [3][$];
  hold_t   holds [$];

  function automatic int width_of(int stripe);
    return stripe == stripes - 1 ? last_width : STRIPE_WIDTH;
  endfunction

  function automatic string describe(beat_t beat);
    return $sformatf("frame %0d stripe %0d beat %0d of %0d", beat.frame, beat.stripe, beat.index, beat.beats);
  endfunction

  // Inputs in short_inputs lose columns 3 and 4 of the frame's last line, so
  // their tlast comes two beats early and the join finds a framing error.
  // The frame is then abandoned and its last stripe has no flush.
  function automatic void add_frame(int frame, bit [2:0] short_inputs, int beat_limit = -1);
    int taken = 0;
    for (int stripe = 0; stripe < stripes; stripe++) begin
      int width = width_of(stripe);
      for (int line = 0; line < LINES; line++)
        for (int column = 0; column < width; column++) begin
          beat_t beat;
          bit    cut;
          if (taken == beat_limit)
            return;
          taken++;
          cut          = stripe == stripes - 1 && line == LINES - 1 && (column == 3 || column == 4);
          beat.user    = {stripe == 0 && line == 0 && column == 0, line == 0 && column == 0};
          beat.last    = column == width - 1;
          beat.frame   = frame;
          beat.stripe  = stripe;
          beat.index   = line * width + column;
          beat.beats   = LINES * width;
          beat.serial  = serial_count++;
          beat.closes  = beat.index == beat.beats - 1 && beat_limit < 0
                       && !(short_inputs != 0 && stripe == stripes - 1);
          for (int input_index = 0; input_index < 3; input_index++) begin
            if (short_inputs[input_index] && cut)
              continue;
            beat.data = $urandom;
            stream[input_index].push_back(beat);
          end
        end
    end
  endfunction

  function automatic void clear_streams();
    for (int input_index = 0; input_index < 3; input_index++)
      stream[input_index].delete();
    holds.delete();
    serial_count = 0;
  endfunction

  // A level frame, a frame whose framing error leaves the lagging input two
  // beats behind at the next frame start, the joined frames and a short tail
  // that gives the leading inputs beats beyond the last frame end
  function automatic void build_lockstep(int behind);
    bit [2:0] leading = ~(3'b001 << behind);
    clear_streams();
    add_frame(0, 3'b000);
    add_frame(1, leading);
    join_serial = serial_count;
    for (int frame = 2; frame < JOINED_FRAMES + 2; frame++)
      add_frame(frame, 3'b000);
    add_frame(JOINED_FRAMES + 2, 3'b000, TAIL_BEATS);
    expected_frames    = JOINED_FRAMES + 1;
    expected_abandoned = 1;
    expected_errors    = 1;
  endfunction

  // Frame f holds back beat n - 3 + f % 3 of every stripe on input f / 3
  function automatic void build_holds();
    clear_streams();
    for (int frame = 0; frame < HELD_FRAMES; frame++)
      add_frame(frame, 3'b000);
    add_frame(HELD_FRAMES, 3'b000, TAIL_BEATS);
    for (int position = 0; position < stream[CURRENT].size(); position++) begin
      beat_t beat = stream[CURRENT][position];
      hold_t hold;
      if (beat.frame < HELD_FRAMES && beat.index == beat.beats - 3 + beat.frame % 3) begin
        hold.holder   = beat.frame / 3;
        hold.position = position;
        holds.push_back(hold);
      end
    end
    join_serial        = 0;
    expected_frames    = HELD_FRAMES;
    expected_abandoned = 0;
    expected_errors    = 0;
  endfunction

  // ==========================================================================
  // Output beats and markers
  // ==========================================================================

  bit monitor_on        = 0;
  bit in_frame          = 0;
  int output_stripe;
  int output_line;
  int output_column;
  int frame_beats;
  int frames_complete;
  int frames_abandoned;
  int output_beats;

  function automatic string output_progress();
    if (!in_frame)
      return "";
    return $sformatf(", %0d output beats of the frame in progress sent", frame_beats);
  endfunction

  function automatic void clear_output();
    in_frame         = 0;
    frames_complete  = 0;
    frames_abandoned = 0;
    output_beats     = 0;
  endfunction

  // Section 4.3 places tuser[0] on line 0, column 3 of every stripe, tuser[1]
  // also on that beat of stripe 0, and tlast on column w - 4 of every line.
  // A frame start in a frame in progress marks an abandoned frame.
  always @(posedge core_clk) begin
    if (monitor_on && out_tvalid === 1'b1 && out_tready) begin
      bit [1:0] wanted_user;
      bit       wanted_last;

      output_beats++;
      if (out_tuser[1] === 1'b1) begin
        if (in_frame)
          frames_abandoned++;
        in_frame      = 1;
        output_stripe = 0;
        output_line   = 0;
        output_column = 3;
        frame_beats   = 0;
      end

      if (!in_frame)
        fail($sformatf("output beat with tuser %b tlast %b outside a frame", out_tuser, out_tlast));
      else begin
        wanted_user = {output_stripe == 0 && output_line == 0 && output_column == 3,
                       output_line == 0 && output_column == 3};
        wanted_last = output_column == width_of(output_stripe) - 4;
        if (out_tuser !== wanted_user || out_tlast !== wanted_last)
          fail($sformatf("output stripe %0d line %0d column %0d has tuser %b tlast %b, expected %b %b",
                         output_stripe, output_line, output_column, out_tuser, out_tlast, wanted_user, wanted_last));

        frame_beats++;
        if (output_column < width_of(output_stripe) - 4)
          output_column++;
        else begin
          output_column = 3;
          output_line++;
          if (output_line == LINES) begin
            output_line = 0;
            output_stripe++;
          end
        end
        if (output_stripe == stripes) begin
          frames_complete++;
          in_frame = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  bit       running         = 0;
  bit       stalled         = 0;
  int       next_beat [3];
  bit [2:0] step_open;
  bit       step_full;
  int       last_serial [3];
  int       closed_serial [3];
  int       windowed_serial;
  bit       window_open     = 0;
  int       window_cycles;
  int       windows_checked;
  int       idle_cycles;
  int       hold_number;
  bit       hold_active     = 0;
  int       hold_left;
  bit [2:0] hold_room_lost;
  int       holds_checked;
  int       steps_checked;

  function automatic bit exhausted();
    for (int input_index = 0; input_index < 3; input_index++)
      if (next_beat[input_index] < stream[input_index].size())
        return 0;
    return 1;
  endfunction

  function automatic bit has_beat(int input_index);
    return next_beat[input_index] < stream[input_index].size();
  endfunction

  function automatic void start_run();
    for (int input_index = 0; input_index < 3; input_index++) begin
      next_beat[input_index]     = 0;
      last_serial[input_index]   = -1;
      closed_serial[input_index] = -1;
    end
    step_open       = '0;
    step_full       = 0;
    windowed_serial = -1;
    window_open     = 0;
    windows_checked = 0;
    idle_cycles     = 0;
    hold_number     = 0;
    hold_active     = 0;
    holds_checked   = 0;
    steps_checked   = 0;
    stalled         = 0;
  endfunction

  // A stall names the next beat of every input. It is at a stripe end when
  // the input furthest behind has one of the last three beats of a stripe
  // next, offered or waiting for the source's step.
  task automatic report_stall();
    string offers = "";
    int    behind = -1;
    bit    at_end = 0;
    for (int input_index = 0; input_index < 3; input_index++) begin
      if (!has_beat(input_index)) begin
        offers = {offers, $sformatf(", %s has no beat left", name[input_index])};
        continue;
      end
      offers = {offers, $sformatf(", %s %s %s", name[input_index], offer_valid[input_index] ? "offers" : "waits with",
                                  describe(stream[input_index][next_beat[input_index]]))};
      if (behind < 0 || stream[input_index][next_beat[input_index]].serial
                        < stream[behind][next_beat[behind]].serial)
        behind = input_index;
    end
    if (behind >= 0) begin
      beat_t beat = stream[behind][next_beat[behind]];
      at_end = beat.index >= beat.beats - 3;
    end
    if (exhausted())
      fail($sformatf("no output beat for %0d cycles after the last input beat, %0d of %0d frames complete%s",
                     STALL_CYCLES, frames_complete, expected_frames, output_progress()));
    else
      fail($sformatf("stalled%s, no beat moved for %0d cycles%s%s", at_end ? " at the end of a stripe" : "",
                     STALL_CYCLES, offers, output_progress()));
  endtask

  // Open from the edge after every input has delivered the stripe's last beat
  task automatic check_window(bit [2:0] took);
    if (!window_open)
      return;
    window_cycles++;
    for (int input_index = 0; input_index < 3; input_index++)
      if (took[input_index])
        fail($sformatf("%s took %s %0d cycles after every input had delivered the last beat of the stripe, before its flush was over",
                       name[input_index], describe(stream[input_index][next_beat[input_index]]), window_cycles));
  endtask

  task automatic deliver(int input_index);
    beat_t beat = stream[input_index][next_beat[input_index]];
    last_serial[input_index] = beat.serial;
    if (beat.closes)
      closed_serial[input_index] = beat.serial;
    next_beat[input_index]++;
  endtask

  // Lead of each other input over the lagging one, in beats delivered
  function automatic int lead_of(int input_index, int behind);
    return next_beat[input_index] - next_beat[behind];
  endfunction

  // Lockstep source
  task automatic lockstep_step(bit [2:0] took);
    step_open &= ~took;
    if (step_open != '0)
      return;

    // The lead holds at every step that moved all three inputs
    if (step_full && last_serial[lagging] >= join_serial) begin
      steps_checked++;
      for (int input_index = 0; input_index < 3; input_index++)
        if (input_index != lagging && last_serial[input_index] - last_serial[lagging] != 2)
          fail($sformatf("%s leads %s by %0d beats after %s, expected 2", name[input_index], name[lagging],
                         last_serial[input_index] - last_serial[lagging],
                         describe(stream[lagging][next_beat[lagging] - 1])));
    end

    for (int input_index = 0; input_index < 3; input_index++)
      step_open[input_index] = has_beat(input_index);
    step_full = step_open == 3'b111;
  endtask

  // Held beats
  task automatic hold_edge();
    int holder = holds[hold_number].holder;

    // Each other input has room until it leads by two beats
    for (int input_index = 0; input_index < 3; input_index++)
      if (input_index != holder && offer_valid[input_index] && !ready[input_index]
          && lead_of(input_index, holder) < 2)
        hold_room_lost[input_index] = 1;
  endtask

  task automatic end_hold();
    int    holder = holds[hold_number].holder;
    beat_t beat   = stream[holder][holds[hold_number].position];
    string leads  = "";
    bit    short  = 0;

    holds_checked++;
    for (int input_index = 0; input_index < 3; input_index++) begin
      if (input_index == holder)
        continue;
      leads = {leads, $sformatf(" %s by %0d", name[input_index], lead_of(input_index, holder))};
      if (lead_of(input_index, holder) != 2 || hold_room_lost[input_index])
        short = 1;
    end
    if (short)
      fail($sformatf("%s held back %s for %0d cycles, the others lead%s, expected 2%s (short lead at the end of a stripe)",
                     name[holder], describe(beat), HOLD_CYCLES, leads,
                     hold_room_lost != '0 ? ", tready fell with room in the skid buffer" : ""));
    hold_active = 0;
    hold_number++;
  endtask

  // Inputs that lead wait for the others, so that each hold starts level
  function automatic bit [2:0] independent_offer();
    bit [2:0] offer = '0;
    int       least = next_beat[CURRENT];

    for (int input_index = 1; input_index < 3; input_index++)
      if (next_beat[input_index] < least)
        least = next_beat[input_index];

    if (!hold_active && hold_number < holds.size()
        && next_beat[holds[hold_number].holder] == holds[hold_number].position) begin
      hold_active    = 1;
      hold_left      = HOLD_CYCLES;
      hold_room_lost = '0;
    end

    for (int input_index = 0; input_index < 3; input_index++) begin
      if (!has_beat(input_index))
        continue;
      if (hold_active)
        offer[input_index] = input_index != holds[hold_number].holder;
      else
        offer[input_index] = next_beat[input_index] == least;
    end
    return offer;
  endfunction

  always @(posedge core_clk) begin
    bit [2:0] took;
    bit [2:0] offer;

    if (running) begin
      // Transfers at this edge
      took = offer_valid & ready;
      if (took != '0 || (out_tvalid === 1'b1 && out_tready))
        idle_cycles = 0;
      else
        idle_cycles++;

      // Stripe end window
      check_window(took);
      if (flush_over && window_open) begin
        window_open = 0;
        windows_checked++;
      end

      if (hold_active)
        hold_edge();

      for (int input_index = 0; input_index < 3; input_index++)
        if (took[input_index])
          deliver(input_index);

      if (closed_serial[CURRENT] > windowed_serial && closed_serial[CURRENT] == closed_serial[BACKWARD]
          && closed_serial[CURRENT] == closed_serial[FORWARD]) begin
        windowed_serial = closed_serial[CURRENT];
        window_open     = 1;
        window_cycles   = 0;
      end

      // Hold count
      if (hold_active) begin
        hold_left--;
        if (hold_left == 0)
          end_hold();
      end

      // Next offers
      if (source == LOCKSTEP) begin
        lockstep_step(took);
        offer = step_open;
      end
      else
        offer = independent_offer();

      if (idle_cycles >= STALL_CYCLES) begin
        report_stall();
        stalled = 1;
        running = 0;
        offer   = '0;
      end

      for (int input_index = 0; input_index < 3; input_index++) begin
        if (has_beat(input_index)) begin
          automatic beat_t beat = stream[input_index][next_beat[input_index]];
          offer_data[input_index] <= beat.data;
          offer_user[input_index] <= beat.user;
          offer_last[input_index] <= beat.last;
        end
      end
      offer_valid <= offer;
    end
    else
      offer_valid <= '0;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic bus_write(logic [11:0] address, logic [31:0] value);
    @(posedge fabric_clk);
    {hsel, htrans, hwrite, haddr} <= {1'b1, 2'b10, 1'b1, address};
    do @(posedge fabric_clk); while (!hready);
    {hsel, htrans, hwrite} <= {1'b0, 2'b00, 1'b0};
    hwdata <= value;
    do @(posedge fabric_clk); while (!hready);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value);
    @(posedge fabric_clk);
    {hsel, htrans, hwrite, haddr} <= {1'b1, 2'b10, 1'b0, address};
    do @(posedge fabric_clk); while (!hready);
    {hsel, htrans} <= {1'b0, 2'b00};
    do @(posedge fabric_clk); while (!hready);
    value = hrdata;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  string summary [$];

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    monitor_on = 0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // Every case starts from a core reset with its geometry written at least
  // CONFIG_CYCLES core cycles before the first beat
  task automatic run_case(string title, source_t kind, int stripe_count, int behind);
    logic [31:0] frame_count;
    logic [31:0] error_count;

    case_name     = title;
    case_failures = 0;
    source        = kind;
    stripes       = stripe_count;
    last_width    = stripe_count == 1 ? STRIPE_WIDTH : LAST_WIDTH;
    lagging       = behind;
    if (kind == LOCKSTEP)
      build_lockstep(behind);
    else
      build_holds();

    core_reset();
    bus_write(STRIPE_WIDTH_ADDRESS, STRIPE_WIDTH);
    bus_write(LAST_WIDTH_ADDRESS, last_width);
    bus_write(STRIPE_LINES_ADDRESS, LINES);
    bus_write(STRIPES_ADDRESS, stripes);
    repeat (CONFIG_CYCLES) @(negedge core_clk);

    clear_output();
    start_run();
    monitor_on = 1;
    running    = 1;
    while (!stalled && !(exhausted() && frames_complete >= expected_frames))
      @(negedge core_clk);
    running = 0;

    if (!stalled) begin
      repeat (STATUS_CYCLES) @(negedge core_clk);
      bus_read(FRAME_COUNT_ADDRESS, frame_count);
      bus_read(ERROR_COUNT_ADDRESS, error_count);
      if (frame_count[15:0] !== 16'(expected_frames))
        fail($sformatf("FRAME_COUNT reads %0d, expected %0d", frame_count[15:0], expected_frames));
      if (error_count[15:0] !== 16'(expected_errors))
        fail($sformatf("ERROR_COUNT reads %0d, expected %0d", error_count[15:0], expected_errors));
      if (windows_checked == 0)
        fail("no stripe end was checked");
      if (kind == LOCKSTEP && steps_checked == 0)
        fail("no lead was checked");
      if (kind == INDEPENDENT && holds_checked != holds.size())
        fail($sformatf("%0d of %0d holds were made", holds_checked, holds.size()));
    end

    if (frames_complete != expected_frames)
      fail($sformatf("%0d of %0d frames complete", frames_complete, expected_frames));
    if (frames_abandoned != expected_abandoned)
      fail($sformatf("%0d frames abandoned, expected %0d", frames_abandoned, expected_abandoned));
    if (in_frame && !stalled)
      fail($sformatf("a frame stopped after %0d output beats", frame_beats));

    summary.push_back($sformatf("%s %6d %9d %11d %8d %5d %8d", padded(title), frames_complete, frames_abandoned,
                                output_beats, windows_checked, holds_checked, case_failures));
  endtask

  initial begin
    offer_data  = '{default: '0};
    offer_user  = '{default: '0};
    offer_last  = '{default: '0};

    // Both resets from power-up
    repeat (RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1;
    repeat (RESET_CYCLES) @(negedge fabric_clk);

    // Cases
    for (int stripe_count = 1; stripe_count <= 2; stripe_count++)
      for (int behind = 0; behind < 3; behind++)
        run_case($sformatf("lockstep S=%0d, %s behind", stripe_count, name[behind]), LOCKSTEP, stripe_count, behind);
    run_case("held last beats S=2", INDEPENDENT, 2, CURRENT);

    report();
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge core_clk);
    $display("stream-join: FAIL, no end after %0d cycles", WATCHDOG);
    $error("stream-join: watchdog");
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 30)
      result = {result, " "};
    return result;
  endfunction

  task automatic report();
    $display("stream-join: %s %6s %9s %11s %8s %5s %8s", padded("case"), "frames", "abandoned", "output", "flushes",
             "holds", "failures");
    foreach (summary[index])
      $display("stream-join: %s", summary[index]);
    if (failures > REPORT_LIMIT)
      $display("stream-join: %0d more failures not listed", failures - REPORT_LIMIT);
    if (failures > 0) begin
      $display("stream-join: FAIL, %0d failures", failures);
      $error("stream-join: %0d failures", failures);
    end
    else
      $display("stream-join: PASS");
  endtask

endmodule
