// ============================================================================
// knapweed_dsr.sv : motion-compensated dirt and sparkle remover
// ============================================================================

module knapweed_dsr #(
  parameter int MEDIAN_TAPS = 18
) (
  // Current frame
  input  logic [31:0] cur_tdata,
  input  logic        cur_tvalid,
  input  logic        cur_tlast,
  input  logic [1:0]  cur_tuser,
  output logic        cur_tready,

  // Backward compensated frame
  input  logic [31:0] bwd_tdata,
  input  logic        bwd_tvalid,
  input  logic        bwd_tlast,
  input  logic [1:0]  bwd_tuser,
  output logic        bwd_tready,

  // Forward compensated frame
  input  logic [31:0] fwd_tdata,
  input  logic        fwd_tvalid,
  input  logic        fwd_tlast,
  input  logic [1:0]  fwd_tuser,
  output logic        fwd_tready,

  // Cleaned frame
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic [1:0]  out_tuser,
  input  logic        out_tready,

  // Register port
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Scan
  input  logic [15:0] scan_in,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic [15:0] scan_out,
  input  logic [3:0]  scan_clk,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Group 0 takes the ingress, sequencer, status and output, group 1 the line
  // store, detector and dilation, groups 2 and 3 the median networks.
  logic [3:0] group_clk;
  logic       fabric_group_clk;
  logic       core_reset_n;
  logic       fabric_reset_n;

  scan_clock_select u_clocks (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .group_clk        (group_clk),
    .fabric_group_clk (fabric_group_clk)
  );

  reset_sync u_core_reset (
    .clk         (group_clk[0]),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk         (fabric_group_clk),
    .reset_in_n  (fabric_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_n)
  );

  // The scan insertion step connects the chain ends.
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  knapweed_pkg::config_t fabric_config;
  knapweed_pkg::config_t pending_config;
  knapweed_pkg::config_t active_config;
  knapweed_pkg::status_t core_status;
  knapweed_pkg::status_t fabric_status;
  logic                  pending_valid;
  logic                  status_send;

  ahb_registers #(
    .MEDIAN_TAPS (MEDIAN_TAPS)
  ) u_registers (
    .clk        (fabric_group_clk),
    .rst_n      (fabric_reset_n),
    .port_rst_n (fabric_rst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .config_out (fabric_config),
    .status_in  (fabric_status)
  );

  config_sync u_config_sync (
    .core_clk          (group_clk[0]),
    .core_rst_n        (core_reset_n),
    .fabric_clk        (fabric_group_clk),
    .fabric_rst_n      (fabric_reset_n),
    .test_enable       (scan_en),
    .fabric_config     (fabric_config),
    .core_config       (pending_config),
    .core_config_valid (pending_valid),
    .core_status       (core_status),
    .core_status_send  (status_send),
    .fabric_status     (fabric_status)
  );

  // ==========================================================================
  // Ingress and sequencer
  // ==========================================================================

  logic        output_held;
  logic [1:0]  beats_left;
  logic        resync;
  logic        join_pop;
  logic        join_ready;
  logic        marker_mismatch;
  logic [1:0]  expected_tuser;
  logic        expected_tlast;
  logic [29:0] current_head;
  logic [31:0] backward_head;
  logic [31:0] forward_head;

  stream_ingress u_ingress (
    .clk             (group_clk[0]),
    .rst_n           (core_reset_n),
    .cur_tdata       (cur_tdata),
    .cur_tvalid      (cur_tvalid),
    .cur_tlast       (cur_tlast),
    .cur_tuser       (cur_tuser),
    .cur_tready      (cur_tready),
    .bwd_tdata       (bwd_tdata),
    .bwd_tvalid      (bwd_tvalid),
    .bwd_tlast       (bwd_tlast),
    .bwd_tuser       (bwd_tuser),
    .bwd_tready      (bwd_tready),
    .fwd_tdata       (fwd_tdata),
    .fwd_tvalid      (fwd_tvalid),
    .fwd_tlast       (fwd_tlast),
    .fwd_tuser       (fwd_tuser),
    .fwd_tready      (fwd_tready),
    .beats_left      (beats_left),
    .resync          (resync),
    .join_pop        (join_pop),
    .expected_tuser  (expected_tuser),
    .expected_tlast  (expected_tlast),
    .join_ready      (join_ready),
    .marker_mismatch (marker_mismatch),
    .current_head    (current_head),
    .backward_head   (backward_head),
    .forward_head    (forward_head)
  );

  logic       slot;
  logic       advance;
  logic [8:0] column;
  logic [9:0] width;
  logic       detector_top;
  logic       detector_bottom;
  logic       median_top;
  logic       median_bottom;
  logic [5:1] row_valid;
  logic       density_valid;
  logic       output_valid;
  logic       output_stripe_first;
  logic       output_frame_first;
  logic       output_last;
  logic       frame_start;
  logic       frame_end;
  logic       framing_error;

  stripe_sequencer u_sequencer (
    .clk                 (group_clk[0]),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .output_held         (output_held),
    .pending_config      (pending_config),
    .pending_valid       (pending_valid),
    .active_config       (active_config),
    .join_ready          (join_ready),
    .marker_mismatch     (marker_mismatch),
    .beats_left          (beats_left),
    .resync              (resync),
    .join_pop            (join_pop),
    .expected_tuser      (expected_tuser),
    .expected_tlast      (expected_tlast),
    .slot                (slot),
    .advance             (advance),
    .column              (column),
    .width               (width),
    .detector_top        (detector_top),
    .detector_bottom     (detector_bottom),
    .median_top          (median_top),
    .median_bottom       (median_bottom),
    .row_valid           (row_valid),
    .density_valid       (density_valid),
    .output_valid        (output_valid),
    .output_stripe_first (output_stripe_first),
    .output_frame_first  (output_frame_first),
    .output_last         (output_last),
    .frame_start         (frame_start),
    .frame_end           (frame_end),
    .framing_error       (framing_error)
  );

  // ==========================================================================
  // Line store, detector and dilation
  // ==========================================================================

  logic        south_advance;
  logic        flag;
  logic [29:0] detector_current;
  logic [29:0] backward_above;
  logic [29:0] backward_centre;
  logic [29:0] backward_below;
  logic [29:0] forward_above;
  logic [29:0] forward_centre;
  logic [29:0] forward_below;
  logic [1:0]  stage_1_flags;
  logic [1:0]  stage_2_flags;
  logic [29:0] stored_current;
  logic [29:0] backward_stage_1;
  logic [29:0] backward_stage_2;
  logic [29:0] backward_stage_3;
  logic [1:0]  backward_code;
  logic [29:0] forward_stage_1;
  logic [29:0] forward_stage_2;
  logic [29:0] forward_stage_3;
  logic [1:0]  forward_code;

  line_store u_line_store (
    .clk              (group_clk[1]),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .scan_mode        (scan_mode),
    .output_held      (output_held),
    .slot             (slot),
    .south_advance    (south_advance),
    .column           (column),
    .width            (width),
    .detector_top     (detector_top),
    .detector_bottom  (detector_bottom),
    .current_head     (current_head),
    .backward_head    (backward_head),
    .forward_head     (forward_head),
    .flag             (flag),
    .detector_current (detector_current),
    .backward_above   (backward_above),
    .backward_centre  (backward_centre),
    .backward_below   (backward_below),
    .forward_above    (forward_above),
    .forward_centre   (forward_centre),
    .forward_below    (forward_below),
    .stage_1_flags    (stage_1_flags),
    .stage_2_flags    (stage_2_flags),
    .stored_current   (stored_current),
    .backward_stage_1 (backward_stage_1),
    .backward_stage_2 (backward_stage_2),
    .backward_stage_3 (backward_stage_3),
    .backward_code    (backward_code),
    .forward_stage_1  (forward_stage_1),
    .forward_stage_2  (forward_stage_2),
    .forward_stage_3  (forward_stage_3),
    .forward_code     (forward_code)
  );

  spike_detector u_detector (
    .clk             (group_clk[1]),
    .rst_n           (core_reset_n),
    .advance         (south_advance),
    .test_enable     (scan_en),
    .current         (detector_current),
    .backward_above  (backward_above),
    .backward_centre (backward_centre),
    .backward_below  (backward_below),
    .forward_above   (forward_above),
    .forward_centre  (forward_centre),
    .forward_below   (forward_below),
    .threshold_1     (active_config.threshold_1),
    .threshold_2     (active_config.threshold_2),
    .threshold_3     (active_config.threshold_3),
    .flag            (flag)
  );

  logic window_large;
  logic dilated;

  flag_dilation u_dilation (
    .clk           (group_clk[1]),
    .test_enable   (scan_en),
    .advance       (south_advance),
    .window_large  (window_large),
    .row_valid     (row_valid),
    .flag          (flag),
    .stage_1_flags (stage_1_flags),
    .stage_2_flags (stage_2_flags),
    .dilated       (dilated)
  );

  // ==========================================================================
  // Median networks
  // ==========================================================================

  logic        backward_usable;
  logic        forward_usable;
  logic        replace_allowed;
  logic [29:0] median;

  direction_select u_direction (
    .clk             (group_clk[2]),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .output_held     (output_held),
    .slot            (slot),
    .reliable_min    (active_config.reliable_min),
    .backward_code   (backward_code),
    .forward_code    (forward_code),
    .backward_usable (backward_usable),
    .forward_usable  (forward_usable),
    .replace_allowed (replace_allowed)
  );

  // Blue and green on group 2, red on group 3
  for (genvar c = 0; c < 3; c++) begin : g_colour
    median_network #(
      .TAPS (MEDIAN_TAPS)
    ) u_median (
      .clk              (group_clk[(c == 2) ? 3 : 2]),
      .rst_n            (core_reset_n),
      .test_enable      (scan_en),
      .output_held      (output_held),
      .slot             (slot),
      .median_top       (median_top),
      .median_bottom    (median_bottom),
      .backward_stage_1 (backward_stage_1[10*c +: 10]),
      .backward_stage_2 (backward_stage_2[10*c +: 10]),
      .backward_stage_3 (backward_stage_3[10*c +: 10]),
      .forward_stage_1  (forward_stage_1[10*c +: 10]),
      .forward_stage_2  (forward_stage_2[10*c +: 10]),
      .forward_stage_3  (forward_stage_3[10*c +: 10]),
      .backward_usable  (backward_usable),
      .forward_usable   (forward_usable),
      .median           (median[10*c +: 10])
    );
  end

  // ==========================================================================
  // Status and output
  // ==========================================================================

  logic replaced;

  density_monitor u_density (
    .clk           (group_clk[0]),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .advance       (advance),
    .window_mode   (active_config.window),
    .density_pct   (active_config.density_pct),
    .density_valid (density_valid),
    .flag          (flag),
    .replaced      (replaced),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .framing_error (framing_error),
    .window_large  (window_large),
    .status        (core_status),
    .status_send   (status_send)
  );

  output_stage u_output (
    .clk                 (group_clk[0]),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .slot                (slot),
    .framing_error       (framing_error),
    .output_valid        (output_valid),
    .output_stripe_first (output_stripe_first),
    .output_frame_first  (output_frame_first),
    .output_last         (output_last),
    .dilated             (dilated),
    .stored_current      (stored_current),
    .median              (median),
    .replace_allowed     (replace_allowed),
    .out_tdata           (out_tdata),
    .out_tvalid          (out_tvalid),
    .out_tready          (out_tready),
    .out_tlast           (out_tlast),
    .out_tuser           (out_tuser),
    .output_held         (output_held),
    .replaced            (replaced)
  );

endmodule
