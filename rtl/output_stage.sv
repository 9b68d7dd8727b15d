// ============================================================================
// output_stage.sv : replacement, output buffer and held-beat stall
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slot,
  input  logic        framing_error,

  // Slot tags
  input  logic        output_valid,
  input  logic        output_stripe_first,
  input  logic        output_frame_first,
  input  logic        output_last,

  // Pixel sources
  input  logic        dilated,
  input  logic [29:0] stored_current,
  input  logic [29:0] median,
  input  logic        replace_allowed,

  // Output stream
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic [1:0]  out_tuser,

  output logic        output_held,
  output logic        replaced
);

  // ==========================================================================
  // Held beat
  // ==========================================================================

  logic stall;
  logic advance;

  // Every stall register in the core takes this term straight from the port side.
  assign output_held = out_tvalid & ~out_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= output_held;
  end

  assign advance = slot & ~stall;

  // ==========================================================================
  // Output tags
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [1:0] tuser;
    logic       tlast;
  } tag_t;

  // Slots from the join to the replacement select
  localparam int TAG_DELAY = 5;

  tag_t [TAG_DELAY-1:0] tag;
  tag_t                 tag_in;

  assign tag_in = '{valid: output_valid,
                    tuser: {output_frame_first, output_stripe_first},
                    tlast: output_last};

  // The tags take the slot as an enable, not through a clock gate, because
  // simulators apply an asynchronous reset only at its edge or at a clock
  // edge, and a reset held from power-up behind a shut gate gives neither.
  // A framing error drops every pixel still in the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag <= '0;
    else if (framing_error)
      tag <= '0;
    else if (advance)
      tag <= {tag[TAG_DELAY-2:0], tag_in};
  end

  // ==========================================================================
  // Pixel alignment
  // ==========================================================================

  logic             pixel_clk;
  logic [2:0][29:0] current_delay;
  logic [29:0]      median_aligned;
  logic             allowed_aligned;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    current_delay[0] <= stored_current;
    current_delay[1] <= current_delay[0];
    current_delay[2] <= current_delay[1];
    median_aligned   <= median;
    allowed_aligned  <= replace_allowed;
  end

  // ==========================================================================
  // Replacement
  // ==========================================================================

  logic        replace;
  logic        write;
  logic [33:0] beat;

  assign replace  = dilated & allowed_aligned;
  assign write    = advance & tag[TAG_DELAY-1].valid & ~framing_error;
  assign replaced = write & replace;
  assign beat     = {tag[TAG_DELAY-1].tuser, tag[TAG_DELAY-1].tlast, replace,
                     replace ? median_aligned : current_delay[2]};

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries hold the beat on the port and the one written in the cycle
  // that the port held it. The stall stops a third write.
  logic        tail_valid;
  logic        pop;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        tail_clk;
  logic [33:0] head;
  logic [33:0] tail;

  assign pop = out_tvalid & out_tready;

  always_comb begin
    head_load       = 1'b0;
    head_from_tail  = 1'b0;
    tail_load       = 1'b0;
    head_valid_next = out_tvalid;
    tail_valid_next = tail_valid;

    if (tail_valid) begin
      if (pop) begin
        head_load       = 1'b1;
        head_from_tail  = 1'b1;
        tail_valid_next = 1'b0;
      end
    end
    else if (out_tvalid) begin
      if (pop & write) begin
        head_load = 1'b1;
      end
      else if (pop) begin
        head_valid_next = 1'b0;
      end
      else if (write) begin
        tail_load       = 1'b1;
        tail_valid_next = 1'b1;
      end
    end
    else if (write) begin
      head_load       = 1'b1;
      head_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      tail_valid <= 1'b0;
    end
    else begin
      out_tvalid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  // The head drives the port, so it is reset to keep the markers known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head <= '0;
    else if (head_load)
      head <= head_from_tail ? tail : beat;
  end

  always_ff @(posedge tail_clk)
    tail <= beat;

  assign out_tuser = head[33:32];
  assign out_tlast = head[31];
  assign out_tdata = {1'b0, head[30:0]};

endmodule
