# Deliberate test bug (mutant for the lane disable testbench): LANE_DISABLE[1] resets to 1
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -213,7 +213,7 @@
   // lane disable
   always_ff @(posedge clk) begin
     if (rst) begin
-      lane_disable <= '0;
+      lane_disable <= 4'b0010;
     end else if (register_write && access_address == ADDRESS_LANE_DISABLE) begin
       lane_disable <= access_wdata[NUM_LANES-1:0];
     end
