// ============================================================================
// stream_ingress.sv : input buffers, lockstep join and marker checks
// ============================================================================

module stream_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // Input streams
  input  logic [31:0] cur_tdata,
  input  logic        cur_tvalid,
  input  logic        cur_tlast,
  input  logic [1:0]  cur_tuser,
  output logic        cur_tready,
  input  logic [31:0] bwd_tdata,
  input  logic        bwd_tvalid,
  input  logic        bwd_tlast,
  input  logic [1:0]  bwd_tuser,
  output logic        bwd_tready,
  input  logic [31:0] fwd_tdata,
  input  logic        fwd_tvalid,
  input  logic        fwd_tlast,
  input  logic [1:0]  fwd_tuser,
  output logic        fwd_tready,

  // Sequencer
  input  logic [1:0]  beats_left,
  input  logic        resync,
  input  logic        join_pop,
  input  logic [1:0]  expected_tuser,
  input  logic        expected_tlast,
  output logic        join_ready,
  output logic        marker_mismatch,

  // Joined beat
  output logic [29:0] current_head,
  output logic [31:0] backward_head,
  output logic [31:0] forward_head
);

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  localparam int CURRENT  = 0;
  localparam int BACKWARD = 1;
  localparam int FORWARD  = 2;

  logic [2:0]      head_valid;
  logic [2:0]      pop;
  logic [2:0][1:0] count_next;
  logic            stop;
  logic [2:0][1:0] head_tuser;
  logic [2:0]      head_tlast;

  // A stream that leads takes beats while it has room, until every stream
  // holds the beats that the join has still to take from the stripe
  assign stop = (count_next[CURRENT] >= beats_left) & (count_next[BACKWARD] >= beats_left)
              & (count_next[FORWARD] >= beats_left);

  skid_buffer #(
    .WIDTH (33)
  ) u_current (
    .clk          (clk),
    .rst_n        (rst_n),
    .stop         (stop),
    .in_data      ({cur_tuser, cur_tlast, cur_tdata[29:0]}),
    .in_valid     (cur_tvalid),
    .in_ready     (cur_tready),
    .head_data    ({head_tuser[CURRENT], head_tlast[CURRENT], current_head}),
    .head_valid   (head_valid[CURRENT]),
    .pop          (pop[CURRENT]),
    .count_next   (count_next[CURRENT])
  );

  skid_buffer #(
    .WIDTH (35)
  ) u_backward (
    .clk          (clk),
    .rst_n        (rst_n),
    .stop         (stop),
    .in_data      ({bwd_tuser, bwd_tlast, bwd_tdata}),
    .in_valid     (bwd_tvalid),
    .in_ready     (bwd_tready),
    .head_data    ({head_tuser[BACKWARD], head_tlast[BACKWARD], backward_head}),
    .head_valid   (head_valid[BACKWARD]),
    .pop          (pop[BACKWARD]),
    .count_next   (count_next[BACKWARD])
  );

  skid_buffer #(
    .WIDTH (35)
  ) u_forward (
    .clk          (clk),
    .rst_n        (rst_n),
    .stop         (stop),
    .in_data      ({fwd_tuser, fwd_tlast, fwd_tdata}),
    .in_valid     (fwd_tvalid),
    .in_ready     (fwd_tready),
    .head_data    ({head_tuser[FORWARD], head_tlast[FORWARD], forward_head}),
    .head_valid   (head_valid[FORWARD]),
    .pop          (pop[FORWARD]),
    .count_next   (count_next[FORWARD])
  );

  // ==========================================================================
  // Frame search after an error
  // ==========================================================================

  logic [2:0] frame_head;
  logic [2:0] search_beat;
  logic [2:0] drop;
  logic [3:0] hold_count;
  logic       partial_hold;
  logic       search_idle;
  logic       hold_expired;

  // Each stream drops beats alone until its head opens a frame
  for (genvar s = 0; s < 3; s++) begin : g_search
    assign frame_head[s]  = resync & head_valid[s] & head_tuser[s][1];
    assign search_beat[s] = resync & head_valid[s] & ~head_tuser[s][1];
    assign drop[s]        = search_beat[s] | (frame_head[s] & hold_expired);
    assign pop[s]         = join_pop | drop[s];
  end

  // Held frame heads wait as long as a stream that is still searching keeps
  // delivering beats, so a lagging stream is always caught up. After 16
  // consecutive cycles with no such beat every held head is dropped, so a
  // source that advances its three streams only together cannot deadlock.
  assign partial_hold = |frame_head & ~&frame_head;
  assign search_idle  = ~|search_beat;
  assign hold_expired = partial_hold & search_idle & (hold_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_count <= 4'd0;
    else if (partial_hold & search_idle)
      hold_count <= hold_count + 4'd1;
    else
      hold_count <= 4'd0;
  end

  // ==========================================================================
  // Join
  // ==========================================================================

  assign join_ready = resync ? &frame_head : &head_valid;

  always_comb begin
    marker_mismatch = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (head_tuser[s] != expected_tuser || head_tlast[s] != expected_tlast)
        marker_mismatch = 1'b1;
    end
  end

endmodule
