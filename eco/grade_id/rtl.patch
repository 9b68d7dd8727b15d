# ==============================================================================
# rtl.patch : release 1.4, the 135 MHz grade's own ID (grade 1, revision 2)
# ==============================================================================

--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -44,7 +44,11 @@
   localparam logic [9:0] ERROR_COUNT    = 10'h013;
   localparam logic [9:0] STATUS         = 10'h014;
 
-  localparam logic [31:0] ID_VALUE = {16'h4B44, 8'h02, 8'(MEDIAN_TAPS)};
+  // Version field: speed grade in [15:12] (0 for 115 MHz, 1 for 135 MHz) and
+  // function revision in [11:8]. This copy is the 135 MHz grade's.
+  localparam logic [3:0]  ID_GRADE    = 4'h1;
+  localparam logic [3:0]  ID_REVISION = 4'h2;
+  localparam logic [31:0] ID_VALUE    = {16'h4B44, ID_GRADE, ID_REVISION, 8'(MEDIAN_TAPS)};
 
   // ==========================================================================
   // Address phase
