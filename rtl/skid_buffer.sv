// ============================================================================
// skid_buffer.sv : two-entry buffer at one input stream
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             pop,
  output logic [1:0]       count_next
);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The entries form a ring, so the late pop only moves the read pointer and
  // never reaches the data registers.
  logic       push;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;

  assign push       = in_valid & in_ready;
  assign head_valid = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push & ~pop)
      count_next = count + 2'd1;
    else if (pop & ~push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      in_ready      <= 1'b0;
    end
    else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count    <= count_next;
      in_ready <= (count_next != 2'd2) & ~stop;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The entries take the ports through enables, not a clock gate, so that a
  // bench driving the ports at the clock edge is still sampled before it.
  logic [1:0][WIDTH-1:0] entry;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (push && write_pointer == k[0])
        entry[k] <= in_data;
    end
  end

  assign head_data = entry[read_pointer];

endmodule
