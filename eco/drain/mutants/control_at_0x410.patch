# Deliberate test bug (mutant for the drain testbench): CONTROL decoded at word 0x104 (byte 0x410) instead of 0x105
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] ADDRESS_STATUS = 10'h102;
   localparam logic [9:0] ADDRESS_CPL_ERRORS = 10'h103;
   localparam logic [9:0] ADDRESS_DROPPED = 10'h104;
-  localparam logic [9:0] ADDRESS_CONTROL = 10'h105;
+  localparam logic [9:0] ADDRESS_CONTROL = 10'h104;
   localparam logic [9:0] ADDRESS_TRACE_CTRL = 10'h108;
   localparam logic [9:0] ADDRESS_TRACE_STATUS = 10'h109;
   localparam logic [9:0] ADDRESS_TRACE_INGRESS = 10'h10A;
