// ============================================================================
// ahb_registers.sv : AHB-Lite slave and configuration register file
// ============================================================================

module ahb_registers #(
  parameter int MEDIAN_TAPS = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic                     hmastlock,
  input  logic                     hready,
  input  logic [31:0]              hwdata,
  output logic [31:0]              hrdata,
  output logic                     hreadyout,
  output logic                     hresp,
  output knapweed_pkg::config_t    config_out,
  input  knapweed_pkg::status_t    status_in
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ID             = 10'h000;
  localparam logic [9:0] CONTROL        = 10'h001;
  localparam logic [9:0] STRIPE_WIDTH   = 10'h002;
  localparam logic [9:0] LAST_WIDTH     = 10'h003;
  localparam logic [9:0] STRIPE_LINES   = 10'h004;
  localparam logic [9:0] STRIPES        = 10'h005;
  localparam logic [9:0] THRESHOLDS     = 10'h006;
  localparam logic [9:0] DENSITY_PCT    = 10'h007;
  localparam logic [9:0] RELIABLE_MIN   = 10'h008;
  localparam logic [9:0] FRAME_COUNT    = 10'h010;
  localparam logic [9:0] FLAG_COUNT     = 10'h011;
  localparam logic [9:0] REPLACED_COUNT = 10'h012;
  localparam logic [9:0] ERROR_COUNT    = 10'h013;
  localparam logic [9:0] STATUS         = 10'h014;

  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'h01, 8'(MEDIAN_TAPS)};

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       data_phase;
  logic       data_phase_write;
  logic [9:0] data_phase_address;

  // Cleared by the raw port reset to drop a transfer that is pending when the reset arrives.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      data_phase         <= 1'b0;
      data_phase_write   <= 1'b0;
      data_phase_address <= '0;
    end
    else if (hready) begin
      data_phase         <= hsel & htrans[1];
      data_phase_write   <= hwrite;
      data_phase_address <= haddr[11:2];
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic write_strobe;

  // Hold a transfer taken between the port reset and the synchronized reset. A
  // write repeated during the hold has no effect while the registers are in reset.
  assign hreadyout    = ~(data_phase & ~rst_n);
  assign hresp        = 1'b0;
  assign write_strobe = data_phase & data_phase_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_out.window       <= 2'd0;
      config_out.stripe_width <= 10'd416;
      config_out.last_width   <= 10'd414;
      config_out.stripe_lines <= 12'd1556;
      config_out.stripes      <= 4'd5;
      config_out.threshold_1  <= 10'd128;
      config_out.threshold_2  <= 10'd160;
      config_out.threshold_3  <= 10'd192;
      config_out.density_pct  <= 7'd30;
      config_out.reliable_min <= 2'd2;
    end
    else if (write_strobe) begin
      case (data_phase_address)
        CONTROL:      config_out.window       <= hwdata[1:0];
        STRIPE_WIDTH: config_out.stripe_width <= hwdata[9:0];
        LAST_WIDTH:   config_out.last_width   <= hwdata[9:0];
        STRIPE_LINES: config_out.stripe_lines <= hwdata[11:0];
        STRIPES:      config_out.stripes      <= hwdata[3:0];
        THRESHOLDS: begin
          config_out.threshold_1 <= hwdata[9:0];
          config_out.threshold_2 <= hwdata[19:10];
          config_out.threshold_3 <= hwdata[29:20];
        end
        DENSITY_PCT:  config_out.density_pct  <= hwdata[6:0];
        RELIABLE_MIN: config_out.reliable_min <= hwdata[1:0];
        default:      ;
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (data_phase_address)
      ID:             hrdata = ID_VALUE;
      CONTROL:        hrdata = {30'd0, config_out.window};
      STRIPE_WIDTH:   hrdata = {22'd0, config_out.stripe_width};
      LAST_WIDTH:     hrdata = {22'd0, config_out.last_width};
      STRIPE_LINES:   hrdata = {20'd0, config_out.stripe_lines};
      STRIPES:        hrdata = {28'd0, config_out.stripes};
      THRESHOLDS:     hrdata = {2'd0, config_out.threshold_3, config_out.threshold_2, config_out.threshold_1};
      DENSITY_PCT:    hrdata = {25'd0, config_out.density_pct};
      RELIABLE_MIN:   hrdata = {30'd0, config_out.reliable_min};
      FRAME_COUNT:    hrdata = {16'd0, status_in.frame_count};
      FLAG_COUNT:     hrdata = {10'd0, status_in.flag_count};
      REPLACED_COUNT: hrdata = {10'd0, status_in.replaced_count};
      ERROR_COUNT:    hrdata = {16'd0, status_in.error_count};
      STATUS:         hrdata = {30'd0, status_in.window_next, status_in.window_used};
      default:        hrdata = 32'd0;
    endcase
  end

endmodule
