// ============================================================================
// ahb_id_tb.sv : ID and register read-back over AHB on a netlist
// ============================================================================

`timescale 1ns/1ps

module ahb_id_tb;

  localparam realtime CORE_HALF      = 3.7035;
  localparam realtime FABRIC_HALF    = 10.0;
  localparam realtime FABRIC_PHASE   = 3.1;
  localparam realtime RESET_RELEASE  = 131.9;
  localparam realtime INPUT_DELAY    = 1.0;
  localparam int      SETTLE_CYCLES  = 8;

  // Register addresses as byte addresses of the AHB port
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] STRIPE_WIDTH = 12'h008;
  localparam logic [11:0] THRESHOLDS   = 12'h018;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk     = 0;
  logic        core_rst_n   = 0;
  logic        fabric_clk   = 0;
  logic        fabric_rst_n = 0;

  logic [31:0] cur_tdata    = '0;
  logic [31:0] bwd_tdata    = '0;
  logic [31:0] fwd_tdata    = '0;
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

  assign hready = hreadyout;

  knapweed_dsr dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  int failures = 0;

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    @(posedge fabric_clk);
    #(INPUT_DELAY);
    {hsel, htrans, hwrite, haddr} = {1'b1, 2'b10, 1'b1, address};
    @(posedge fabric_clk);
    #(INPUT_DELAY);
    {hsel, htrans, hwrite} = {1'b0, 2'b00, 1'b0};
    hwdata = data;
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    @(posedge fabric_clk);
    #(INPUT_DELAY);
    {hsel, htrans, hwrite, haddr} = {1'b1, 2'b10, 1'b0, address};
    @(posedge fabric_clk);
    #(INPUT_DELAY);
    {hsel, htrans} = {1'b0, 2'b00};
    #(FABRIC_HALF);
    data = hrdata;
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] wanted);
    logic [31:0] data;
    read_word(address, data);
    if (data !== wanted) begin
      failures++;
      $display("FAIL %s reads %h, expected %h", name, data, wanted);
    end
    else begin
      $display("PASS %s reads %h", name, data);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] expected_id;

  initial begin
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("ahb-id: FAIL, no +id=HEX given");
      $error("ahb-id: no expected ID");
      $finish;
    end

    #(RESET_RELEASE);
    {core_rst_n, fabric_rst_n} = 2'b11;
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);

    // Bits 8 and 12 of two other registers, which share the read data bits
    expect_read("ID", ID, expected_id);
    write_word(STRIPE_WIDTH, 32'h0000_0355);
    write_word(THRESHOLDS, 32'h0000_1100);
    expect_read("STRIPE_WIDTH", STRIPE_WIDTH, 32'h0000_0355);
    expect_read("THRESHOLDS", THRESHOLDS, 32'h0000_1100);
    expect_read("ID again", ID, expected_id);

    if (failures > 0) begin
      $display("ahb-id: FAIL");
      $error("ahb-id: %0d reads wrong", failures);
    end
    else begin
      $display("ahb-id: PASS");
    end
    $finish;
  end

endmodule
