// ============================================================================
// config_sync.sv : configuration and status transfers between clock domains
// ============================================================================

module config_sync (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,
  input  logic                  test_enable,
  input  knapweed_pkg::config_t fabric_config,
  output knapweed_pkg::config_t core_config,
  output logic                  core_config_valid,
  input  knapweed_pkg::status_t core_status,
  input  logic                  core_status_send,
  output knapweed_pkg::status_t fabric_status
);

  // ==========================================================================
  // Core start-up wait
  // ==========================================================================

  // Hold the first request back for 15 core cycles after reset. A toggle cut
  // short by the reset can still be moving through the fabric synchronizer and
  // change the holding register for up to four fabric cycles, and an
  // acknowledge seen before then could load a torn copy.
  logic [3:0] settle_count;
  logic       settled;
  logic       first_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      settle_count <= 4'd0;
    else if (!settled)
      settle_count <= settle_count + 4'd1;
  end

  assign settled       = (settle_count == 4'd15);
  assign first_request = (settle_count == 4'd14);

  // ==========================================================================
  // Configuration request, core side
  // ==========================================================================

  logic config_request;
  logic config_acknowledge;
  logic core_acknowledge;
  logic config_arrived;

  sync_cell u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_acknowledge),
    .q     (core_acknowledge)
  );

  assign config_arrived = settled & (core_acknowledge == config_request);

  // Request the next copy
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_request    <= 1'b0;
      core_config_valid <= 1'b0;
    end
    else begin
      if (first_request | config_arrived)
        config_request <= ~config_request;
      if (config_arrived)
        core_config_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration copy, fabric side
  // ==========================================================================

  logic                  fabric_request;
  logic                  config_copy;
  logic                  holding_clk;
  knapweed_pkg::config_t config_holding;

  sync_cell u_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (config_request),
    .q     (fabric_request)
  );

  assign config_copy = (fabric_request != config_acknowledge);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      config_acknowledge <= 1'b0;
    else
      config_acknowledge <= fabric_request;
  end

  clock_gate u_holding_gate (
    .clk         (fabric_clk),
    .enable      (config_copy),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  // No reset, so that a fabric reset can never change the copy while the core loads it.
  always_ff @(posedge holding_clk)
    config_holding <= fabric_config;

  // ==========================================================================
  // Configuration load, core side
  // ==========================================================================

  // Plain enable, not a clock gate, so that a reset held low from power-up
  // also clears the copy in simulation, where a shut gate gives no edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_config <= '0;
    else if (config_arrived)
      core_config <= config_holding;
  end

  // ==========================================================================
  // Status send, core side
  // ==========================================================================

  // The status handshake returns to zero, because a toggle cut by a core reset
  // would load the fabric registers again after a fabric reset had cleared them.
  logic                  status_request;
  logic                  status_acknowledge;
  logic                  core_status_acknowledge;
  logic                  status_idle;
  logic                  status_capture;
  logic                  status_clk;
  knapweed_pkg::status_t status_holding;

  sync_cell u_status_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (core_status_acknowledge)
  );

  // Skip frame ends in flight
  assign status_idle    = ~status_request & ~core_status_acknowledge;
  assign status_capture = core_status_send & status_idle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      status_request <= 1'b0;
    else if (status_capture)
      status_request <= 1'b1;
    else if (core_status_acknowledge)
      status_request <= 1'b0;
  end

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_capture),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  // No reset, so that a core reset cannot change the copy while the fabric loads it.
  always_ff @(posedge status_clk)
    status_holding <= core_status;

  // ==========================================================================
  // Status load, fabric side
  // ==========================================================================

  logic       fabric_status_request;
  logic [1:0] status_settle_count;
  logic       status_settled;
  logic       status_load;

  sync_cell u_status_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (fabric_status_request)
  );

  // Acknowledge a request seen in the first three cycles after a fabric reset
  // without loading it, so that the status reads 0 until the next frame end.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      status_settle_count <= 2'd0;
    else if (!status_settled)
      status_settle_count <= status_settle_count + 2'd1;
  end

  assign status_settled = (status_settle_count == 2'd3);
  assign status_load    = status_settled & fabric_status_request & ~status_acknowledge;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      status_acknowledge <= 1'b0;
    else
      status_acknowledge <= fabric_status_request;
  end

  // Plain enable for the same reason as the core copy
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      fabric_status <= '0;
    else if (status_load)
      fabric_status <= status_holding;
  end

endmodule
