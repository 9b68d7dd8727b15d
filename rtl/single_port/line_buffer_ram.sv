// ============================================================================
// line_buffer_ram.sv : one line of pixel pairs on a single-port 256x64 macro
// ============================================================================
//
// The line store addresses each macro as a line of 32-bit pixels, with a read
// address and a write address in every advancing slot, as on a two-port
// macro. Here one macro word holds the pair of columns 2k (bits 31:0) and
// 2k + 1 (bits 63:32), and the macro is accessed at most once a slot:
//
// - A slot whose read column is even reads its pair. The even pixel leaves on
//   read_data straight from the macro, the odd one is registered at the next
//   advancing edge and leaves from that register in the next slot. Both
//   halves are thus registered at the first edge after the read.
// - A slot whose write column is even keeps its pixel as the low half. A slot
//   whose write column is odd writes the pair, unless it is a read slot.
// - The line store's leads are even, so on an even stripe the read and write
//   columns of a slot have one parity and never compete. On an odd stripe of
//   w columns, a write column within the lead of the line end falls on the
//   other parity once the read column has wrapped: such a pair is held and
//   written in the next slot, which is never a read slot.
// - An odd stripe stores columns 0 to w - 2 only. The slot whose read column
//   is w - 1 leaves the macro idle, and its read_data is the previous pair's
//   even pixel, which no window uses.
//
// The phase comes from the addresses, which follow the column, so bubbles,
// stalls, resynchronizations, stripe starts and resets keep it.

module line_buffer_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_mode,
  input  logic        advance,
  input  logic [9:0]  width,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  // ==========================================================================
  // Slot
  // ==========================================================================

  logic        last_odd_column;
  logic        read_slot;
  logic        pair_complete;
  logic        write_held;
  logic        write_slot;

  // Column w - 1 of an odd stripe, which is not stored
  assign last_odd_column = width[0] & (read_address[8:1] == width[8:1]) & ~read_address[0];

  assign read_slot     = ~read_address[0] & ~last_odd_column;
  assign pair_complete = write_address[0];
  assign write_slot    = pair_complete ? ~read_slot : write_held;

  // A pair completed in a read slot waits one slot. A pair completed in the
  // next slot, which only a jump of the column at a stripe start brings,
  // takes the slot instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_held <= 1'b0;
    else if (advance)
      write_held <= pair_complete & read_slot;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_read;
  logic [31:0] low_half;
  logic [31:0] high_half;

  // Idle in scan mode
  assign macro_enable = advance & ~scan_mode & (read_slot | write_slot);
  assign macro_write  = ~read_slot;

  // A held pair is the one before the write column of its slot
  assign macro_address = read_slot     ? read_address[8:1] :
                         pair_complete ? write_address[8:1] :
                                         write_address[8:1] - 8'd1;

  assign macro_data = {pair_complete ? write_data : high_half, low_half};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (read_slot),
    .A_ADDR      (macro_address),
    .A_DIN       (macro_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // ==========================================================================
  // Pair halves
  // ==========================================================================

  // The even pixel of the pair being gathered for a write
  logic low_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (advance & ~write_address[0]),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk)
    low_half <= write_data;

  // The odd pixel of the pair read in the slot before, or the odd pixel of a
  // pair completed in a read slot, which is written in the next one
  logic high_clk;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (advance & (read_address[0] | (pair_complete & read_slot))),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk)
    high_half <= read_address[0] ? macro_read[63:32] : write_data;

  // Which half leaves in the slot after each advancing edge. With the macro
  // idle in scan mode, every slot shows the even pixel of the last read, as
  // a two-port macro's output would hold its last word.
  logic odd_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      odd_read <= 1'b0;
    else if (advance)
      odd_read <= read_address[0] & ~scan_mode;
  end

  assign read_data = odd_read ? high_half : macro_read[31:0];

endmodule
