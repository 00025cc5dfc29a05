# Deliberate test bug (mutant for the lane disable testbench): ID left at the revision 2 value
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -70,7 +70,7 @@
   localparam logic [9:0] ADDRESS_TRACE_LANE = 10'h10D;
   localparam logic [9:0] ADDRESS_CYCLE = 10'h10E;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5747_4303;
+  localparam logic [31:0] BLOCK_ID = 32'h5747_4302;
   localparam logic [15:0] AGE_TICK_RESET = 16'h0040;
 
   logic [9:0]  access_address;
