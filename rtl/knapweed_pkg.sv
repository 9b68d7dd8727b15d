// ============================================================================
// knapweed_pkg.sv : shared types of the dirt and sparkle remover
// ============================================================================

package knapweed_pkg;

  // Pixel fields
  localparam int COLOUR_BITS = 10;
  localparam int PIXEL_BITS  = 3 * COLOUR_BITS;

  // Configuration snapshot, fabric to core
  typedef struct packed {
    logic [1:0]  window;
    logic [9:0]  stripe_width;
    logic [9:0]  last_width;
    logic [11:0] stripe_lines;
    logic [3:0]  stripes;
    logic [9:0]  threshold_1;
    logic [9:0]  threshold_2;
    logic [9:0]  threshold_3;
    logic [6:0]  density_pct;
    logic [1:0]  reliable_min;
  } config_t;

  // Status at frame end, core to fabric
  typedef struct packed {
    logic [15:0] frame_count;
    logic [21:0] flag_count;
    logic [21:0] replaced_count;
    logic [15:0] error_count;
    logic        window_used;
    logic        window_next;
  } status_t;

endpackage
