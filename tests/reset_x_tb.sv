// ============================================================================
// reset_x_tb.sv : outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF      = 4.3475;
  localparam realtime FABRIC_HALF    = 10.0;
  localparam realtime FABRIC_PHASE   = 3.1;
  localparam realtime RESET_ASSERT   = 0.5;
  localparam realtime CORE_RELEASE   = 97.3;
  localparam realtime FABRIC_RELEASE = 131.9;
  localparam int      RUN_CYCLES     = 400;
  localparam int      READ_CYCLE     = 20;
  localparam int      REPORT_LIMIT   = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk     = 0;
  logic        core_rst_n;
  logic        fabric_clk   = 0;
  logic        fabric_rst_n;

  logic [31:0] cur_tdata, bwd_tdata, fwd_tdata;
  logic [1:0]  cur_tuser    = '0;
  logic [1:0]  bwd_tuser    = '0;
  logic [1:0]  fwd_tuser    = '0;
  logic        cur_tvalid   = 0;
  logic        bwd_tvalid   = 0;
  logic        fwd_tvalid   = 0;
  logic        cur_tlast    = 0;
  logic        bwd_tlast    = 0;
  logic        fwd_tlast    = 0;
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

  // A lone slave drives the bus ready
  assign hready = hreadyout;

  knapweed_dsr dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    checked  [string];
  int    failed   [string];
  int    reported [string];
  string ports    [string][$];

  function automatic void count(string item);
    if (!checked.exists(item)) begin
      checked[item]  = 0;
      failed[item]   = 0;
      reported[item] = 0;
    end
    checked[item]++;
  endfunction

  function automatic void wrong(string item, string port);
    failed[item]++;
    reported[item]++;
    if (!ports.exists(item) || ports[item].find(name) with (name == port).size() == 0)
      ports[item].push_back(port);
  endfunction

  function automatic void expect_value(string item, string port, logic [31:0] value, logic [31:0] wanted,
                                       logic [31:0] mask);
    count(item);
    if ((value & mask) !== (wanted & mask)) begin
      wrong(item, port);
      if (reported[item] <= REPORT_LIMIT)
        $display("%s: %s is %h at %0.1f ns, expected %h", item, port, value & mask, $realtime, wanted & mask);
    end
  endfunction

  function automatic void expect_known(string item, string port, logic [31:0] value, int width);
    logic [31:0] mask = width == 32 ? '1 : (32'd1 << width) - 1;
    count(item);
    if ($isunknown(value & mask)) begin
      wrong(item, port);
      if (reported[item] <= REPORT_LIMIT)
        $display("%s: %s is %h at %0.1f ns", item, port, value & mask, $realtime);
    end
  endfunction

  // Values that the reset itself sets, at once and without a clock
  task automatic check_reset_values();
    if (!core_rst_n) begin
      expect_value("reset", "cur_tready", cur_tready, 0, 1);
      expect_value("reset", "bwd_tready", bwd_tready, 0, 1);
      expect_value("reset", "fwd_tready", fwd_tready, 0, 1);
      expect_value("reset", "out_tvalid", out_tvalid, 0, 1);
    end
    if (!fabric_rst_n)
      expect_value("reset", "hreadyout", hreadyout, 1, 1);
    expect_value("reset", "hresp", hresp, 0, 1);
    expect_value("reset", "scan_out", scan_out, 0, 16'hFFFF);
  endtask

  task automatic check_known();
    expect_known("known", "cur_tready", cur_tready, 1);
    expect_known("known", "bwd_tready", bwd_tready, 1);
    expect_known("known", "fwd_tready", fwd_tready, 1);
    expect_known("known", "out_tvalid", out_tvalid, 1);
    expect_known("known", "out_tlast",  out_tlast,  1);
    expect_known("known", "out_tuser",  out_tuser,  2);
    expect_known("known", "out_tdata",  out_tdata,  32);
    expect_known("known", "hreadyout",  hreadyout,  1);
    expect_known("known", "hresp",      hresp,      1);
    expect_known("known", "hrdata",     hrdata,     32);
    expect_known("known", "scan_out",   scan_out,   16);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit released = 0;

  always @(negedge core_clk or negedge fabric_clk) begin
    if (!released)
      check_reset_values();
    else
      check_known();
  end

  initial begin
    {cur_tdata, bwd_tdata, fwd_tdata} = {$urandom, $urandom, $urandom};

    // Both resets from an unknown level, released apart
    #(RESET_ASSERT);
    {core_rst_n, fabric_rst_n} = 2'b00;
    #(RESET_ASSERT);
    check_reset_values();
    #(CORE_RELEASE - 2 * RESET_ASSERT);
    core_rst_n = 1'b1;
    #(FABRIC_RELEASE - CORE_RELEASE);
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    released = 1'b1;

    // One read of the ID register, so that hrdata carries data once
    repeat (READ_CYCLE) @(posedge fabric_clk);
    #1;
    {hsel, htrans, hwrite, haddr} = {1'b1, 2'b10, 1'b0, 12'h000};
    @(posedge fabric_clk);
    #1;
    {hsel, htrans} = {1'b0, 2'b00};

    repeat (RUN_CYCLES) @(posedge core_clk);
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    foreach (checked[item]) begin
      string names = "";
      string wrong_ports [$];
      if (ports.exists(item))
        wrong_ports = ports[item];
      foreach (wrong_ports[index])
        names = {names, " ", wrong_ports[index]};
      $display("%s %s %0d samples, %0d wrong%s", failed[item] == 0 && checked[item] > 0 ? "PASS" : "FAIL",
               item, checked[item], failed[item], names == "" ? "" : {", on", names});
      failures += failed[item] > 0 || checked[item] == 0;
    end
    if (failures > 0 || checked.size() != 2) begin
      $display("reset-x: FAIL");
      $error("reset-x: %0d of %0d checks failed", failures, checked.size());
    end
    else begin
      $display("reset-x: PASS");
    end
  endtask

endmodule
