# Deliberate test bug (mutant for the lane disable testbench): a write of LANE_DISABLE sets bits but never clears them
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -215,7 +215,7 @@
     if (rst) begin
       lane_disable <= '0;
     end else if (register_write && access_address == ADDRESS_LANE_DISABLE) begin
-      lane_disable <= access_wdata[NUM_LANES-1:0];
+      lane_disable <= lane_disable | access_wdata[NUM_LANES-1:0];
     end
   end
 
