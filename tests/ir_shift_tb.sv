// ============================================================================
// ir_shift_tb.sv : random fill shifted through every chain for power
// ============================================================================

`timescale 1ns/10ps

module ir_shift_tb;

  localparam realtime PERIOD     = 20.0;
  localparam realtime GROUP_STEP = 5.0;
  localparam realtime HIGH_TIME  = 10.0;
  localparam realtime DATA_DELAY = 2.0;
  localparam int      GROUPS     = 4;
  localparam int      CHAINS     = 16;

  // Longer than any chain, so that every flop holds random data before the
  // dump starts
  localparam int      SETTLE     = 300;
  localparam int      MEASURED   = 200;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk     = 0;
  logic        core_rst_n   = 1;
  logic        fabric_clk   = 0;
  logic        fabric_rst_n = 1;

  logic [31:0] cur_tdata  = '0;
  logic [31:0] bwd_tdata  = '0;
  logic [31:0] fwd_tdata  = '0;
  logic [1:0]  cur_tuser  = '0;
  logic [1:0]  bwd_tuser  = '0;
  logic [1:0]  fwd_tuser  = '0;
  logic        cur_tvalid = 0;
  logic        bwd_tvalid = 0;
  logic        fwd_tvalid = 0;
  logic        cur_tlast  = 0;
  logic        bwd_tlast  = 0;
  logic        fwd_tlast  = 0;
  wire         cur_tready, bwd_tready, fwd_tready;

  wire  [31:0] out_tdata;
  wire         out_tvalid;
  wire         out_tlast;
  wire  [1:0]  out_tuser;
  logic        out_tready = 0;

  logic        hsel      = 0;
  logic [11:0] haddr     = '0;
  logic [1:0]  htrans    = '0;
  logic        hwrite    = 0;
  logic [2:0]  hsize     = '0;
  logic [2:0]  hburst    = '0;
  logic [3:0]  hprot     = '0;
  logic        hmastlock = 0;
  logic        hready    = 1;
  logic [31:0] hwdata    = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  logic [15:0] scan_in   = '0;
  logic        scan_en   = 1;
  logic        scan_mode = 1;
  logic [3:0]  scan_clk  = '0;
  wire  [15:0] scan_out;

  knapweed_dsr dut (.*);

  // ==========================================================================
  // Staggered shift clocks and random chain data
  // ==========================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    initial begin
      #(group * GROUP_STEP);
      forever begin
        scan_clk[group] = 1'b1;
        #(DATA_DELAY);
        for (int chain = group * CHAINS / GROUPS; chain < (group + 1) * CHAINS / GROUPS; chain++)
          scan_in[chain] = $urandom_range(0, 1);
        #(HIGH_TIME - DATA_DELAY);
        scan_clk[group] = 1'b0;
        #(PERIOD - HIGH_TIME);
      end
    end
  end

  // ==========================================================================
  // Dump window
  // ==========================================================================

  string dump_file;
  int    window_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "ir_shift.vcd";
    #(SETTLE * PERIOD);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(MEASURED * PERIOD);
    $dumpflush;
    window_file = $fopen({dump_file, ".window"}, "w");
    $fdisplay(window_file, "%0.3f %0.3f", SETTLE * PERIOD, (SETTLE + MEASURED) * PERIOD);
    $fclose(window_file);
    $display("ir-shift: %0d shift cycles dumped to %s from %0.1f ns", MEASURED, dump_file, SETTLE * PERIOD);
    $finish;
  end

endmodule
