// ============================================================================
// scan_shift_tb.sv : load, capture and unload of every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam realtime PERIOD       = 20.0;
  localparam realtime GROUP_STEP   = 5.0;
  localparam realtime HIGH_TIME    = 10.0;
  localparam realtime DRIVE_DELAY  = 4.0;
  localparam realtime STROBE_DELAY = 15.0;
  localparam realtime ENABLE_FALL  = 6.0;
  localparam realtime ENABLE_RISE  = 4.0;
  localparam realtime TIME_LIMIT   = 400_000.0;
  localparam int      GROUPS       = 4;
  localparam int      GROUP_CHAINS = 4;
  localparam int      RANDOM_LOADS = 1;
  localparam int      FLOOR        = 90;
  localparam int      REPORT_LIMIT = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk     = 0;
  logic        core_rst_n   = 1;
  logic        fabric_clk   = 0;
  logic        fabric_rst_n = 1;

  logic [31:0] cur_tdata, bwd_tdata, fwd_tdata;
  logic [1:0]  cur_tuser, bwd_tuser, fwd_tuser;
  logic        cur_tvalid, bwd_tvalid, fwd_tvalid;
  logic        cur_tlast, bwd_tlast, fwd_tlast;
  wire         cur_tready, bwd_tready, fwd_tready;

  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tlast;
  wire  [1:0]  out_tuser;
  logic        out_tready;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  logic [15:0] scan_in   = '0;
  logic        scan_en   = 0;
  logic        scan_mode = 0;
  logic [3:0]  scan_clk  = '0;
  wire  [15:0] scan_out;

  knapweed_dsr dut (.*);

  `include "scan_chains.svh"

  localparam int CAPTURES = RANDOM_LOADS + ENABLE_SETS;

  // ==========================================================================
  // Results
  // ==========================================================================

  int              checked    [string];
  int              mismatched [string];
  int              unknown    [string];
  int              reported   [string];
  bit [CHAINS-1:0] chains_hit [string];
  string           detail     [string];

  function automatic void tally(string item, string step, logic [LONGEST-1:0] expected [CHAINS],
                                logic [LONGEST-1:0] actual [CHAINS]);
    if (!checked.exists(item)) begin
      checked[item]    = 0;
      mismatched[item] = 0;
      unknown[item]    = 0;
      reported[item]   = 0;
      chains_hit[item] = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        checked[item]++;
        if ($isunknown(expected[chain][position])) begin
          unknown[item]++;
        end
        else if (actual[chain][position] !== expected[chain][position]) begin
          mismatched[item]++;
          chains_hit[item][chain] = 1'b1;
          if (reported[item] < REPORT_LIMIT) begin
            reported[item]++;
            $display("%s: chain %0d position %0d (%s) is %b, expected %b", step, chain, position,
                     flop_name(chain, position), actual[chain][position], expected[chain][position]);
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit driven before each shift pulse, and scan_out strobed after each pulse
  logic [LONGEST-1:0] stream   [CHAINS];
  logic [LONGEST-1:0] observed [CHAINS];
  realtime            grid;

  task automatic wait_until(realtime moment);
    if (moment < $realtime)
      $fatal(1, "scan-sim: protocol step at %0.1f ns lies in the past", moment);
    #(moment - $realtime);
  endtask

  // A chain keeps the last LENGTH bits of its stream, the first of them in
  // the flop next to scan_out. Chains shorter than the longest take padding
  // first.
  task automatic prepare(input logic [LONGEST-1:0] next_state [CHAINS], input logic [LONGEST-1:0] padding [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int pulse = 0; pulse < LONGEST; pulse++) begin
        int position = LONGEST - 1 - pulse;
        if (position < LENGTH[chain])
          stream[chain][pulse] = next_state[chain][position] ^ INVERTED_IN[chain][position];
        else
          stream[chain][pulse] = padding[chain][pulse];
      end
      scan_in[chain]       = stream[chain][0];
      observed[chain][0]   = scan_out[chain];
    end
  endtask

  task automatic shift_group(int group);
    for (int pulse = 0; pulse < LONGEST; pulse++) begin
      scan_clk[group] = 1'b1;
      #(DRIVE_DELAY);
      for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
        scan_in[chain] = pulse + 1 < LONGEST ? stream[chain][pulse + 1] : 1'b0;
      #(HIGH_TIME - DRIVE_DELAY);
      scan_clk[group] = 1'b0;
      if (pulse + 1 < LONGEST) begin
        #(STROBE_DELAY - HIGH_TIME);
        for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
          observed[chain][pulse + 1] = scan_out[chain];
        #(PERIOD - STROBE_DELAY);
      end
    end
  endtask

  // Runs LONGEST shift periods from the current grid point and leaves grid
  // on the dead period that follows
  task automatic shift(output logic [LONGEST-1:0] unloaded [CHAINS], output logic [LONGEST-1:0] passed [CHAINS],
                       output logic [LONGEST-1:0] padding_out [CHAINS]);
    wait_until(grid);
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int shifted_group = group;
        begin
          #(GROUP_STEP * shifted_group);
          shift_group(shifted_group);
        end
      join_none
    end
    wait fork;
    grid += PERIOD * LONGEST;

    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain]    = '0;
      passed[chain]      = '0;
      padding_out[chain] = '0;
      for (int position = 0; position < LENGTH[chain]; position++)
        unloaded[chain][position] = observed[chain][LENGTH[chain] - 1 - position] ^ INVERTED_OUT[chain][position];
      for (int pulse = LENGTH[chain]; pulse < LONGEST; pulse++) begin
        passed[chain][pulse - LENGTH[chain]]      = observed[chain][pulse];
        padding_out[chain][pulse - LENGTH[chain]] = stream[chain][pulse - LENGTH[chain]]
                                                    ^ INVERTED_IN[chain][LENGTH[chain] - 1]
                                                    ^ INVERTED_OUT[chain][LENGTH[chain] - 1];
      end
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  // scan_en falls and rises only in a dead period with every scan clock low,
  // so the shift clock muxes switch without an edge and the last shift pulse
  // stays a full period away from the capture pulse.
  task automatic capture(output logic [LONGEST-1:0] predicted [CHAINS]);
    wait_until(grid + ENABLE_FALL);
    if (scan_clk !== 4'b0000)
      $fatal(1, "scan-sim: a scan clock is high where scan_en falls");
    scan_en = 1'b0;

    wait_until(grid + PERIOD - 1.0);
    predict_capture(predicted);

    wait_until(grid + PERIOD);
    scan_clk[0] = 1'b1;
    wait_until(grid + PERIOD + HIGH_TIME);
    scan_clk[0] = 1'b0;

    wait_until(grid + 2 * PERIOD + ENABLE_RISE);
    scan_en = 1'b1;
    grid += 3 * PERIOD;
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  typedef logic [LONGEST-1:0] chain_state_t [CHAINS];

  function automatic chain_state_t pairs_pattern();
    chain_state_t state;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++)
        state[chain][position] = ((position + chain) >> 1) & 1;
    return state;
  endfunction

  function automatic chain_state_t random_pattern();
    chain_state_t state;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++)
        state[chain][position] = $urandom_range(1);
    return state;
  endfunction

  task automatic drive_functional_inputs();
    {cur_tdata, bwd_tdata, fwd_tdata} = {$urandom, $urandom, $urandom};
    {cur_tuser, bwd_tuser, fwd_tuser} = $urandom;
    {cur_tvalid, bwd_tvalid, fwd_tvalid, cur_tlast, bwd_tlast, fwd_tlast, out_tready} = $urandom;
    {hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hmastlock, hready} = {$urandom, $urandom};
    hwdata = $urandom;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  chain_state_t pairs, loaded, next_load, zeros;
  chain_state_t state, unloaded, passed, padding_out, captured, changed;

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "scan-sim: no result after %0.0f ns", TIME_LIMIT);
  end

  initial begin
    pairs   = pairs_pattern();
    loaded  = random_pattern();
    zeros   = '{default: '0};
    changed = '{default: '0};
    drive_functional_inputs();

    // Test mode, one period with every clock low
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    grid      = PERIOD;
    preset_macros();
    $display("scan-sim: %0d chains of at most %0d flops, %0d captures", CHAINS, LONGEST, CAPTURES);

    // Load of 0011 pairs
    prepare(pairs, random_pattern());
    shift(unloaded, passed, padding_out);
    read_state(state);
    tally("load", "pairs load", pairs, state);
    tally("flush", "padding", padding_out, passed);

    // Pairs unload, random load
    grid += PERIOD;
    wait_until(grid - PERIOD / 2);
    prepare(loaded, random_pattern());
    shift(unloaded, passed, padding_out);
    tally("flush", "pairs unload", pairs, unloaded);
    tally("flush", "padding", padding_out, passed);
    read_state(state);
    tally("load", "random load", loaded, state);

    // Capture, then its unload under the next load. The loads after the
    // first RANDOM_LOADS take the gate-opening load sets in turn, and the
    // last unload shifts in zeros.
    for (int round = 1; round <= CAPTURES; round++) begin
      capture(captured);
      read_state(state);
      count_changes($sformatf("capture %0d", round), loaded, captured, state, changed);
      tally("capture", $sformatf("capture %0d", round), captured, state);

      next_load = round < CAPTURES ? random_pattern() : zeros;
      drive_functional_inputs();
      if (round >= RANDOM_LOADS && round < CAPTURES)
        open_clock_gates(round - RANDOM_LOADS, next_load);
      wait_until(grid - PERIOD / 2);
      prepare(next_load, round < CAPTURES ? random_pattern() : zeros);
      shift(unloaded, passed, padding_out);
      tally("unload", $sformatf("capture %0d unload", round), captured, unloaded);
      tally("flush", "padding", padding_out, passed);
      read_state(state);
      tally("load", "random load", next_load, state);
      loaded = next_load;
    end
    check_reach(changed);
    check_observed(changed);

    report();
    $finish;
  end

  // Only a flop whose value changes shows that the capture pulse reached it,
  // and it counts only where the unloaded value is the predicted one
  function automatic void count_changes(string step, chain_state_t loaded_state, chain_state_t predicted_state,
                                        chain_state_t captured_state, inout chain_state_t seen);
    int count = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        total++;
        if (loaded_state[chain][position] !== predicted_state[chain][position]
            && captured_state[chain][position] === predicted_state[chain][position]) begin
          count++;
          seen[chain][position] = 1'b1;
        end
      end
    $display("%s: %0d of %0d flops change", step, count, total);
  endfunction

  // Every group needs flops that the capture changes, or a missing capture
  // clock there would go unseen
  function automatic void check_reach(chain_state_t seen);
    string counts = "";
    int    total  = 0;
    checked["reach"]    = GROUPS;
    mismatched["reach"] = 0;
    unknown["reach"]    = 0;
    chains_hit["reach"] = '0;
    for (int group = 0; group < GROUPS; group++) begin
      int count = 0;
      for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
        for (int position = 0; position < LENGTH[chain]; position++)
          count += seen[chain][position];
      counts = {counts, $sformatf(" %0d", count)};
      total += count;
      if (count == 0) begin
        mismatched["reach"]++;
        for (int chain = group * GROUP_CHAINS; chain < (group + 1) * GROUP_CHAINS; chain++)
          chains_hit["reach"][chain] = 1'b1;
      end
    end
    $display("flops that change in some capture: %0d, by group%s", total, counts);
  endfunction

  // The never observed flops are listed in the run folder
  function automatic void check_observed(chain_state_t seen);
    int total    = 0;
    int observed = 0;
    int handle   = $fopen({OUTPUT_FOLDER, "/unobserved.txt"}, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        total++;
        observed += seen[chain][position];
        if (!seen[chain][position] && handle != 0)
          $fdisplay(handle, "%0d\t%0d\t%s", chain, position, flop_name(chain, position));
      end
    if (handle != 0)
      $fclose(handle);
    checked["observe"]    = total;
    mismatched["observe"] = 100 * observed < FLOOR * total ? total - observed : 0;
    unknown["observe"]    = handle == 0;
    chains_hit["observe"] = '0;
    detail["observe"]     = $sformatf("%0d of %0d chain flops change in some capture as predicted (%0.1f%%), floor %0d%%, %0d spare flops outside the chains not counted",
                                      observed, total, 100.0 * observed / total, FLOOR, SPARE_FLOPS);
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int failed = 0;
    foreach (checked[item]) begin
      bit    passed_item = checked[item] > 0 && mismatched[item] == 0 && unknown[item] == 0;
      string chains      = "";
      for (int chain = 0; chain < CHAINS; chain++)
        if (chains_hit[item][chain])
          chains = {chains, $sformatf(" %0d", chain)};
      if (detail.exists(item))
        $display("%s %s %s", passed_item ? "PASS" : "FAIL", pad(item, 8), detail[item]);
      else
        $display("%s %s %0d checked, %0d wrong, %0d expected unknown%s", passed_item ? "PASS" : "FAIL",
                 pad(item, 8), checked[item], mismatched[item], unknown[item],
                 chains == "" ? "" : {", chains", chains});
      failed += !passed_item;
    end
    if (failed > 0 || checked.size() != 6) begin
      $display("scan-sim: FAIL");
      $error("scan-sim: %0d of %0d checks failed", failed, checked.size());
    end
    else begin
      $display("scan-sim: PASS");
    end
  endtask

endmodule
