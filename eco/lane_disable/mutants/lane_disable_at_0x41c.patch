# Deliberate test bug (mutant for the lane disable testbench): LANE_DISABLE decoded at word 0x107 (byte 0x41C) instead of 0x106
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -61,7 +61,7 @@
   localparam logic [9:0] ADDRESS_CPL_ERRORS = 10'h103;
   localparam logic [9:0] ADDRESS_DROPPED = 10'h104;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h105;
-  localparam logic [9:0] ADDRESS_LANE_DISABLE = 10'h106;
+  localparam logic [9:0] ADDRESS_LANE_DISABLE = 10'h107;
   localparam logic [9:0] ADDRESS_TRACE_CTRL = 10'h108;
   localparam logic [9:0] ADDRESS_TRACE_STATUS = 10'h109;
   localparam logic [9:0] ADDRESS_TRACE_INGRESS = 10'h10A;
