# ==============================================================================
# rtl.patch : release 1.1, status transfer on framing errors
# ==============================================================================

--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -44,7 +44,7 @@
   localparam logic [9:0] ERROR_COUNT    = 10'h013;
   localparam logic [9:0] STATUS         = 10'h014;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'h01, 8'(MEDIAN_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'h02, 8'(MEDIAN_TAPS)};
 
   // ==========================================================================
   // Address phase
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -13,6 +13,7 @@
   output logic                  core_config_valid,
   input  knapweed_pkg::status_t core_status,
   input  logic                  core_status_send,
+  output logic                  core_status_taken,
   output knapweed_pkg::status_t fabric_status
 );
 
@@ -140,9 +141,10 @@
     .q     (core_status_acknowledge)
   );
 
-  // Skip frame ends in flight
-  assign status_idle    = ~status_request & ~core_status_acknowledge;
-  assign status_capture = core_status_send & status_idle;
+  // A send waits while a transfer is in flight
+  assign status_idle       = ~status_request & ~core_status_acknowledge;
+  assign status_capture    = core_status_send & status_idle;
+  assign core_status_taken = status_capture;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n)
--- a/rtl/density_monitor.sv
+++ b/rtl/density_monitor.sv
@@ -22,7 +22,8 @@
 
   output logic                  window_large,
   output knapweed_pkg::status_t status,
-  output logic                  status_send
+  output logic                  status_send,
+  input  logic                  status_taken
 );
 
   // ==========================================================================
@@ -147,20 +148,15 @@
   // Frame end
   // ==========================================================================
 
-  // The status is offered for transfer one cycle after it is taken.
   logic        frame_done;
   logic [15:0] frame_count;
   logic [15:0] error_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      frame_done  <= 1'b0;
-      status_send <= 1'b0;
-    end
-    else begin
-      frame_done  <= end_event;
-      status_send <= frame_done;
-    end
+    if (!rst_n)
+      frame_done <= 1'b0;
+    else
+      frame_done <= end_event;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -193,18 +189,48 @@
     end
   end
 
-  // Sent only after a frame end has loaded them
-  always_ff @(posedge status_clk) begin
-    last_flag_count     <= flag_count;
-    last_replaced_count <= replaced_count;
+  // Cleared by the reset, because a framing error can send them before the
+  // first frame end has loaded them.
+  always_ff @(posedge status_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_flag_count     <= 22'd0;
+      last_replaced_count <= 22'd0;
+    end
+    else begin
+      last_flag_count     <= flag_count;
+      last_replaced_count <= replaced_count;
+    end
   end
 
   // Taken at the last slot, before the next frame can load its configuration
-  always_ff @(posedge clk) begin
-    if (frame_end)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      last_window_large <= 1'b0;
+    else if (frame_end)
       last_window_large <= window_large;
   end
 
+  // ==========================================================================
+  // Status pending
+  // ==========================================================================
+
+  // Set one cycle after the error counter steps, so that a capture sees the
+  // new count. A set wins over the clear of a capture in the same cycle.
+  logic status_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      status_pending <= 1'b0;
+    else if (frame_done | error_event)
+      status_pending <= 1'b1;
+    else if (status_taken)
+      status_pending <= 1'b0;
+  end
+
+  // The window-used bit loads one cycle after the frame end and the other
+  // frame fields two cycles later, so no capture is offered in between.
+  assign status_send = status_pending & ~end_event & ~frame_done;
+
   assign status.frame_count    = frame_count;
   assign status.flag_count     = last_flag_count;
   assign status.replaced_count = last_replaced_count;
--- a/rtl/knapweed_dsr.sv
+++ b/rtl/knapweed_dsr.sv
@@ -111,6 +111,7 @@
   knapweed_pkg::status_t fabric_status;
   logic                  pending_valid;
   logic                  status_send;
+  logic                  status_taken;
 
   ahb_registers #(
     .MEDIAN_TAPS (MEDIAN_TAPS)
@@ -146,6 +147,7 @@
     .core_config_valid (pending_valid),
     .core_status       (core_status),
     .core_status_send  (status_send),
+    .core_status_taken (status_taken),
     .fabric_status     (fabric_status)
   );
 
@@ -409,7 +411,8 @@
     .framing_error (framing_error),
     .window_large  (window_large),
     .status        (core_status),
-    .status_send   (status_send)
+    .status_send   (status_send),
+    .status_taken  (status_taken)
   );
 
   output_stage u_output (
