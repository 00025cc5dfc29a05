# Deliberate test bug (mutant for the lane disable testbench): the arbiter's copy of LANE_DISABLE takes bits 1 and 2 swapped
--- a/rtl/wgc_launch.sv
+++ b/rtl/wgc_launch.sv
@@ -137,7 +137,7 @@
     if (rst) begin
       lane_disable_q <= '0;
     end else begin
-      lane_disable_q <= lane_disable;
+      lane_disable_q <= {lane_disable[3], lane_disable[1], lane_disable[2], lane_disable[0]};
     end
   end
 
